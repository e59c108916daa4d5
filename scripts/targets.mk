# Targets that the sign-off command leaves to the project, on both final
# databases and on both levels' sign-off reports. These rules build none of
# their inputs, so run them after the sign-off of each level. A missing input
# fails its items.
TARGETS_TILE_DB ?= $(TILE)/final.odb
TARGETS_TOP_DB ?= $(TOP)/final.odb
TARGETS_TILE_REPORT ?= $(BUILD)/signoff/tic_tile/report.json
TARGETS_TOP_REPORT ?= $(BUILD)/signoff/tic_top/report.json
TARGETS_FAULTS := $(BUILD)/tests/targets_faults
TARGETS_REPORTS ?= $(BUILD)/reports
TARGETS_ITEMS := slvt/tic_tile slvt/tic_top utilization channels aspect instances ir/VDD ir/VDD_CAL

# $(1) tile database, $(2) top database, $(3) tile report, $(4) top report
check_targets = TILE_DB=$(1) TOP_DB=$(2) TILE_REPORT=$(3) TOP_REPORT=$(4) SETTINGS=scripts/targets.tcl \
  $(OPENROAD) scripts/check_targets.tcl

.PHONY: targets targets-faults
targets:
	@mkdir -p $(TARGETS_REPORTS)
	$(call check_targets,$(TARGETS_TILE_DB),$(TARGETS_TOP_DB),$(TARGETS_TILE_REPORT),$(TARGETS_TOP_REPORT)) 2>&1 | tee $(TARGETS_REPORTS)/targets.rpt

# Every item must fail on damaged copies of both databases with reports of a
# high drop, and must fail as not computed when its input is missing or the
# report lacks the drop.
targets-faults:
	@mkdir -p $(TARGETS_FAULTS)
	IN=$(TARGETS_TILE_DB) OUT=$(TARGETS_FAULTS)/tic_tile.odb $(OPENROAD) tests/cases/targets_faults.tcl > $(TARGETS_FAULTS)/damage_tile.log 2>&1
	IN=$(TARGETS_TOP_DB) OUT=$(TARGETS_FAULTS)/tic_top.odb $(OPENROAD) tests/cases/targets_faults.tcl > $(TARGETS_FAULTS)/damage_top.log 2>&1
	! $(call check_targets,$(TARGETS_FAULTS)/tic_tile.odb,$(TARGETS_FAULTS)/tic_top.odb,tests/cases/targets_tile_report.json,tests/cases/targets_top_report.json) \
	  > $(TARGETS_FAULTS)/check.log 2>&1
	for item in $(TARGETS_ITEMS); do \
	  grep -q "^FAIL $$item: [0-9]" $(TARGETS_FAULTS)/check.log || { echo "check_targets missed the fault in $$item"; exit 1; }; \
	done
	! $(call check_targets,,,tests/cases/targets_tile_report_partial.json,tests/cases/targets_top_report_partial.json) \
	  > $(TARGETS_FAULTS)/partial.log 2>&1
	for item in $(TARGETS_ITEMS) ir/VSS; do \
	  grep -q "^FAIL $$item: not computed" $(TARGETS_FAULTS)/partial.log || { echo "check_targets passed $$item without its input"; exit 1; }; \
	done
	@grep -h "^FAIL" $(TARGETS_FAULTS)/check.log $(TARGETS_FAULTS)/partial.log
	@echo "check_targets rejects every planted fault"
