export TOP_RTL := $(call design_files,designs/tic_top.json)
TOP_SDC := $(wildcard constraints/tic_top/*.sdc)

# The top reads the routed tile's abstract from the tile's own flow.
# TOP_ABSTRACT can name another folder that holds the same four files, such
# as the placed tile's views in CI.
TOP_ABSTRACT ?= $(TILE_VIEWS)
export TIC_TILE_VIEWS := $(abspath $(TOP_ABSTRACT))
TOP_ABSTRACT_FILES := $(TOP_ABSTRACT)/tic_tile.lef $(foreach corner,SS TT FF,$(TOP_ABSTRACT)/tic_tile_$(corner).lib)
TOP_COMMON := flow/common/libraries.tcl flow/common/scan.tcl flow/top/settings.tcl flow/top/macros.tcl \
  flow/top/region.tcl $(TOP_SDC) $(TOP_ABSTRACT_FILES)

# ORFS reads the tile's views, which make builds first
$(TOP)/1_synth.hash: $(TOP_ABSTRACT_FILES)
$(eval $(call orfs_synthesis,tic_top,$(TOP),flow/top/config.mk,$(TOP_RTL) $(TOP_ABSTRACT_FILES)))
$(eval $(call openroad_stage,$(TOP),2_floorplan,flow/top/floorplan.tcl,$(TOP)/1_synth.v,$(TOP_COMMON)))
$(eval $(call openroad_stage,$(TOP),3_scan,flow/tile/scan_swap.tcl,$(TOP)/2_floorplan.odb,$(TOP_COMMON)))
$(eval $(call openroad_stage,$(TOP),4_pdn,flow/top/pdn.tcl,$(TOP)/3_scan.odb,$(TOP_COMMON)))
$(eval $(call openroad_stage,$(TOP),5_gpl,flow/top/global_place.tcl,$(TOP)/4_pdn.odb,$(TOP_COMMON)))
$(eval $(call openroad_stage,$(TOP),6_dpl,flow/top/detail_place.tcl,$(TOP)/5_gpl.odb,$(TOP_COMMON) flow/common/scan_stitch.tcl))

# placed timing in each mode, size, region and picture
TOP_MODES := func caloff shift

$(TOP)/reports/6_dpl.hash: FORCE $(TOP)/6_dpl.odb
	@$(STAMP) $@ $(TOP)/6_dpl.odb flow/top/report_placed.tcl flow/top/picture.tcl $(TOP_COMMON)

$(TOP)/reports/6_dpl_func.rpt: $(TOP)/reports/6_dpl.hash
	for mode in $(TOP_MODES); do \
	  IN=$(TOP)/6_dpl.odb MODE=$$mode $(OPENROAD) flow/top/report_placed.tcl 2>&1 | tee $(TOP)/reports/6_dpl_$$mode.rpt; \
	done
	IN=$(TOP)/6_dpl.odb IMAGE=$(TOP)/reports/6_dpl.png $(OPENROAD) flow/top/picture.tcl

# static drop at the workload's power, fed at the bumps
$(TOP)/reports/tile_power.hash: FORCE $(TILE)/6_dpl.odb
	@$(STAMP) $@ $(TILE)/6_dpl.odb flow/top/tile_power.tcl $(TILE_SDC)

$(TOP)/reports/tile_power.txt: $(TOP)/reports/tile_power.hash
	@mkdir -p $(TOP)/logs
	IN=$(TILE)/6_dpl.odb OUT=$@ $(OPENROAD) flow/top/tile_power.tcl 2>&1 | tee $(TOP)/logs/tile_power.log

$(TOP)/reports/ir.hash: FORCE $(TOP)/6_dpl.odb $(TOP)/reports/tile_power.txt
	@$(STAMP) $@ $(TOP)/6_dpl.odb $(TOP)/reports/tile_power.txt flow/top/ir.tcl flow/top/bumps.tcl $(TOP_COMMON)

$(TOP)/reports/ir.rpt: $(TOP)/reports/ir.hash
	IN=$(TOP)/6_dpl.odb TILE_POWER=$(TOP)/reports/tile_power.txt REPORTS=$(TOP)/reports/ir \
	  $(OPENROAD) flow/top/ir.tcl 2>&1 | tee $@

TOP_PLACED := $(TOP)/6_dpl.odb
TOP_EARLY := $(TOP)/6_dpl.odb

.PHONY: synth-top floorplan-top scan-top pdn-top gpl-top dpl-top place-top ir-top
synth-top: $(TOP)/1_synth.v
floorplan-top: $(TOP)/2_floorplan.odb
scan-top: $(TOP)/3_scan.odb
pdn-top: $(TOP)/4_pdn.odb
gpl-top: $(TOP)/5_gpl.odb
dpl-top: $(TOP)/6_dpl.odb
place-top: $(TOP)/reports/6_dpl_func.rpt
ir-top: $(TOP)/reports/ir.rpt

# after placement: chains, tree, routing and views
TOP_EARLY_VIEW_FILES := $(foreach corner,SS FF,$(TOP_ABSTRACT)/tic_tile_$(corner)_early.lib)
TOP_BACKEND_COMMON := $(TOP_COMMON) $(TOP_EARLY_VIEW_FILES) flow/top/corners.tcl flow/top/clock_zones.tcl flow/backend/reports.tcl flow/top/layer_rc.tcl \
  flow/top/scan_reorder.tcl flow/common/scan_stitch.tcl flow/top/boundary_buffers.tcl

# $(1) stage, $(2) script, $(3) input
define top_backend_stage
$(TOP)/$(1).hash: FORCE $(3)
	@$$(STAMP) $$@ $(3) $(2) $$(TOP_BACKEND_COMMON)

$(TOP)/$(1).odb: $(TOP)/$(1).hash
	@mkdir -p $(TOP)/logs
	IN=$(3) OUT=$$@ $$(OPENROAD) $(2) 2>&1 | tee $(TOP)/logs/$(1).log
endef

$(eval $(call openroad_stage,$(TOP),7_scan,flow/top/scan_stitch.tcl,$(TOP)/6_dpl.odb,$(TOP_COMMON) flow/common/scan_stitch.tcl))
$(eval $(call top_backend_stage,8_1_tree,flow/top/clock_tree.tcl,$(TOP)/7_scan.odb))
$(eval $(call top_backend_stage,8_2_balance,flow/top/clock_balance.tcl,$(TOP)/8_1_tree.odb))
$(eval $(call top_backend_stage,8_cts,flow/top/clock_repair.tcl,$(TOP)/8_2_balance.odb))
# global routing in two passes, each followed by repair on its parasitics
$(eval $(call top_backend_stage,9_0_grt,flow/top/global_route.tcl,$(TOP)/8_cts.odb))
$(eval $(call top_backend_stage,9_0_repair,flow/top/route_repair.tcl,$(TOP)/9_0_grt.odb))
$(eval $(call top_backend_stage,9_1_grt,flow/top/global_route.tcl,$(TOP)/9_0_repair.odb))
$(eval $(call top_backend_stage,9_1_repair,flow/top/route_repair.tcl,$(TOP)/9_1_grt.odb))
$(eval $(call top_backend_stage,9_2_route,flow/top/detail_route.tcl,$(TOP)/9_1_repair.odb))
# extraction of the route for the ECO, in a session that writes no database
$(TOP)/9_2_extract.hash: FORCE $(TOP)/9_2_route.odb
	@$(STAMP) $@ $(TOP)/9_2_route.odb flow/top/extract.tcl $(TOP_BACKEND_COMMON)

$(TOP)/9_2_route.spef: $(TOP)/9_2_extract.hash
	IN=$(TOP)/9_2_route.odb OUT=$@ $(OPENROAD) flow/top/extract.tcl 2>&1 | tee $(TOP)/logs/9_2_extract.log

$(TOP)/9_3_eco.hash: FORCE $(TOP)/9_2_route.odb $(TOP)/9_2_route.spef
	@$(STAMP) $@ $(TOP)/9_2_route.odb $(TOP)/9_2_route.spef flow/top/eco.tcl flow/top/boundary_buffers.tcl $(TOP_BACKEND_COMMON)

$(TOP)/9_3_eco.odb: $(TOP)/9_3_eco.hash
	@mkdir -p $(TOP)/logs
	IN=$(TOP)/9_2_route.odb SPEF=$(TOP)/9_2_route.spef OUT=$@ $(OPENROAD) flow/top/eco.tcl 2>&1 | tee $(TOP)/logs/9_3_eco.log

$(TOP)/9_3_eco.def $(TOP)/9_3_eco.guide $(TOP)/9_3_eco.nets: $(TOP)/9_3_eco.odb

# The nets that the post-route stage changed are routed alone, with every
# other wire held, as the functional ECO routes its own (flow/eco): a first
# pass, drt::check_drc over the die against the route before, and repair
# rounds with the new markers as blockages (flow/eco/repair.sh).
$(TOP)/9_4_route.hash: FORCE $(TOP)/9_3_eco.odb
	@$(STAMP) $@ $(TOP)/9_3_eco.def $(TOP)/9_3_eco.guide $(TOP)/9_3_eco.nets flow/eco/route.py

$(TOP)/9_4_route.def: $(TOP)/9_4_route.hash
	IN=$(TOP)/9_3_eco OUT=$@ THREADS=$(NUM_CORES) \
	  openroad -python -no_init -threads $(NUM_CORES) flow/eco/route.py 2>&1 | tee $(TOP)/logs/9_4_route.log

$(TOP)/9_4_splice.hash: FORCE $(TOP)/9_4_route.def
	@$(STAMP) $@ $(TOP)/9_3_eco.odb $(TOP)/9_4_route.def flow/eco/splice.tcl

$(TOP)/9_4_splice.odb: $(TOP)/9_4_splice.hash
	IN=$(TOP)/9_3_eco.odb NETS=$(TOP)/9_3_eco.nets ROUTES=$(TOP)/9_4_route.def OUT=$@ DEF_OUT=$(TOP)/9_4_splice.def \
	  $(OPENROAD) flow/eco/splice.tcl 2>&1 | tee $(TOP)/logs/9_4_splice.log

$(TOP)/9_4_splice.def: $(TOP)/9_4_splice.odb

TOP_FIRST_CHECK := $(TOP)/reports/9_4_check_first_pass

$(TOP)/9_4_check.hash: FORCE $(TOP)/9_4_splice.odb
	@$(STAMP) $@ $(TOP)/9_4_splice.odb $(TOP)/9_4_route.def.held $(TOP)/9_2_route.odb flow/eco/check_routes.tcl

$(TOP)/9_4_movable.nets: $(TOP)/9_4_check.hash
	@mkdir -p $(TOP_FIRST_CHECK)
	IN=$(TOP)/9_4_splice.odb NETS=$(TOP)/9_3_eco.nets OUT=$(TOP_FIRST_CHECK)/eco \
	  $(OPENROAD) flow/eco/check_routes.tcl > $(TOP)/logs/9_4_check_eco.log 2>&1 || { tail -n 5 $(TOP)/logs/9_4_check_eco.log; exit 1; }
	IN=$(TOP)/9_2_route.odb NETS=$(TOP)/9_3_eco.nets WINDOWS=$(TOP_FIRST_CHECK)/eco.windows \
	  COMPARE=$(TOP_FIRST_CHECK)/eco.markers OUT=$(TOP_FIRST_CHECK)/new_markers.txt NEIGHBOURS_OUT=$(TOP_FIRST_CHECK)/neighbours.nets \
	  $(OPENROAD) flow/eco/check_routes.tcl > $(TOP)/logs/9_4_check_before.log 2>&1 || { tail -n 5 $(TOP)/logs/9_4_check_before.log; exit 1; }
	sort -u $(TOP)/9_4_route.def.held > $@.partial
	mv $@.partial $@

$(TOP)/9_4_repair.hash: FORCE $(TOP)/9_4_movable.nets
	@$(STAMP) $@ $(TOP)/9_4_splice.odb $(TOP)/9_4_splice.def $(TOP)/9_4_movable.nets $(TOP_FIRST_CHECK)/new_markers.txt \
	  $(TOP)/9_3_eco.guide $(TOP)/9_3_eco.nets $(TOP)/9_4_route.def $(TOP)/9_2_route.odb \
	  flow/eco/repair.sh flow/eco/route.py flow/eco/splice.tcl flow/eco/check_routes.tcl

$(TOP)/9_4_eco_route.odb: $(TOP)/9_4_repair.hash
	PATCH=$(TOP)/9_3_eco FIRST_ROUTE=$(TOP)/9_4_route.def SPLICE=$(TOP)/9_4_splice \
	  FIRST_MARKERS=$(TOP_FIRST_CHECK)/new_markers.txt FIRST_MOVABLE=$(TOP)/9_4_movable.nets \
	  OUT_DEF=$(TOP)/9_4_eco_route.def OUT_NETS=$(TOP)/9_4_eco_route.nets OUT_ODB=$@ WORK=$(TOP)/9_4_repair \
	  flow/eco/repair.sh $(TOP) $(TOP)/9_2_route.odb $(NUM_CORES) 2>&1 | tee $(TOP)/logs/9_4_repair.log

$(TOP)/9_4_eco_route.def $(TOP)/9_4_eco_route.nets: $(TOP)/9_4_eco_route.odb

# drt::check_drc over the die must find no marker on a net that the
# post-route stage routed that the route before it lacks
TOP_ROUTE_CHECK := $(TOP)/reports/check_routes

.PHONY: top-route-check
top-route-check: $(TOP)/9_4_eco_route.odb $(TOP)/9_2_route.odb
	@mkdir -p $(TOP_ROUTE_CHECK)
	IN=$(TOP)/9_4_eco_route.odb NETS=$(TOP)/9_4_eco_route.nets OUT=$(TOP_ROUTE_CHECK)/eco \
	  $(OPENROAD) flow/eco/check_routes.tcl > $(TOP)/logs/check_routes_eco.log 2>&1 || { tail -n 5 $(TOP)/logs/check_routes_eco.log; exit 1; }
	IN=$(TOP)/9_2_route.odb NETS=$(TOP)/9_4_eco_route.nets WINDOWS=$(TOP_ROUTE_CHECK)/eco.windows \
	  COMPARE=$(TOP_ROUTE_CHECK)/eco.markers OUT=$(TOP_ROUTE_CHECK)/new_markers.txt \
	  $(OPENROAD) flow/eco/check_routes.tcl > $(TOP)/logs/check_routes_before.log 2>&1 \
	  || { tail -n 3 $(TOP)/logs/check_routes_before.log; cat $(TOP_ROUTE_CHECK)/new_markers.txt; exit 1; }

# The boundary buffers' closing check on output nets, on the database before
# the stage that puts them in, with the buffer that gives s_axi_awready a net
# of its own left out: it must stop and name that port
# (tests/cases/boundary_shared_output.tcl).
.PHONY: eco-output-nets-faults
eco-output-nets-faults: $(TOP)/8_2_balance.odb
	@mkdir -p $(TOP)/tests
	! IN=$(TOP)/8_2_balance.odb $(OPENROAD) tests/cases/boundary_shared_output.tcl > $(TOP)/tests/boundary_shared_output.log 2>&1
	grep -q "^planted: no buffer before s_axi_awready" $(TOP)/tests/boundary_shared_output.log
	grep "s_axi_awready: its net still leads to another output after the boundary buffers" $(TOP)/tests/boundary_shared_output.log
	@echo "the boundary buffers stop on an output net that leads to another output"
$(eval $(call top_backend_stage,final,flow/top/finish.tcl,$(TOP)/9_4_eco_route.odb))

$(TOP)/final.def $(TOP)/final.v $(TOP)/final.spef: $(TOP)/final.odb

# GDS: the cells' and the tile's GDS merged in. The SRAM has no layout in the
# platform and stays an empty cell, as the platform's own flow allows.
TOP_LEFS = $(TILE_LEFS) $(PLATFORM_DIR)/lef/fakeram7_128x64.lef $(TIC_TILE_VIEWS)/tic_tile.lef

# final.odb is named as well: final.def has no recipe of its own, so within
# one make run a GDS that final.def alone names is not made again after the
# final stage is (seen in the build of 28c5a98, whose sign-off read the
# previous pass's GDS)
$(TOP)/final.gds: $(TOP)/final.odb $(TOP)/final.def $(TILE)/final.gds
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(TOP)/klayout.lyt --lef-files $(TOP_LEFS) --reference-dir $(TOP)
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=tic_top -rd in_def=$(TOP)/final.def \
	  -rd in_files="$(TILE_CELL_GDS) $(TILE)/final.gds" -rd seal_file= -rd layer_map= \
	  -rd tech_file=$(TOP)/klayout.lyt -rd out_file=$@ -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(TOP)/logs/gds.log

# hand-off views of the top, one corner a session
TOP_VIEWS := $(TOP)/views
TOP_VIEW_FILES := $(TOP_VIEWS)/tic_top.lef $(foreach corner,SS TT FF,$(TOP_VIEWS)/tic_top_$(corner).lib)

$(TOP_VIEWS)/tic_top.hash: FORCE $(TOP)/final.odb
	@$(STAMP) $@ $(TOP)/final.odb $(TOP)/final.spef flow/top/views.tcl $(TOP_BACKEND_COMMON)

$(TOP_VIEW_FILES) &: $(TOP_VIEWS)/tic_top.hash
	for corner in SS TT FF; do \
	  IN=$(TOP)/final.odb SPEF=$(TOP)/final.spef VIEWS=$(TOP_VIEWS) CORNER=$$corner \
	    $(OPENROAD) flow/top/views.tcl 2>&1 | tee $(TOP)/logs/views_$$corner.log; \
	done

$(TOP)/reports/final.png: $(TOP)/final.odb flow/top/picture.tcl
	IN=$(TOP)/final.odb IMAGE=$@ $(OPENROAD) flow/top/picture.tcl > $(TOP)/logs/picture.log 2>&1

# close views of u_tile7's east and west edges
$(TOP)/reports/final_edge_%.png: $(TOP)/final.odb flow/top/picture_edge.tcl
	EDGE=$* IN=$(TOP)/final.odb IMAGE=$@ $(OPENROAD) flow/top/picture_edge.tcl > $(TOP)/logs/picture_edge_$*.log 2>&1

.PHONY: scan-chains-top tree-top balance-top cts-top grt-top route-top eco-top final-top gds-top views-top picture-top signoff-top
scan-chains-top: $(TOP)/7_scan.odb
tree-top: $(TOP)/8_1_tree.odb
balance-top: $(TOP)/8_2_balance.odb
cts-top: $(TOP)/8_cts.odb
grt-top: $(TOP)/9_1_repair.odb
route-top: $(TOP)/9_2_route.odb
eco-top: $(TOP)/9_4_eco_route.odb
final-top: $(TOP)/final.odb
gds-top: $(TOP)/final.gds
views-top: $(TOP_VIEW_FILES)
picture-top: $(TOP)/reports/final.png $(TOP)/reports/final_edge_east.png $(TOP)/reports/final_edge_west.png

signoff-top: $(TOP)/final.gds views-top $(TILE)/final.gds routed-views-tile
	$(SIGNOFF) run signoff/tic_top.toml --out $(BUILD)/signoff/tic_top -j $(NUM_CORES) $(SIGNOFF_FLAGS)
