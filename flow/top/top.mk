export TOP_RTL := $(call design_files,designs/tic_top.json)
TOP_SDC := $(wildcard constraints/tic_top/*.sdc)

# The top reads the tile's abstract from the tile's own flow. TOP_ABSTRACT can
# name another folder that holds the same four files.
TOP_ABSTRACT ?= $(TILE_VIEWS)
export TIC_TILE_VIEWS := $(abspath $(TOP_ABSTRACT))
TOP_ABSTRACT_FILES := $(TOP_ABSTRACT)/tic_tile.lef $(foreach corner,SS TT FF,$(TOP_ABSTRACT)/tic_tile_$(corner).lib)
TOP_COMMON := flow/common/libraries.tcl flow/common/scan.tcl flow/top/settings.tcl flow/top/macros.tcl \
  flow/top/region.tcl $(TOP_SDC) $(TOP_ABSTRACT_FILES)

$(eval $(call orfs_synthesis,tic_top,$(TOP),flow/top/config.mk,$(TOP_RTL) $(TOP_ABSTRACT_FILES)))
$(eval $(call openroad_stage,$(TOP),2_floorplan,flow/top/floorplan.tcl,$(TOP)/1_synth.v,$(TOP_COMMON)))
$(eval $(call openroad_stage,$(TOP),3_scan,flow/tile/scan_swap.tcl,$(TOP)/2_floorplan.odb,$(TOP_COMMON)))
$(eval $(call openroad_stage,$(TOP),4_pdn,flow/top/pdn.tcl,$(TOP)/3_scan.odb,$(TOP_COMMON)))
$(eval $(call openroad_stage,$(TOP),5_gpl,flow/top/global_place.tcl,$(TOP)/4_pdn.odb,$(TOP_COMMON)))
$(eval $(call openroad_stage,$(TOP),6_dpl,flow/top/detail_place.tcl,$(TOP)/5_gpl.odb,$(TOP_COMMON)))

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
