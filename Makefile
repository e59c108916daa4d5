SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

export TIC_ROOT := $(CURDIR)
export FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
export TMPDIR := /tmp
export QT_QPA_PLATFORM := offscreen
export NUM_CORES ?= 6

# order 2 of the three accepted came nearest the planned 27,000 cells (runs/cell_counts.rst)
export POLY_ORDER ?= 2

BUILD := build
TILE ?= $(BUILD)/tic_tile
TOP := $(BUILD)/tic_top

STAMP := flow/common/stamp.sh
OPENROAD := openroad -no_init -threads $(NUM_CORES) -exit
SIGNOFF := signoff
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

# the platform's list plus DFFHQx4, which Yosys prefers and which has no scan twin
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

TILE_SDC := $(wildcard constraints/tic_tile/*.sdc)
# the top is built on the routed views, and CI synthesizes it on the placed ones
TILE_PLACED_VIEWS := $(TILE)/views_placed
TILE_VIEW_FILES := $(TILE_PLACED_VIEWS)/tic_tile.lef $(foreach corner,SS TT FF,$(TILE_PLACED_VIEWS)/tic_tile_$(corner).lib)
TILE_VIEWS := $(TILE)/views
TILE_ROUTED_VIEW_FILES := $(TILE_VIEWS)/tic_tile.lef \
  $(foreach corner,SS TT FF,$(TILE_VIEWS)/tic_tile_$(corner).lib $(TILE_VIEWS)/tic_tile_$(corner)_early.lib)

.PHONY: all FORCE
all: place-tile views-tile
FORCE:

# synthesis with ORFS
# $(1) design, $(2) folder, $(3) ORFS configuration, $(4) further inputs
define orfs_synthesis
$(2)/1_synth.hash: FORCE
	@$$(STAMP) $$@ $(3) flow/common/synth.mk $(4) -- POLY_ORDER=$$(POLY_ORDER) $$(DONT_USE)

$(2)/1_synth.v: $(2)/1_synth.hash
	rm -rf $(2)/orfs
	$$(MAKE) --no-print-directory -f $$(FLOW_HOME)/Makefile DESIGN_CONFIG=$$(TIC_ROOT)/$(3) \
	  WORK_HOME=$$(abspath $(2)/orfs) DONT_USE_CELLS="$$(DONT_USE)" do-yosys-canonicalize do-yosys
	cp $(2)/orfs/results/asap7/$(1)/base/1_2_yosys.v $$@
	cp $(2)/orfs/reports/asap7/$(1)/base/synth_stat.txt $(2)/1_synth.stat
endef

# an OpenROAD stage that reads one result and writes the next
# $(1) folder, $(2) stage, $(3) script, $(4) input, $(5) further inputs
define openroad_stage
$(1)/$(2).hash: FORCE $(4)
	@$$(STAMP) $$@ $(4) $(3) $(5)

$(1)/$(2).odb: $(1)/$(2).hash
	@mkdir -p $(1)/logs
	IN=$(4) OUT=$$@ $$(OPENROAD) $(3) 2>&1 | tee $(1)/logs/$(2).log
endef

# tile
export TILE_RTL := $(call design_files,designs/tic_tile.json)
TILE_COMMON := flow/common/libraries.tcl flow/common/scan.tcl flow/tile/settings.tcl $(TILE_SDC)

$(eval $(call orfs_synthesis,tic_tile,$(TILE),flow/tile/config.mk,$(TILE_RTL)))
$(eval $(call openroad_stage,$(TILE),2_floorplan,flow/tile/floorplan.tcl,$(TILE)/1_synth.v,$(TILE_COMMON)))
$(eval $(call openroad_stage,$(TILE),3_pdn,flow/tile/pdn.tcl,$(TILE)/2_floorplan.odb,$(TILE_COMMON)))
$(eval $(call openroad_stage,$(TILE),4_scan,flow/tile/scan_swap.tcl,$(TILE)/3_pdn.odb,$(TILE_COMMON)))
$(eval $(call openroad_stage,$(TILE),5_gpl,flow/tile/global_place.tcl,$(TILE)/4_scan.odb,$(TILE_COMMON)))
$(eval $(call openroad_stage,$(TILE),6_dpl,flow/tile/detail_place.tcl,$(TILE)/5_gpl.odb,$(TILE_COMMON)))

$(TILE)/reports/6_dpl.hash: FORCE $(TILE)/6_dpl.odb
	@$(STAMP) $@ $(TILE)/6_dpl.odb flow/tile/report_placed.tcl $(TILE_COMMON)

$(TILE)/reports/6_dpl.rpt: $(TILE)/reports/6_dpl.hash
	@mkdir -p $(TILE)/reports
	IN=$(TILE)/6_dpl.odb IMAGE=$(TILE)/reports/6_dpl.png $(OPENROAD) flow/tile/report_placed.tcl 2>&1 | tee $@

# one session for each corner, since a session with several gives every view the slow clock-to-output
$(TILE_PLACED_VIEWS)/tic_tile.hash: FORCE $(TILE)/6_dpl.odb
	@$(STAMP) $@ $(TILE)/6_dpl.odb flow/tile/views.tcl $(TILE_COMMON)

$(TILE_VIEW_FILES) &: $(TILE_PLACED_VIEWS)/tic_tile.hash
	@mkdir -p $(TILE)/logs
	for corner in SS TT FF; do \
	  IN=$(TILE)/6_dpl.odb VIEWS=$(TILE_PLACED_VIEWS) CORNER=$$corner $(OPENROAD) flow/tile/views.tcl 2>&1 | tee $(TILE)/logs/views_$$corner.log; \
	done

.PHONY: synth-tile floorplan-tile pdn-tile scan-tile gpl-tile dpl-tile place-tile views-tile
synth-tile: $(TILE)/1_synth.v
floorplan-tile: $(TILE)/2_floorplan.odb
pdn-tile: $(TILE)/3_pdn.odb
scan-tile: $(TILE)/4_scan.odb
gpl-tile: $(TILE)/5_gpl.odb
dpl-tile: $(TILE)/6_dpl.odb
place-tile: $(TILE)/reports/6_dpl.rpt
views-tile: $(TILE_VIEW_FILES)

# top level: synthesis, floorplan, grid and placement come from its own fragment
-include flow/top/top.mk

# floorplan and scan targets; the top is checked once its fragment names its placed database
TOP_PLACED ?=
TILE_CHECK := DB=$(TILE)/6_dpl.odb SETTINGS=flow/tile/settings.tcl
FAULTS := $(BUILD)/tests/floorplan_faults

.PHONY: check-floorplan check-floorplan-faults check-floorplan-faults-top
check-floorplan: $(TILE)/6_dpl.odb $(TOP_PLACED)
	@mkdir -p $(TILE)/reports
	$(TILE_CHECK) $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(TILE)/reports/check_floorplan.rpt
	if [[ -n "$(TOP_PLACED)" ]]; then \
	  mkdir -p $(TOP)/reports; DB=$(TOP_PLACED) SETTINGS=flow/top/settings.tcl $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(TOP)/reports/check_floorplan.rpt; \
	fi

# the check must reject a damaged copy of the placed tile and settings that break the targets
check-floorplan-faults: $(TILE)/6_dpl.odb
	@mkdir -p $(FAULTS)
	IN=$(TILE)/6_dpl.odb OUT=$(FAULTS)/6_dpl.odb $(OPENROAD) tests/cases/floorplan_faults.tcl > $(FAULTS)/damage.log 2>&1
	! DB=$(FAULTS)/6_dpl.odb SETTINGS=tests/cases/floorplan_settings.tcl $(OPENROAD) scripts/check_floorplan.tcl > $(FAULTS)/check.log 2>&1
	for item in utilization_setting core pin_sides scan routing_setting supply_pins_connected; do \
	  grep -q "^FAIL $$item:" $(FAULTS)/check.log || { echo "check_floorplan missed the fault in $$item"; exit 1; }; \
	done
	@echo "check_floorplan rejects every planted fault"

# the top's check must reject a scan pin and an AXI pin moved off the north edge
TOP_FAULTS := $(BUILD)/tests/floorplan_faults_top
TOP_FAULTS_DB ?= $(TOP)/6_dpl.odb

check-floorplan-faults-top: $(TOP_FAULTS_DB)
	@mkdir -p $(TOP_FAULTS)
	IN=$(TOP_FAULTS_DB) OUT=$(TOP_FAULTS)/6_dpl.odb $(OPENROAD) tests/cases/floorplan_faults_top.tcl > $(TOP_FAULTS)/damage.log 2>&1
	! DB=$(TOP_FAULTS)/6_dpl.odb SETTINGS=flow/top/settings.tcl $(OPENROAD) scripts/check_floorplan.tcl > $(TOP_FAULTS)/check.log 2>&1
	for pin in 'scan_in\[19\] (west' 's_axi_rvalid (east'; do \
	  grep -q "^FAIL pin_sides:.*$$pin, not north)" $(TOP_FAULTS)/check.log || { echo "check_floorplan missed $$pin"; exit 1; }; \
	done
	@echo "check_floorplan rejects the top's pins off the north edge"

# sign-off
TOP_EARLY ?= $(TOP)/1_synth.v
SIGNOFF_OUT := $(BUILD)/signoff-ci
# --release or --record for the whole runs of signoff-tile and signoff-top
SIGNOFF_FLAGS ?=

.PHONY: early-tile early-top
early-tile: $(TILE)/6_dpl.odb
	$(SIGNOFF) run signoff/tic_tile.toml --early $< --out $(SIGNOFF_OUT)/tic_tile.early -j $(NUM_CORES)

early-top: $(TOP_EARLY)
	$(SIGNOFF) run signoff/tic_top.toml --early $< --out $(SIGNOFF_OUT)/tic_top.early -j $(NUM_CORES)

.PHONY: function-tile function-top mutants-tile mutants-top coverage-tile coverage-top model-tests
coverage-tile:
	$(SIGNOFF) run signoff/tic_tile.toml --only coverage --out $(SIGNOFF_OUT)/tic_tile.coverage -j $(NUM_CORES)

coverage-top:
	$(SIGNOFF) run signoff/tic_top.toml --only coverage --out $(SIGNOFF_OUT)/tic_top.coverage -j $(NUM_CORES)

function-tile:
	$(SIGNOFF) run signoff/tic_tile.toml --only lock,design,bench --out $(SIGNOFF_OUT)/tic_tile.function -j $(NUM_CORES)

function-top:
	$(SIGNOFF) run signoff/tic_top.toml --only lock,design,bench --out $(SIGNOFF_OUT)/tic_top.function -j $(NUM_CORES)

mutants-tile:
	$(SIGNOFF) run signoff/tic_tile.toml --only mutants --out $(SIGNOFF_OUT)/tic_tile.mutants -j $(NUM_CORES)

mutants-top:
	$(SIGNOFF) run signoff/tic_top.toml --only mutants --out $(SIGNOFF_OUT)/tic_top.mutants -j $(NUM_CORES)

model-tests:
	python3 -m unittest discover -s model/tests -t .

# the tile's product trees in each configuration, and one whose -0 digit is negated wrongly
.PHONY: product-tree product-tree-faults
product-tree:
	tests/product_tree/run.sh $(BUILD)/tests/product_tree/good

# a wrong -1 digit, and a -0 digit whose row is not quiet (sign-off's mutant
# of that rule survives its bench, since the product is the same)
product-tree-faults:
	! tests/product_tree/run.sh $(BUILD)/tests/product_tree/fault tests/cases/product_tree_negative_digit.sed
	grep -q "^checked [0-9]*, errors [1-9]" $(BUILD)/tests/product_tree/fault/run.log
	! tests/product_tree/run.sh $(BUILD)/tests/product_tree/quiet tests/cases/product_tree_quiet_digit.sed
	grep -q "digit [0-9]* of -0 not quiet" $(BUILD)/tests/product_tree/quiet/run.log

# Every step runs even after one fails, so that a landing shows all of its faults.
CI_STEPS := function-tile function-top mutants-tile mutants-top coverage-tile coverage-top model-tests product-tree product-tree-faults place-tile early-tile views-tile early-top check-floorplan check-floorplan-faults

# CI places only the tile, the main partition, and holds the top's constraints to the
# limits on its synthesized netlist, which keeps a landing near 20 minutes.
CI_TOP := TOP_PLACED= TOP_EARLY=$(TOP)/1_synth.v TOP_ABSTRACT=$(TILE_PLACED_VIEWS)

.PHONY: ci
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step $(CI_TOP); then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "== $$step failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[[ $$failed -eq 0 ]]

# Every level from a clean checkout to GDS, the sign-off of each, and the
# project's own checks with their fault cases. Every step runs even after
# one fails, so that the run shows all of its misses.
#
# The tile comes first (its sign-off runs its scan test), then the released
# top's final database, GDS and views. From there four chains run side by
# side, since none of them builds a file that another reads: the released
# top's sign-off and the checks that read that sign-off run (SIGNOFF_STEPS),
# the released top's other checks (RELEASE_CHECK_STEPS), the ECO's sign-off
# and the checks that read it (ECO_SIGNOFF_STEPS, eco/eco.mk and
# eco/checks.mk), and the ECO's checks on its final database
# (ECO_CHECK_STEPS), which start once the ECO's stages have built it. The two
# sign-off runs of the top take turns on a lock, for memory. Each chain's
# output is in build/logs/signoff_<chain>.log; the console shows each step
# and its result.
SIGNOFF_FIRST := signoff-tile scan-test-tile
SIGNOFF_STEPS := signoff-top targets targets-faults flat-timing flat-timing-faults edge-timing edge-timing-faults
RELEASE_CHECK_STEPS := product-tree product-tree-faults top-route-check eco-output-nets-faults scan-test-top check-floorplan check-floorplan-faults-top \
  fourstate fourstate-faults power-cycle power-cycle-faults \
  check-clamps check-clamps-faults check-upf check-upf-faults views views-model views-model-faults
SIGNOFF_TURNS := signoff-top signoff-top-eco
SIGNOFF_RELEASE_PREP := gds-top views-top
SIGNOFF_ECO_PREP := eco-top gds-top-eco views-top-eco eco-src
SIGNOFF_LOGS = $(BUILD)/logs

.PHONY: signoff
signoff:
	@mkdir -p $(SIGNOFF_LOGS); rm -f $(SIGNOFF_LOGS)/signoff_*.log $(SIGNOFF_LOGS)/signoff_*.count; \
	chain() { \
	  name=$$1; shift; passed=0; failed=0; \
	  for step in "$$@"; do \
	    echo "== $$step ($$name chain, $$(date -u +%H:%M) UTC)"; \
	    lock=; case " $(SIGNOFF_TURNS) " in *" $$step "*) lock="flock $(SIGNOFF_LOGS)/signoff.lock";; esac; \
	    if $$lock $(MAKE) --no-print-directory $$step >> $(SIGNOFF_LOGS)/signoff_$$name.log 2>&1; then \
	      passed=$$((passed + 1)); echo "== $$step passed"; \
	    else failed=$$((failed + 1)); echo "== $$step failed ($(SIGNOFF_LOGS)/signoff_$$name.log)"; fi; \
	  done; \
	  echo "$$passed $$failed" > $(SIGNOFF_LOGS)/signoff_$$name.count; \
	}; \
	prepare() { \
	  name=$$1; shift; echo "== building $$* ($$name chain, $$(date -u +%H:%M) UTC)"; \
	  $(MAKE) --no-print-directory "$$@" >> $(SIGNOFF_LOGS)/signoff_$$name.log 2>&1 \
	    || echo "== building $$* failed; its steps will fail ($(SIGNOFF_LOGS)/signoff_$$name.log)"; \
	}; \
	chain tile $(SIGNOFF_FIRST); \
	prepare release $(SIGNOFF_RELEASE_PREP); \
	chain release $(SIGNOFF_STEPS) & \
	chain release-checks $(RELEASE_CHECK_STEPS) & \
	{ prepare eco $(SIGNOFF_ECO_PREP); \
	  chain eco-checks $(ECO_CHECK_STEPS) & chain eco $(ECO_SIGNOFF_STEPS); wait; } & \
	wait; \
	passed=0; failed=0; \
	for name in tile release release-checks eco eco-checks; do \
	  if [[ -f $(SIGNOFF_LOGS)/signoff_$$name.count ]]; then read p f < $(SIGNOFF_LOGS)/signoff_$$name.count; \
	  else p=0; f=1; echo "== the $$name chain left no count"; fi; \
	  passed=$$((passed + p)); failed=$$((failed + f)); \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[[ $$failed -eq 0 ]]

-include flow/backend/backend.mk
-include scripts/targets.mk
-include scripts/flat_timing.mk
-include tests/gate_level.mk
-include scripts/upf.mk
-include tests/scan/top.mk
-include flow/handoff/handoff.mk
-include eco/eco.mk
-include eco/function.mk
-include eco/checks.mk
