# Scan shift through the 20 chains of the final top netlist, with the tile's
# final netlist compiled beside it, against the lengths that both stitching
# stages logged. The case moves the pass input of the region chain's output
# clamp onto the isolation register, so that the clamp follows that register
# instead of scan_en, and chain 19 must then fail.
SCAN_TOP_TEST := $(BUILD)/tests/scan_top
SCAN_TOP_CASE := tests/cases/scan_top_clamp_follows_isolation.txt
SCAN_TOP_NETLIST ?= $(TOP)/final.v
SCAN_TOP_STITCHED ?= $(TOP)/7_scan.odb
SCAN_TOP_STITCH_LOG ?= $(TOP)/logs/7_scan.log
SCAN_TOP_INPUTS := $(SCAN_TOP_NETLIST) $(SCAN_TOP_STITCHED) $(TILE)/final.v $(TILE)/7_scan.odb \
  tests/scan/run_top.sh tests/scan/cells.sh tests/scan/chains.py tests/scan/icg_model.v \
  tests/scan/scan_top_tb.sv rtl/sim/fakeram7_128x64.sv
SCAN_TOP_RUN := tests/scan/run_top.sh $(SCAN_TOP_NETLIST) $(SCAN_TOP_STITCH_LOG) \
  $(TILE)/final.v $(TILE)/logs/7_scan.log $(SCAN_TOP_TEST)

$(SCAN_TOP_TEST)/good.txt: $(SCAN_TOP_INPUTS)
	@mkdir -p $(SCAN_TOP_TEST)
	$(SCAN_TOP_RUN) > $@.partial
	mv $@.partial $@

$(SCAN_TOP_TEST)/fault.txt: $(SCAN_TOP_INPUTS) $(SCAN_TOP_CASE)
	@mkdir -p $(SCAN_TOP_TEST)
	$(SCAN_TOP_RUN) $(SCAN_TOP_CASE) > $@.partial
	grep -q "^chain 19: .*, FAIL$$" $@.partial
	mv $@.partial $@

# The two builds take four jobs each and share one folder of cell models, so
# they run one after the other.
.NOTPARALLEL: scan-test-top

.PHONY: scan-test-top scan-test-top-fault
scan-test-top: $(SCAN_TOP_TEST)/good.txt $(SCAN_TOP_TEST)/fault.txt
	cat $^

scan-test-top-fault: $(SCAN_TOP_TEST)/fault.txt
	cat $<
