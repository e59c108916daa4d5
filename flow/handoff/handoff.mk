HANDOFF := $(BUILD)/handoff
HANDOFF_TOP ?= $(TOP)
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func caloff shift
HANDOFF_SCRIPTS := flow/handoff/views.tcl flow/handoff/early_model.tcl flow/handoff/sdc.tcl flow/common/libraries.tcl

# $(1) level
handoff_files = $(HANDOFF)/$(1)/$(1).gds $(HANDOFF)/$(1)/$(1).lef $(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1).pg.v \
  $(HANDOFF)/$(1)/$(1).spef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).lib $(HANDOFF)/$(1)/$(1)_$(corner)_early.lib) \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(1)/$(1)_$(mode).sdc)

# Every view of a level comes from its final database, one openroad session
# for each corner and each mode. The models are timed on a copy of the
# constraints without set_driving_cell, since write_timing_model would add
# the outside driver's delay to every arc. Each corner's model has an early
# companion (_early.lib) with the earliest clock-to-output arrivals, and the
# setup and hold tables of both carry the constraints' derates.
# $(1) level, $(2) its build folder, $(3) further inputs
define handoff_views
$(HANDOFF)/$(1)/views.hash: FORCE $(2)/final.odb $(2)/final.spef $(2)/final.v $(2)/final.gds $(3)
	@$$(STAMP) $$@ $(2)/final.odb $(2)/final.spef $(2)/final.v $(2)/final.gds $(HANDOFF_SCRIPTS) \
	  $(wildcard constraints/$(1)/*.sdc) $(3)

$(call handoff_files,$(1)) &: $(HANDOFF)/$(1)/views.hash
	rm -rf $(HANDOFF)/$(1)/constraints $(HANDOFF)/$(1)/logs
	mkdir -p $(HANDOFF)/$(1)/constraints $(HANDOFF)/$(1)/logs
	for file in constraints/$(1)/*.sdc; do sed '/set_driving_cell/d' $$$$file > $(HANDOFF)/$(1)/constraints/$$$$(basename $$$$file); done
	! grep -n driving_cell $(HANDOFF)/$(1)/constraints/*.sdc
	for corner in $(HANDOFF_CORNERS); do \
	  LEVEL=$(1) CORNER=$$$$corner IN=$(2)/final.odb SPEF=$(2)/final.spef SDC=$(HANDOFF)/$(1)/constraints/func.sdc \
	    VIEWS=$(HANDOFF)/$(1) $$(OPENROAD) flow/handoff/views.tcl > $(HANDOFF)/$(1)/logs/views_$$$$corner.log 2>&1 \
	    || { tail -n 20 $(HANDOFF)/$(1)/logs/views_$$$$corner.log; exit 1; }; \
	done
	for mode in $(HANDOFF_MODES); do \
	  LEVEL=$(1) MODE=$$$$mode IN=$(2)/final.odb SPEF=$(2)/final.spef OUT=$(HANDOFF)/$(1)/$(1)_$$$$mode.sdc \
	    $$(OPENROAD) flow/handoff/sdc.tcl > $(HANDOFF)/$(1)/logs/sdc_$$$$mode.log 2>&1 \
	    || { tail -n 20 $(HANDOFF)/$(1)/logs/sdc_$$$$mode.log; exit 1; }; \
	done
	cp $(2)/final.gds $(HANDOFF)/$(1)/$(1).gds
	cp $(2)/final.spef $(HANDOFF)/$(1)/$(1).spef
	touch $(call handoff_files,$(1))
endef

$(eval $(call handoff_views,tic_tile,$(TILE),))
$(eval $(call handoff_views,tic_top,$(HANDOFF_TOP),$(TILE_ROUTED_VIEW_FILES)))

$(HANDOFF)/tic_top/tic_top.upf: upf/tic_top.upf
	@mkdir -p $(@D)
	cp $< $@

.PHONY: views handoff-tile handoff-top views-model views-model-faults
handoff-tile: $(call handoff_files,tic_tile)
handoff-top: $(call handoff_files,tic_top) $(HANDOFF)/tic_top/tic_top.upf
views: handoff-tile handoff-top

# The top's slow model in a wrapper, against the top's own netlist and
# parasitics with the tiles as their slow models, on the port budgets and
# derates of the functional mode. cal_pgood is left out: its bound is a
# set_max_delay that ignores clock latency, which a model arc related to clk
# can't carry.
MODEL_CHECK := $(HANDOFF)/model
MODEL_TOLERANCE_PS ?= 30
MODEL_STA := sta -no_init -no_splash -threads 1 -exit
MODEL_FLAT_INPUTS := scripts/check_model.tcl flow/common/libraries.tcl $(HANDOFF_TOP)/final.v $(HANDOFF_TOP)/final.spef \
  $(TILE_VIEWS)/tic_tile_SS.lib $(TOP_SDC)
# $(1) model, $(2) its early companion, $(3) report
model_session = SIDE=model CORNER=SS FLAT_SLACKS=$(MODEL_CHECK)/flat_SS.txt SDC=constraints/tic_top/func.sdc \
  MODEL_LIB=$(1) MODEL_EARLY_LIB=$(2) TOLERANCE_PS=$(MODEL_TOLERANCE_PS) EXCLUDED_PORTS=cal_pgood REPORT=$(3).rpt \
  $(MODEL_STA) scripts/check_model.tcl > $(3).log 2>&1

$(MODEL_CHECK)/flat_SS.txt: $(MODEL_FLAT_INPUTS)
	@mkdir -p $(@D)
	SIDE=flat CORNER=SS FLAT_SLACKS=$@ SDC=constraints/tic_top/func.sdc TILE_LIB=$(TILE_VIEWS)/tic_tile_SS.lib \
	  NETLIST=$(HANDOFF_TOP)/final.v SPEF=$(HANDOFF_TOP)/final.spef $(MODEL_STA) scripts/check_model.tcl > $(MODEL_CHECK)/flat_SS.log 2>&1 \
	  || { rm -f $@; tail -n 20 $(MODEL_CHECK)/flat_SS.log; exit 1; }

views-model: $(MODEL_CHECK)/flat_SS.txt $(HANDOFF)/tic_top/tic_top_SS.lib $(HANDOFF)/tic_top/tic_top_SS_early.lib
	$(call model_session,$(HANDOFF)/tic_top/tic_top_SS.lib,$(HANDOFF)/tic_top/tic_top_SS_early.lib,$(MODEL_CHECK)/SS) \
	  || { cat $(MODEL_CHECK)/SS.log; exit 1; }
	cat $(MODEL_CHECK)/SS.log

# The fast model, timed as if it were the slow one, must fail, and on the
# converter data as well, which the slow model matches within a picosecond.
# The slow model given as its own early companion, as write_timing_model
# alone leaves it, must fail on the hold of scan_out[19], whose earliest
# path (the chain's last flop) is about 90 ps shorter than its latest
# (through the isolation clamp's enable), and on the hold of the converter
# data, whose checks then lack the derates.
views-model-faults: $(MODEL_CHECK)/flat_SS.txt $(HANDOFF)/tic_top/tic_top_FF.lib $(HANDOFF)/tic_top/tic_top_FF_early.lib \
  $(HANDOFF)/tic_top/tic_top_SS.lib
	! $(call model_session,$(HANDOFF)/tic_top/tic_top_FF.lib,$(HANDOFF)/tic_top/tic_top_FF_early.lib,$(MODEL_CHECK)/FF_as_SS)
	grep -q "^FAIL adc_data\[[0-9]*\]: setup slack" $(MODEL_CHECK)/FF_as_SS.rpt
	grep "^[a-z_]* .*FAIL$$" $(MODEL_CHECK)/FF_as_SS.rpt
	@echo "the model check rejects the fast model timed as the slow one"
	sed 's/^library (tic_top_SS)/library (tic_top_SS_late_only)/' $(HANDOFF)/tic_top/tic_top_SS.lib > $(MODEL_CHECK)/tic_top_SS_late_only.lib
	! $(call model_session,$(HANDOFF)/tic_top/tic_top_SS.lib,$(MODEL_CHECK)/tic_top_SS_late_only.lib,$(MODEL_CHECK)/SS_late_only)
	grep "^FAIL scan_out\[19\]: hold slack" $(MODEL_CHECK)/SS_late_only.rpt
	grep -q "^FAIL adc_data\[[0-9]*\]: hold slack" $(MODEL_CHECK)/SS_late_only.rpt
	@echo "the model check rejects a model without its early arrivals and derated hold checks"
