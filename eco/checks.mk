# Each check runs release 1.3's own recipe in a make of its own, on the
# ECO's database and with output folders of its own. The tile is the
# released one.
ECO_TOP ?= $(ECO)
ECO_SIGNOFF_RUN ?= $(BUILD)/signoff/tic_top_eco
ECO_SCAN_LOG ?= $(ECO_TOP)/logs/scan.log
ECO_CHECKS ?= $(BUILD)

.PHONY: scan-test-top-eco check-floorplan-eco check-floorplan-eco-faults targets-eco targets-eco-faults \
  flat-timing-eco flat-timing-eco-faults fourstate-eco fourstate-eco-faults power-cycle-eco power-cycle-eco-faults \
  check-clamps-eco check-clamps-eco-faults check-upf-eco check-upf-eco-faults views-eco views-model-eco views-model-eco-faults

# scan shift, with the chain lengths that the ECO logged
scan-test-top-eco:
	$(MAKE) --no-print-directory scan-test-top SCAN_TOP_TEST=$(ECO_CHECKS)/tests/scan_top_eco \
	  SCAN_TOP_NETLIST=$(ECO_TOP)/final.v SCAN_TOP_STITCHED=$(ECO_SCAN_LOG) SCAN_TOP_STITCH_LOG=$(ECO_SCAN_LOG)

# The release checks the top's floorplan on its placed database, and its rule
# writes into the released folders, so the ECO's final database is checked
# here with the same script and settings.
ECO_FLOORPLAN := $(ECO_CHECKS)/reports/floorplan_eco

check-floorplan-eco: $(ECO_TOP)/final.odb
	@mkdir -p $(ECO_FLOORPLAN)
	DB=$(ECO_TOP)/final.odb SETTINGS=flow/top/settings.tcl $(OPENROAD) scripts/check_floorplan.tcl 2>&1 \
	  | tee $(ECO_FLOORPLAN)/check_floorplan.rpt

check-floorplan-eco-faults:
	$(MAKE) --no-print-directory check-floorplan-faults-top TOP_FAULTS=$(ECO_CHECKS)/tests/floorplan_faults_top_eco TOP_FAULTS_DB=$(ECO_TOP)/final.odb

# targets, against the ECO's sign-off report
ECO_TARGETS := TARGETS_TOP_DB=$(ECO_TOP)/final.odb TARGETS_TOP_REPORT=$(ECO_SIGNOFF_RUN)/report.json

targets-eco:
	TOP_REPORT_NAME=tic_top_eco $(MAKE) --no-print-directory targets $(ECO_TARGETS) TARGETS_REPORTS=$(ECO_CHECKS)/reports/targets_eco

targets-eco-faults:
	$(MAKE) --no-print-directory targets-faults $(ECO_TARGETS) TARGETS_FAULTS=$(ECO_CHECKS)/tests/targets_faults_eco

# flat timing on the netlist and parasitics of the ECO's sign-off run
flat-timing-eco:
	$(MAKE) --no-print-directory flat-timing FLAT_TOP_RUN=$(ECO_SIGNOFF_RUN) FLAT_TIMING=$(ECO_CHECKS)/reports/flat_timing_eco

flat-timing-eco-faults:
	$(MAKE) --no-print-directory flat-timing-faults FLAT_TOP_RUN=$(ECO_SIGNOFF_RUN) FLAT_TIMING_FAULTS=$(ECO_CHECKS)/tests/flat_timing_eco

# Gate-level runs with the benches and cases of the patched copy. The power
# cycle adds a case whose PGOOD_LOST flop never sets.
ECO_POWER_CYCLE_CASES := $(addprefix $(ECO_SRC)/,$(POWER_CYCLE_CASES)) $(ECO_SRC)/tests/cases/power_cycle_pgood_lost_stuck.sed
ECO_GATE_LEVEL := GATE_LEVEL=$(ECO_CHECKS)/gate_level_eco GATE_TOP=$(ECO_TOP)/final.v GATE_TILE=$(TILE)/final.v \
  GATE_REGION_DB=$(ECO_TOP)/final.odb CLAMP_DB=$(ECO_TOP)/final.odb \
  FOURSTATE_BENCH=$(ECO_SRC)/tests/fourstate FOURSTATE_CASE=$(ECO_SRC)/$(FOURSTATE_CASE) \
  POWER_CYCLE_BENCH=$(ECO_SRC)/tests/power_cycle POWER_CYCLE_CASES="$(ECO_POWER_CYCLE_CASES)"

fourstate-eco: $(ECO_SRC)/applied
	$(MAKE) --no-print-directory fourstate $(ECO_GATE_LEVEL)

fourstate-eco-faults: $(ECO_SRC)/applied
	$(MAKE) --no-print-directory fourstate-faults $(ECO_GATE_LEVEL)

power-cycle-eco: $(ECO_SRC)/applied
	$(MAKE) --no-print-directory power-cycle $(ECO_GATE_LEVEL)

power-cycle-eco-faults: $(ECO_SRC)/applied
	$(MAKE) --no-print-directory power-cycle-faults $(ECO_GATE_LEVEL)

check-clamps-eco:
	$(MAKE) --no-print-directory check-clamps $(ECO_GATE_LEVEL)

check-clamps-eco-faults:
	$(MAKE) --no-print-directory check-clamps-faults $(ECO_GATE_LEVEL)

# power intent
ECO_UPF := UPF_DB=$(ECO_TOP)/final.odb UPF_OUT=$(ECO_CHECKS)/upf_eco

check-upf-eco:
	$(MAKE) --no-print-directory check-upf $(ECO_UPF)

check-upf-eco-faults:
	$(MAKE) --no-print-directory check-upf-faults $(ECO_UPF)

# hand-off views of the ECO'd top and the model check on them
ECO_HANDOFF := HANDOFF=$(ECO_CHECKS)/handoff_eco HANDOFF_TOP=$(ECO_TOP)

views-eco:
	$(MAKE) --no-print-directory handoff-top $(ECO_HANDOFF)

views-model-eco:
	$(MAKE) --no-print-directory views-model $(ECO_HANDOFF)

views-model-eco-faults:
	$(MAKE) --no-print-directory views-model-faults $(ECO_HANDOFF)

# In `make signoff`, the checks that read the ECO's sign-off run follow it in
# its chain; the others start as soon as the ECO's final database is built.
ECO_SIGNOFF_STEPS += targets-eco targets-eco-faults flat-timing-eco flat-timing-eco-faults
ECO_CHECK_STEPS := function-top-eco-faults scan-test-top-eco check-floorplan-eco check-floorplan-eco-faults \
  fourstate-eco fourstate-eco-faults power-cycle-eco power-cycle-eco-faults \
  check-clamps-eco check-clamps-eco-faults check-upf-eco check-upf-eco-faults views-eco views-model-eco views-model-eco-faults
