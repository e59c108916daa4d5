# gate-level checks of the top: four-state outputs, VDD_CAL power cycle and clamps

GATE_LEVEL := $(BUILD)/gate_level

# the final netlists once they exist, the synthesized ones until then
GATE_TOP ?= $(firstword $(wildcard $(TOP)/final.v) $(TOP)/1_synth.v)
GATE_TILE ?= $(firstword $(wildcard $(TILE)/final.v) $(TILE)/1_synth.v)

# The final netlist is flat, so its region members are the instances that the final
# database powers from VDD_CAL. The synthesized netlist keeps u_cal as a module.
GATE_REGION_DB ?= $(if $(filter %/final.v,$(GATE_TOP)),$(TOP)/final.odb)
GATE_MEMBERS := $(if $(GATE_REGION_DB),$(GATE_LEVEL)/power_cycle/members.txt)

CLAMP_DB ?= $(firstword $(wildcard $(TOP)/final.odb) $(TOP)/6_dpl.odb)
POWER_UP_STATE ?= unknown

# an ECO runs the benches of its patched copy
FOURSTATE_BENCH ?= tests/fourstate
POWER_CYCLE_BENCH ?= tests/power_cycle

FOURSTATE_CASE := tests/cases/fourstate_floating_bvalid.sed
POWER_CYCLE_CASES := tests/cases/power_cycle_open_clamp.sed tests/cases/power_cycle_no_region_reset.sed \
  tests/cases/power_cycle_pgood_ignored.sed tests/cases/power_cycle_tile_not_refreshed.sed
CLAMP_CASE := tests/cases/clamp_faults.tcl

.PHONY: fourstate fourstate-faults power-cycle power-cycle-faults check-clamps check-clamps-faults

fourstate: $(GATE_TOP) $(GATE_TILE)
	@mkdir -p $(GATE_LEVEL)/fourstate
	$(FOURSTATE_BENCH)/run.sh $(GATE_TOP) $(GATE_TILE) $(GATE_LEVEL)/fourstate 2>&1 | tee $(GATE_LEVEL)/fourstate/good.log

# s_axi_bvalid loses its driver, so it floats and the check must report it
fourstate-faults: $(GATE_TOP) $(GATE_TILE)
	@mkdir -p $(GATE_LEVEL)/fourstate
	$(FOURSTATE_BENCH)/run.sh $(GATE_TOP) $(GATE_TILE) $(GATE_LEVEL)/fourstate $(FOURSTATE_CASE) 2>&1 \
	  | tee $(GATE_LEVEL)/fourstate/faults.log
	grep -q "^ERROR at cycle [0-9]*: s_axi_bvalid is z" $(GATE_LEVEL)/fourstate/faults.log

$(GATE_LEVEL)/power_cycle/members.txt: $(GATE_REGION_DB)
	@mkdir -p $(GATE_LEVEL)/power_cycle
	DB=$< OUT=$@ $(OPENROAD) $(POWER_CYCLE_BENCH)/region_members.tcl

power-cycle: $(GATE_TOP) $(GATE_TILE) $(GATE_MEMBERS)
	@mkdir -p $(GATE_LEVEL)/power_cycle
	MEMBERS=$(GATE_MEMBERS) POWER_UP_STATE=$(POWER_UP_STATE) \
	  $(POWER_CYCLE_BENCH)/run.sh $(GATE_TOP) $(GATE_TILE) $(GATE_LEVEL)/power_cycle 2>&1 \
	  | tee $(GATE_LEVEL)/power_cycle/good_$(POWER_UP_STATE).log

# A clamp held open, a region reset that never asserts, cal_pgood ignored by the power
# controller and a tile cut off the coefficient bus. The cases run with the region's
# flops coming up at random levels, so that the only unknowns are those of the fault.
power-cycle-faults: $(GATE_TOP) $(GATE_TILE) $(GATE_MEMBERS)
	@mkdir -p $(GATE_LEVEL)/power_cycle
	rm -f $(GATE_LEVEL)/power_cycle/faults.log
	missed=0; \
	for case in $(POWER_CYCLE_CASES); do \
	  MEMBERS=$(GATE_MEMBERS) POWER_UP_STATE=random \
	    $(POWER_CYCLE_BENCH)/run.sh $(GATE_TOP) $(GATE_TILE) $(GATE_LEVEL)/power_cycle $$case 2>&1 \
	    | tee -a $(GATE_LEVEL)/power_cycle/faults.log || { echo "power cycle missed the fault in $$case"; missed=1; }; \
	done; \
	[[ $$missed -eq 0 ]]
	@echo "the power cycle rejects every planted fault"

check-clamps: $(CLAMP_DB)
	@mkdir -p $(GATE_LEVEL)/clamps
	DB=$(CLAMP_DB) $(OPENROAD) scripts/check_clamps.tcl 2>&1 | tee $(GATE_LEVEL)/clamps/check.log

# a bypassed clamp, a clamp enabled from the wrong net, a region cell without its supply,
# an always-on signal fed through the region into a clamp and a pass net that depends
# on a region register
check-clamps-faults: $(CLAMP_DB)
	@mkdir -p $(GATE_LEVEL)/clamps
	IN=$(CLAMP_DB) OUT=$(GATE_LEVEL)/clamps/faults.odb $(OPENROAD) $(CLAMP_CASE) > $(GATE_LEVEL)/clamps/damage.log 2>&1
	! DB=$(GATE_LEVEL)/clamps/faults.odb $(OPENROAD) scripts/check_clamps.tcl > $(GATE_LEVEL)/clamps/faults.log 2>&1
	[[ $$(grep -c "^EXPECT" $(GATE_LEVEL)/clamps/damage.log) -eq 5 ]]
	grep "^EXPECT" $(GATE_LEVEL)/clamps/damage.log | cut -d' ' -f2- | while read -r line; do \
	  grep -qF "FAIL $$line" $(GATE_LEVEL)/clamps/faults.log || { echo "check_clamps missed: $$line"; exit 1; }; \
	done
	@echo "check_clamps rejects every planted fault"
