# top synthesis
TOP_DESIGN ?= designs/tic_top.json
TILE_VIEWS ?= $(TILE)/views
export TIC_TILE_VIEWS := $(abspath $(TILE_VIEWS))
export TOP_RTL := $(call design_files,$(TOP_DESIGN))
TOP_ORFS := $(TOP)/orfs
TOP_THREADS ?= 4

$(TOP)/1_synth.hash: FORCE
	@$(STAMP) $@ $(TOP_RTL) flow/common/synth.mk flow/top/config.mk $(TILE_VIEWS)/tic_tile.lef $(TILE_VIEWS)/tic_tile_WC.lib \
	  -- POLY_ORDER=$(POLY_ORDER) $(DONT_USE)

$(TOP)/1_synth.v: $(TOP)/1_synth.hash
	rm -rf $(TOP_ORFS)
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(TIC_ROOT)/flow/top/config.mk \
	  WORK_HOME=$(abspath $(TOP_ORFS)) DONT_USE_CELLS="$(DONT_USE)" NUM_CORES=$(TOP_THREADS) do-yosys-canonicalize do-yosys
	cp $(TOP_ORFS)/results/asap7/tic_top/base/1_2_yosys.v $@
	cp $(TOP_ORFS)/reports/asap7/tic_top/base/synth_stat.txt $(TOP)/1_synth.stat

.PHONY: synth-top
synth-top: $(TOP)/1_synth.v
