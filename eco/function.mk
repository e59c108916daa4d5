# bench, coverage and mutants of release 1.4 on the patched copy
.PHONY: function-top-eco mutants-top-eco coverage-top-eco
function-top-eco: eco-src
	$(SIGNOFF) run signoff/tic_top_eco.toml --only lock,design,bench --out $(SIGNOFF_OUT)/tic_top_eco.function -j $(NUM_CORES)

mutants-top-eco: eco-src
	$(SIGNOFF) run signoff/tic_top_eco.toml --only mutants --out $(SIGNOFF_OUT)/tic_top_eco.mutants -j $(NUM_CORES)

coverage-top-eco: eco-src
	$(SIGNOFF) run signoff/tic_top_eco.toml --only coverage --out $(SIGNOFF_OUT)/tic_top_eco.coverage -j $(NUM_CORES)

CI_STEPS += function-top-eco
