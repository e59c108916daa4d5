# tile after placement: scan chains, clock tree, routing, GDS and views

BACKEND_COMMON := flow/common/libraries.tcl flow/common/scan_stitch.tcl flow/backend/corners.tcl \
  flow/backend/reports.tcl $(TILE_SDC)

$(eval $(call openroad_stage,$(TILE),7_scan,flow/backend/scan.tcl,$(TILE)/6_dpl.odb,$(BACKEND_COMMON)))
$(eval $(call openroad_stage,$(TILE),8_cts,flow/backend/clock_tree.tcl,$(TILE)/7_scan.odb,$(BACKEND_COMMON)))
$(eval $(call openroad_stage,$(TILE),9_1_grt,flow/backend/global_route.tcl,$(TILE)/8_cts.odb,$(BACKEND_COMMON)))
$(eval $(call openroad_stage,$(TILE),9_2_route,flow/backend/detail_route.tcl,$(TILE)/9_1_grt.odb,$(BACKEND_COMMON)))
$(eval $(call openroad_stage,$(TILE),final,flow/backend/finish.tcl,$(TILE)/9_2_route.odb,$(BACKEND_COMMON)))

# final.def, final.v and final.spef come with final.odb
$(TILE)/final.def $(TILE)/final.v $(TILE)/final.spef: $(TILE)/final.odb

# GDS: the platform's KLayout merge, with the cells' GDS read in place. The
# technology file names its LEFs relative to the DEF's folder.
TILE_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef
TILE_CELL_GDS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds

# final.odb is named as well, as for the top's GDS (flow/top/top.mk)
$(TILE)/final.gds: $(TILE)/final.odb $(TILE)/final.def
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(TILE)/klayout.lyt --lef-files $(TILE_LEFS) --reference-dir $(TILE)
	klayout -zz -rd design_name=tic_tile -rd in_def=$(TILE)/final.def -rd in_files="$(TILE_CELL_GDS)" \
	  -rd seal_file= -rd layer_map= -rd tech_file=$(TILE)/klayout.lyt -rd out_file=$@ \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(TILE)/logs/gds.log

# routed views, one corner a session, since a session with several gives
# every view the slow clock-to-output
$(TILE_VIEWS)/tic_tile.hash: FORCE $(TILE)/final.odb
	@$(STAMP) $@ $(TILE)/final.odb $(TILE)/final.spef flow/backend/views.tcl flow/handoff/early_model.tcl $(TILE_COMMON)

$(TILE_ROUTED_VIEW_FILES) &: $(TILE_VIEWS)/tic_tile.hash
	for corner in SS TT FF; do \
	  IN=$(TILE)/final.odb SPEF=$(TILE)/final.spef VIEWS=$(TILE_VIEWS) CORNER=$$corner \
	    $(OPENROAD) flow/backend/views.tcl 2>&1 | tee $(TILE)/logs/routed_views_$$corner.log; \
	done

$(TILE)/reports/final.png: $(TILE)/final.odb flow/backend/picture.tcl
	IN=$(TILE)/final.odb IMAGE=$@ $(OPENROAD) flow/backend/picture.tcl > $(TILE)/logs/picture.log 2>&1

# Scan shift through both chains of the final netlist, against the lengths
# that the stitching stage logged. The case swaps two links of chain 0 (flops
# 10 and 11), as a wrong chain order would, and the shift must then fail.
SCAN_TEST := $(BUILD)/tests/scan
SCAN_CASE := tests/cases/scan_swapped_links.txt

$(SCAN_TEST)/result.txt: $(TILE)/final.v $(TILE)/7_scan.odb $(wildcard tests/scan/*) $(SCAN_CASE)
	@mkdir -p $(SCAN_TEST)
	tests/scan/run.sh $(TILE)/final.v $(TILE)/logs/7_scan.log $(SCAN_TEST) > $@.partial
	tests/scan/run.sh $(TILE)/final.v $(TILE)/logs/7_scan.log $(SCAN_TEST) $(SCAN_CASE) >> $@.partial
	mv $@.partial $@
	cat $@

.PHONY: scan-chains-tile cts-tile grt-tile route-tile final-tile gds-tile routed-views-tile picture-tile scan-test-tile signoff-tile
scan-chains-tile: $(TILE)/7_scan.odb
cts-tile: $(TILE)/8_cts.odb
grt-tile: $(TILE)/9_1_grt.odb
route-tile: $(TILE)/9_2_route.odb
final-tile: $(TILE)/final.odb
gds-tile: $(TILE)/final.gds
routed-views-tile: $(TILE_ROUTED_VIEW_FILES)
picture-tile: $(TILE)/reports/final.png
scan-test-tile: $(SCAN_TEST)/result.txt

signoff-tile: $(TILE)/final.gds routed-views-tile scan-test-tile
	$(SIGNOFF) run signoff/tic_tile.toml --out $(BUILD)/signoff/tic_tile -j $(NUM_CORES) $(SIGNOFF_FLAGS)
