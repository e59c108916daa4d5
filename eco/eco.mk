# Release 1.4: a functional ECO on the released top. The sources of release
# 1.3 stay as they are, and the patches in eco/ apply to a copy of them.
ECO := $(BUILD)/tic_top_eco
export ECO_SRC := $(ECO)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_SOURCES := $(shell find rtl tb tests -type f | sort)

$(ECO)/src.hash: FORCE
	@$(STAMP) $@ $(ECO_SOURCES) $(ECO_PATCHES)

$(ECO_SRC)/applied: $(ECO)/src.hash
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb tests $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -d $(ECO_SRC) -p1 --no-backup-if-mismatch < $$patch; done
	cp $< $@

.PHONY: eco-src
eco-src: $(ECO_SRC)/applied

# The patched RTL, synthesized as the top is. Its stamp holds the patched RTL
# alone, so that a change to a bench patch does not synthesize again.
$(ECO)/1_synth.hash: $(ECO_SRC)/applied $(TOP_ABSTRACT_FILES)
$(eval $(call orfs_synthesis,tic_top,$(ECO),flow/eco/config.mk,$(addprefix $(ECO_SRC)/,$(TOP_RTL)) $(TOP_ABSTRACT_FILES) flow/top/config.mk))

.PHONY: synth-top-eco
synth-top-eco: $(ECO)/1_synth.v

# the released top's connectivity and the patched netlist's, in one form
ECO_DUMP = TIC_ROOT=$(TIC_ROOT) openroad -python -no_init -threads 1 flow/eco/dump_netlist.py

$(ECO)/released.hash: FORCE $(TOP)/final.odb
	@$(STAMP) $@ $(TOP)/final.odb flow/eco/dump_netlist.py

$(ECO)/released.json: $(ECO)/released.hash
	@mkdir -p $(ECO)/logs
	IN=$(TOP)/final.odb OUT=$@ $(ECO_DUMP) > $(ECO)/logs/released_dump.log 2>&1 || { tail -n 20 $(ECO)/logs/released_dump.log; exit 1; }

$(ECO)/patched.hash: FORCE $(ECO)/1_synth.v
	@$(STAMP) $@ $(ECO)/1_synth.v flow/eco/dump_netlist.py $(TOP_ABSTRACT_FILES)

$(ECO)/patched.json: $(ECO)/patched.hash
	@mkdir -p $(ECO)/logs
	NETLIST=$(ECO)/1_synth.v OUT=$@ $(ECO_DUMP) > $(ECO)/logs/patched_dump.log 2>&1 || { tail -n 20 $(ECO)/logs/patched_dump.log; exit 1; }

# the cones that change, cut at nets that the released top already has
ECO_LIBERTY = $(foreach flavour,L R,$(foreach group,AO OA SIMPLE,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(flavour)VT_SS_nldm_211120.lib.gz) \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(flavour)VT_SS_nldm_220122.lib.gz $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(flavour)VT_SS_nldm_220123.lib)
ECO_ANCHOR := u_register_file.limit$$_SDFFE_PN0P_

$(ECO)/patch.tcl: $(ECO)/released.json $(ECO)/patched.json eco/targets.txt flow/eco/patch_cone.py
	python3 flow/eco/patch_cone.py --released $(ECO)/released.json --patched $(ECO)/patched.json \
	  --liberty $(ECO_LIBERTY) --inserted 'scan_out*' --targets eco/targets.txt --anchor '$(ECO_ANCHOR)' \
	  --out $(ECO)/patch.json --tcl $@.partial | tee $(ECO)/logs/patch_cone.log
	mv $@.partial $@

# the patch on the released database, and guides for the nets that change
$(ECO)/eco_1_patch.hash: FORCE $(ECO)/patch.tcl $(TOP)/final.odb
	@$(STAMP) $@ $(ECO)/patch.tcl $(TOP)/final.odb $(TOP)/final.spef $(TOP)/logs/7_scan.log flow/eco/patch.tcl eco/reroute.txt $(TOP_BACKEND_COMMON)

$(ECO)/eco_1_patch.odb: $(ECO)/eco_1_patch.hash
	@mkdir -p $(ECO)/logs
	IN=$(TOP)/final.odb SPEF=$(TOP)/final.spef PATCH=$(ECO)/patch.tcl REROUTE=eco/reroute.txt SCAN_LOG=$(TOP)/logs/7_scan.log \
	  SCAN_OUT=$(ECO)/logs/scan.log OUT=$@ $(OPENROAD) flow/eco/patch.tcl 2>&1 | tee $(ECO)/logs/eco_1_patch.log

$(ECO)/eco_1_patch.nets $(ECO)/eco_1_patch.def $(ECO)/eco_1_patch.guide $(ECO)/logs/scan.log: $(ECO)/eco_1_patch.odb

# First pass: those nets alone, with every other wire held (flow/eco/route.py).
# The held nets that its markers name go to eco_2_route.def.held.
$(ECO)/eco_2_route.hash: FORCE $(ECO)/eco_1_patch.odb
	@$(STAMP) $@ $(ECO)/eco_1_patch.def $(ECO)/eco_1_patch.guide $(ECO)/eco_1_patch.nets flow/eco/route.py

$(ECO)/eco_2_route.def: $(ECO)/eco_2_route.hash
	IN=$(ECO)/eco_1_patch OUT=$@ THREADS=$(NUM_CORES) \
	  openroad -python -no_init -threads $(NUM_CORES) flow/eco/route.py 2>&1 | tee $(ECO)/logs/eco_2_route.log

$(ECO)/eco_3_splice.hash: FORCE $(ECO)/eco_2_route.def
	@$(STAMP) $@ $(ECO)/eco_1_patch.odb $(ECO)/eco_2_route.def flow/eco/splice.tcl

$(ECO)/eco_3_splice.odb: $(ECO)/eco_3_splice.hash
	IN=$(ECO)/eco_1_patch.odb NETS=$(ECO)/eco_1_patch.nets ROUTES=$(ECO)/eco_2_route.def OUT=$@ DEF_OUT=$(ECO)/eco_3_splice.def \
	  $(OPENROAD) flow/eco/splice.tcl 2>&1 | tee $(ECO)/logs/eco_3_splice.log

$(ECO)/eco_3_splice.def: $(ECO)/eco_3_splice.odb

# The router checks no corner spacing against the held special wires, so
# drt::check_drc runs over the die after the first pass (flow/eco/check_routes.tcl)
# and its new markers are the first repair round's blockages. The held nets
# that the first pass's own markers name may move in the repair rounds
# (eco_3_movable.nets).
ECO_FIRST_CHECK := $(ECO)/reports/check_first_pass

$(ECO)/eco_3_check.hash: FORCE $(ECO)/eco_3_splice.odb
	@$(STAMP) $@ $(ECO)/eco_3_splice.odb $(ECO)/eco_2_route.def.held $(TOP)/final.odb flow/eco/check_routes.tcl

$(ECO)/eco_3_movable.nets: $(ECO)/eco_3_check.hash
	@mkdir -p $(ECO_FIRST_CHECK)
	IN=$(ECO)/eco_3_splice.odb NETS=$(ECO)/eco_1_patch.nets OUT=$(ECO_FIRST_CHECK)/eco \
	  $(OPENROAD) flow/eco/check_routes.tcl > $(ECO)/logs/eco_3_check_eco.log 2>&1 || { tail -n 5 $(ECO)/logs/eco_3_check_eco.log; exit 1; }
	IN=$(TOP)/final.odb NETS=$(ECO)/eco_1_patch.nets WINDOWS=$(ECO_FIRST_CHECK)/eco.windows \
	  COMPARE=$(ECO_FIRST_CHECK)/eco.markers OUT=$(ECO_FIRST_CHECK)/new_markers.txt NEIGHBOURS_OUT=$(ECO_FIRST_CHECK)/neighbours.nets \
	  $(OPENROAD) flow/eco/check_routes.tcl > $(ECO)/logs/eco_3_check_released.log 2>&1 || { tail -n 5 $(ECO)/logs/eco_3_check_released.log; exit 1; }
	sort -u $(ECO)/eco_2_route.def.held > $@.partial
	mv $@.partial $@

# Repair rounds (flow/eco/repair.sh): the ECO's nets and the movable ones keep
# their wires as ordinary wires, every marker found so far is a blockage, and
# the router changes the wires only where it finds a short or a marker
$(ECO)/eco_4_repair.hash: FORCE $(ECO)/eco_3_movable.nets
	@$(STAMP) $@ $(ECO)/eco_3_splice.odb $(ECO)/eco_3_splice.def $(ECO)/eco_3_movable.nets $(ECO_FIRST_CHECK)/new_markers.txt \
	  $(ECO)/eco_1_patch.guide $(ECO)/eco_1_patch.nets $(ECO)/eco_2_route.def $(TOP)/final.odb \
	  flow/eco/repair.sh flow/eco/route.py flow/eco/splice.tcl flow/eco/check_routes.tcl

$(ECO)/eco_4_splice.odb: $(ECO)/eco_4_repair.hash
	flow/eco/repair.sh $(ECO) $(TOP)/final.odb $(NUM_CORES) 2>&1 | tee $(ECO)/logs/eco_4_repair.log

$(ECO)/eco_4_repair.def $(ECO)/eco_4_repair.nets: $(ECO)/eco_4_splice.odb

# drt::check_drc over the die must find no marker on a net that the ECO
# routed that the released top lacks (flow/eco/check_routes.tcl). Before the
# repair rounds this check found 14 corner-spacing markers beside the patch
# (runs/2026-12-26-functional-eco.rst).
ECO_ROUTE_CHECK := $(ECO)/reports/check_routes

.PHONY: eco-route-check
eco-route-check: $(ECO)/eco_4_splice.odb $(TOP)/final.odb
	@mkdir -p $(ECO_ROUTE_CHECK)
	IN=$(ECO)/eco_4_splice.odb NETS=$(ECO)/eco_4_repair.nets OUT=$(ECO_ROUTE_CHECK)/eco \
	  $(OPENROAD) flow/eco/check_routes.tcl > $(ECO)/logs/check_routes_eco.log 2>&1 || { tail -n 5 $(ECO)/logs/check_routes_eco.log; exit 1; }
	IN=$(TOP)/final.odb NETS=$(ECO)/eco_4_repair.nets WINDOWS=$(ECO_ROUTE_CHECK)/eco.windows \
	  COMPARE=$(ECO_ROUTE_CHECK)/eco.markers OUT=$(ECO_ROUTE_CHECK)/new_markers.txt \
	  $(OPENROAD) flow/eco/check_routes.tcl > $(ECO)/logs/check_routes_released.log 2>&1 \
	  || { tail -n 3 $(ECO)/logs/check_routes_released.log; cat $(ECO_ROUTE_CHECK)/new_markers.txt; exit 1; }

# fill, netlist and extraction as the released top has them
$(ECO)/final.hash: FORCE $(ECO)/eco_4_splice.odb
	@$(STAMP) $@ $(ECO)/eco_4_splice.odb flow/top/finish.tcl $(TOP_BACKEND_COMMON)

$(ECO)/final.odb: $(ECO)/final.hash
	IN=$(ECO)/eco_4_splice.odb OUT=$@ $(OPENROAD) flow/top/finish.tcl 2>&1 | tee $(ECO)/logs/final.log

$(ECO)/final.def $(ECO)/final.v $(ECO)/final.spef: $(ECO)/final.odb

$(ECO)/final.gds: $(ECO)/final.odb $(ECO)/final.def $(TILE)/final.gds
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(ECO)/klayout.lyt --lef-files $(TOP_LEFS) --reference-dir $(ECO)
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=tic_top -rd in_def=$(ECO)/final.def \
	  -rd in_files="$(TILE_CELL_GDS) $(TILE)/final.gds" -rd seal_file= -rd layer_map= \
	  -rd tech_file=$(ECO)/klayout.lyt -rd out_file=$@ -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(ECO)/logs/gds.log

# hand-off views of the ECO'd top, one corner a session
ECO_VIEWS := $(ECO)/views
ECO_VIEW_FILES := $(ECO_VIEWS)/tic_top.lef $(foreach corner,SS TT FF,$(ECO_VIEWS)/tic_top_$(corner).lib)

$(ECO_VIEWS)/tic_top.hash: FORCE $(ECO)/final.odb
	@$(STAMP) $@ $(ECO)/final.odb $(ECO)/final.spef flow/top/views.tcl $(TOP_BACKEND_COMMON)

$(ECO_VIEW_FILES) &: $(ECO_VIEWS)/tic_top.hash
	for corner in SS TT FF; do \
	  IN=$(ECO)/final.odb SPEF=$(ECO)/final.spef VIEWS=$(ECO_VIEWS) CORNER=$$corner \
	    $(OPENROAD) flow/top/views.tcl 2>&1 | tee $(ECO)/logs/views_$$corner.log; \
	done

$(ECO)/reports/final.png: $(ECO)/final.odb flow/top/picture.tcl
	@mkdir -p $(ECO)/reports
	IN=$(ECO)/final.odb IMAGE=$@ $(OPENROAD) flow/top/picture.tcl > $(ECO)/logs/picture.log 2>&1

.PHONY: eco-top gds-top-eco views-top-eco picture-top-eco signoff-top-eco
eco-top: $(ECO)/final.odb
gds-top-eco: $(ECO)/final.gds
views-top-eco: $(ECO_VIEW_FILES)
picture-top-eco: $(ECO)/reports/final.png

signoff-top-eco: eco-top $(ECO)/final.gds views-top-eco eco-src $(TOP)/final.gds
	$(SIGNOFF) run signoff/tic_top_eco.toml --out $(BUILD)/signoff/tic_top_eco -j $(NUM_CORES) $(SIGNOFF_FLAGS)

ECO_SIGNOFF_STEPS := signoff-top-eco eco-route-check eco-faults

# the register file's corner of the band, with the new cells highlighted
$(ECO)/reports/eco_area.png: $(ECO)/final.odb flow/eco/picture.tcl
	@mkdir -p $(ECO)/reports
	IN=$(ECO)/final.odb IMAGE=$@ $(OPENROAD) flow/eco/picture.tcl > $(ECO)/logs/picture_eco.log 2>&1
picture-top-eco: $(ECO)/reports/eco_area.png

# The patch's own checks on bad inputs: a target list without
# s_axi_rdata[12], whose data input simulation finds changed, must stop the
# cone step, and routes without the new flop's data net must stop the splice.
ECO_FAULTS := $(BUILD)/tests/eco_faults

.PHONY: eco-faults
eco-faults: $(ECO)/released.json $(ECO)/patched.json $(ECO)/eco_1_patch.odb $(ECO)/eco_2_route.def
	@mkdir -p $(ECO_FAULTS)
	grep -v 's_axi_rdata' eco/targets.txt > $(ECO_FAULTS)/targets.txt
	! python3 flow/eco/patch_cone.py --released $(ECO)/released.json --patched $(ECO)/patched.json \
	  --liberty $(ECO_LIBERTY) --inserted 'scan_out*' --targets $(ECO_FAULTS)/targets.txt --anchor '$(ECO_ANCHOR)' \
	  --out $(ECO_FAULTS)/patch.json --tcl $(ECO_FAULTS)/patch.tcl > $(ECO_FAULTS)/cone.log 2>&1
	grep -q "simulation finds changed but the list leaves out.*s_axi_rdata" $(ECO_FAULTS)/cone.log
	net=$$(sed -n 's/^\s*{{u_register_file.pgood_lost\S*} new \S* {new {\(eco_net_[0-9]*\)}}}$$/\1/p' $(ECO)/patch.tcl); \
	  [[ -n $$net ]] && awk -v net=$$net '$$1 == "-" && $$2 == net { skip = 1 } !skip { print } skip && /;$$/ { skip = 0 }' \
	  $(ECO)/eco_2_route.def | sed "s/^NETS [0-9]* ;/NETS $$(( $$(grep -c '^ *- ' $(ECO)/eco_2_route.def) - 1 )) ;/" > $(ECO_FAULTS)/routes.def; \
	  ! IN=$(ECO)/eco_1_patch.odb NETS=$(ECO)/eco_1_patch.nets ROUTES=$(ECO_FAULTS)/routes.def OUT=$(ECO_FAULTS)/splice.odb \
	    $(OPENROAD) flow/eco/splice.tcl > $(ECO_FAULTS)/splice.log 2>&1; \
	  grep -q "nets without wires after the splice: $$net" $(ECO_FAULTS)/splice.log
	@echo "the cone step and the splice stop on the planted faults"

$(ECO)/reports/eco_paths.rpt: $(ECO)/final.odb flow/eco/report.tcl
	@mkdir -p $(ECO)/reports
	IN=$(ECO)/final.odb SPEF=$(ECO)/final.spef $(OPENROAD) flow/eco/report.tcl > $@.partial 2>&1
	mv $@.partial $@
eco-top: $(ECO)/reports/eco_paths.rpt

