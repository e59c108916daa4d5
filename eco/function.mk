# bench, coverage and mutants of release 1.4 on the patched copy
.PHONY: function-top-eco mutants-top-eco coverage-top-eco
function-top-eco: eco-src
	$(SIGNOFF) run signoff/tic_top_eco.toml --only lock,design,bench --out $(SIGNOFF_OUT)/tic_top_eco.function -j $(NUM_CORES)

mutants-top-eco: eco-src
	$(SIGNOFF) run signoff/tic_top_eco.toml --only mutants --out $(SIGNOFF_OUT)/tic_top_eco.mutants -j $(NUM_CORES)

coverage-top-eco: eco-src
	$(SIGNOFF) run signoff/tic_top_eco.toml --only coverage --out $(SIGNOFF_OUT)/tic_top_eco.coverage -j $(NUM_CORES)

CI_STEPS += function-top-eco

# The bench on a copy of the patched sources with a fault planted in the RTL.
# It must fail, with the error that the case's "# expect:" line names.
ECO_BENCH_FAULT := $(BUILD)/tests/bench_faults_eco
ECO_BENCH_CASE := $(ECO_SRC)/tests/cases/bench_pgood_lost_in_burst.sed

.PHONY: function-top-eco-faults
function-top-eco-faults: eco-src
	rm -rf $(ECO_BENCH_FAULT)
	mkdir -p $(ECO_BENCH_FAULT)
	cp -r $(ECO_SRC) $(ECO_BENCH_FAULT)/src
	for file in $(ECO_BENCH_FAULT)/src/rtl/*/*.sv; do sed -i -f $(ECO_BENCH_CASE) $$file; done
	! diff -rq $(ECO_SRC)/rtl $(ECO_BENCH_FAULT)/src/rtl > /dev/null
	sed 's#$(ECO_SRC)/#$(ECO_BENCH_FAULT)/src/#' designs/tic_top_eco.json > $(ECO_BENCH_FAULT)/design.json
	sed 's#^design = .*#design = "$(ECO_BENCH_FAULT)/design.json"#' signoff/tic_top_eco.toml > $(ECO_BENCH_FAULT)/tic_top_eco_fault.toml
	! $(SIGNOFF) run $(ECO_BENCH_FAULT)/tic_top_eco_fault.toml --only design,bench --out $(ECO_BENCH_FAULT)/signoff -j $(NUM_CORES) \
	  > $(ECO_BENCH_FAULT)/signoff.log 2>&1
	expect=$$(sed -n 's/^# expect: //p' $(ECO_BENCH_CASE)); [[ -n $$expect ]] \
	  && grep -h "^BENCH ERROR at cycle [0-9]*: $$expect" $(ECO_BENCH_FAULT)/signoff/bench/run.*.log
	@echo "the bench fails on the planted fault"

CI_STEPS += function-top-eco-faults
