FLAT_TIMING := $(BUILD)/reports/flat_timing
FLAT_TIMING_FAULTS := $(BUILD)/tests/flat_timing
FLAT_MODES := func caloff shift
FLAT_CORNERS := SS FF
FLAT_TILE_RUN ?= $(BUILD)/signoff/tic_tile
FLAT_TOP_RUN ?= $(BUILD)/signoff/tic_top
FLAT_TIMING_JOBS ?= 4
FLAT_STA := sta -no_init -no_splash -threads 1 -exit
FLAT_SCRIPTS := scripts/flat_timing.tcl flow/common/libraries.tcl $(wildcard constraints/tic_top/*.sdc)

# $(1) mode, $(2) corner, $(3) report without its suffix, $(4) further settings
# Development sessions may leave out the parasitics, so the setting is
# cleared here and every SPEF must be read.
flat_timing_inputs = $(FLAT_TILE_RUN)/layout/final.v $(FLAT_TOP_RUN)/layout/final.v \
  $(FLAT_TILE_RUN)/parasitics/$(1).spef $(FLAT_TOP_RUN)/parasitics/$(1).spef
flat_timing_session = MODE=$(1) CORNER=$(2) SDC=constraints/tic_top/$(1).sdc \
  TILE_NETLIST=$(FLAT_TILE_RUN)/layout/final.v TOP_NETLIST=$(FLAT_TOP_RUN)/layout/final.v \
  TILE_SPEF=$(FLAT_TILE_RUN)/parasitics/$(2).spef TOP_SPEF=$(FLAT_TOP_RUN)/parasitics/$(2).spef \
  REPORT=$(3).rpt WORK=$(3).work EDGE_PATHS=$(3).edges FLAT_TIMING_DEVELOPMENT= $(4) \
  $(FLAT_STA) scripts/flat_timing.tcl > $(3).log 2>&1

# $(1) mode, $(2) corner
define flat_timing_rule
$(FLAT_TIMING)/$(1)_$(2).rpt: $(FLAT_SCRIPTS) $(call flat_timing_inputs,$(2))
	@mkdir -p $(FLAT_TIMING)
	$$(call flat_timing_session,$(1),$(2),$(FLAT_TIMING)/$(1)_$(2)) || { rm -f $$@; tail -n 20 $(FLAT_TIMING)/$(1)_$(2).log; exit 1; }
endef
$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(eval $(call flat_timing_rule,$(mode),$(corner)))))

FLAT_TIMING_REPORTS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT_TIMING)/$(mode)_$(corner).rpt))

# One row for each report. A missing section, a line of the summary that is
# not a known figure, or a figure that is not a number fails the report, and
# so does negative slack or a driver without parasitics. Drivers into a tile
# that the timer leaves partly annotated are shown but pass.
define flat_timing_check
BEGIN {
  split("inputs|parasitics|worst setup path|worst hold path|boundary setup paths|boundary hold paths|session|summary", wanted, "|")
  split("setup_worst_ps setup_total_ps hold_worst_ps hold_total_ps boundary_setup_worst_ps boundary_hold_worst_ps unannotated_drivers tile_input_partial_drivers run_time_s peak_memory_mb", keys, " ")
}
/^== / { section = substr($0, 4); seen[section] = 1; next }
section == "summary" && NF == 0 { next }
section == "summary" && NF == 2 && ($1 == "mode" || $1 == "corner") { value[$1] = $2; next }
section == "summary" && NF == 2 && $2 ~ /^-?[0-9]+(\.[0-9]+)?$/ { value[$1] = $2; next }
section == "summary" && NF == 2 && $2 == "none" { problem = problem sprintf("FAIL %s: %s has no constrained path or no parasitics\n", FILENAME, $1); next }
section == "summary" { problem = problem sprintf("FAIL %s: unparsed summary line '%s'\n", FILENAME, $0) }
END {
  for (i in wanted) if (!(wanted[i] in seen)) problem = problem sprintf("FAIL %s: no section '%s'\n", FILENAME, wanted[i])
  for (i in keys) if (!(keys[i] in value)) problem = problem sprintf("FAIL %s: no figure %s\n", FILENAME, keys[i])
  for (key in value) if (key ~ /_worst_ps$/ && value[key] < 0) problem = problem sprintf("FAIL %s: %s %s\n", FILENAME, key, value[key])
  if ("unannotated_drivers" in value && value["unannotated_drivers"] != 0) problem = problem sprintf("FAIL %s: %d drivers without parasitics\n", FILENAME, value["unannotated_drivers"])
  printf "%-7s %-6s %10s %12s %10s %12s %14s %14s %11s %10s %8s %8s %s\n", value["mode"], value["corner"], value["setup_worst_ps"], value["setup_total_ps"], \
    value["hold_worst_ps"], value["hold_total_ps"], value["boundary_setup_worst_ps"], value["boundary_hold_worst_ps"], value["unannotated_drivers"], \
    value["tile_input_partial_drivers"], value["run_time_s"], value["peak_memory_mb"], problem == "" ? "pass" : "FAIL"
  printf "%s", problem > "/dev/stderr"
  exit (problem != "")
}
endef
export FLAT_TIMING_CHECK := $(value flat_timing_check)
FLAT_TIMING_HEADER := printf "%-7s %-6s %10s %12s %10s %12s %14s %14s %11s %10s %8s %8s %s\n" mode corner "setup ps" "setup TNS" "hold ps" "hold TNS" \
  "boundary setup" "boundary hold" unannotated "into tile" "time s" "peak MB" result

# The sessions run in a make of their own, so that at most four share the
# machine whatever -j the caller gave.
.PHONY: flat-timing flat-timing-faults
flat-timing:
	@mkdir -p $(FLAT_TIMING)
	status=0; \
	$(MAKE) --no-print-directory -k -f $(firstword $(MAKEFILE_LIST)) -j $(FLAT_TIMING_JOBS) $(FLAT_TIMING_REPORTS) || status=1; \
	$(FLAT_TIMING_HEADER) > $(FLAT_TIMING)/summary.txt; \
	rm -f $(FLAT_TIMING)/summary.fail; \
	for report in $(FLAT_TIMING_REPORTS); do \
	  if [[ ! -f $$report ]]; then echo "FAIL $$report: the session failed" >> $(FLAT_TIMING)/summary.fail; status=1; \
	  elif ! awk "$$FLAT_TIMING_CHECK" $$report >> $(FLAT_TIMING)/summary.txt 2>> $(FLAT_TIMING)/summary.fail; then status=1; fi; \
	done; \
	if [[ -s $(FLAT_TIMING)/summary.fail ]]; then { echo; cat $(FLAT_TIMING)/summary.fail; } >> $(FLAT_TIMING)/summary.txt; fi; \
	rm -f $(FLAT_TIMING)/summary.fail; \
	cat $(FLAT_TIMING)/summary.txt; \
	exit $$status

# Three bad inputs, each of which must fail. A setup uncertainty of 600 ps on
# clk must give negative setup slack in a session that otherwise runs whole,
# a missing SPEF of the top must stop the session, and a top SPEF without its
# first net must leave that net's driver without parasitics.
FLAT_TIGHT_CASE := tests/cases/flat_timing_tight_clock.sdc

flat-timing-faults: $(FLAT_SCRIPTS) $(FLAT_TIGHT_CASE) $(call flat_timing_inputs,SS)
	@mkdir -p $(FLAT_TIMING_FAULTS)
	rm -f $(FLAT_TIMING_FAULTS)/*.rpt $(FLAT_TIMING_FAULTS)/*.log $(FLAT_TIMING_FAULTS)/*.check
	$(call flat_timing_session,func,SS,$(FLAT_TIMING_FAULTS)/tight_clock,SDC=$(FLAT_TIGHT_CASE))
	! awk "$$FLAT_TIMING_CHECK" $(FLAT_TIMING_FAULTS)/tight_clock.rpt 2> $(FLAT_TIMING_FAULTS)/tight_clock.check
	grep -q ": setup_worst_ps -" $(FLAT_TIMING_FAULTS)/tight_clock.check
	! $(call flat_timing_session,func,SS,$(FLAT_TIMING_FAULTS)/missing_spef,TOP_SPEF=$(FLAT_TIMING_FAULTS)/absent.spef)
	grep -q "TOP_SPEF: cannot read" $(FLAT_TIMING_FAULTS)/missing_spef.log
	awk '/^\*D_NET/ && !cut { cut = 1; skip = 1; next } skip && /^\*END/ { skip = 0; next } !skip' \
	  $(FLAT_TOP_RUN)/parasitics/SS.spef > $(FLAT_TIMING_FAULTS)/one_net_less.spef
	$(call flat_timing_session,func,SS,$(FLAT_TIMING_FAULTS)/one_net_less,TOP_SPEF=$(FLAT_TIMING_FAULTS)/one_net_less.spef)
	! awk "$$FLAT_TIMING_CHECK" $(FLAT_TIMING_FAULTS)/one_net_less.rpt 2> $(FLAT_TIMING_FAULTS)/one_net_less.check
	grep -q "drivers without parasitics" $(FLAT_TIMING_FAULTS)/one_net_less.check
	@echo "flat timing rejects the tightened clock, the missing SPEF and the SPEF without a net"

# The 20 boundary hold paths with the least slack in flat timing at FF, as
# the top's flow reads them: the flow may read none more than 2 ps kinder.
# In the fault case the tiles' early companions are their late views, as the
# flow read them before release 1.5, and the comparison must fail.
EDGE_TIMING := $(BUILD)/reports/edge_timing
EDGE_TIMING_FAULTS := $(BUILD)/tests/edge_timing
EDGE_TOLERANCE_PS ?= 2
edge_session = IN=$(TOP)/final.odb SPEF=$(TOP)/final.spef CORNER=FF SDC=constraints/tic_top/func.sdc \
  EDGE_PATHS=$(FLAT_TIMING)/func_FF.edges EDGE_SLACKS=$(1) \
  $(OPENROAD) scripts/edge_timing.tcl > $(basename $(1)).log 2>&1 || { tail -n 20 $(basename $(1)).log; exit 1; }

.PHONY: edge-timing edge-timing-faults
edge-timing: $(FLAT_TIMING)/func_FF.rpt $(TOP)/final.odb scripts/edge_timing.tcl scripts/compare_edges.py
	@mkdir -p $(EDGE_TIMING)
	$(call edge_session,$(EDGE_TIMING)/flow_FF.txt)
	python3 scripts/compare_edges.py $(EDGE_TIMING)/flow_FF.txt --tolerance $(EDGE_TOLERANCE_PS) | tee $(EDGE_TIMING)/summary.txt

edge-timing-faults: $(FLAT_TIMING)/func_FF.rpt $(TOP)/final.odb scripts/edge_timing.tcl scripts/compare_edges.py
	rm -rf $(EDGE_TIMING_FAULTS)
	mkdir -p $(EDGE_TIMING_FAULTS)/views
	cp $(TIC_TILE_VIEWS)/tic_tile.lef $(TIC_TILE_VIEWS)/tic_tile_FF.lib $(EDGE_TIMING_FAULTS)/views/
	sed 's/^library (tic_tile_FF)/library (tic_tile_FF_early)/' $(TIC_TILE_VIEWS)/tic_tile_FF.lib > $(EDGE_TIMING_FAULTS)/views/tic_tile_FF_early.lib
	TIC_TILE_VIEWS=$(abspath $(EDGE_TIMING_FAULTS)/views) $(call edge_session,$(EDGE_TIMING_FAULTS)/late_only.txt)
	! python3 scripts/compare_edges.py $(EDGE_TIMING_FAULTS)/late_only.txt --tolerance $(EDGE_TOLERANCE_PS) \
	  > $(EDGE_TIMING_FAULTS)/late_only.summary
	grep "^FAIL .*more than flat timing" $(EDGE_TIMING_FAULTS)/late_only.summary | head -n 3
	@echo "the edge comparison rejects the tiles' late views read as their early ones"
