# Continuous integration

SIGNOFF := signoff
SIGNOFF_CONFIG := signoff/coronet_pua_1ghz.toml
SIGNOFF_CONFIG_900 := signoff/coronet_pua.toml
CI_OUT := build/ci

.PHONY: ci ci-model ci-function ci-early ci-hunt

ci: ci-model ci-function ci-flow ci-equivalence ci-early ci-hunt
	@echo "CI PASS"

# Reference model round trip, and its failure on a corrupted unit
ci-model:
	mkdir -p $(CI_OUT)
	python3 model/coronet_model.py --sectors 24
	@if python3 model/coronet_model.py --sectors 6 --corrupt 5 > $(CI_OUT)/model-bad.log 2>&1; then \
	    echo "the round trip passed on a corrupted unit"; exit 1; \
	else echo "round trip fails on a corrupted unit, as it must"; fi

# Bench, coverage and mutants on the RTL at 1 GHz, and the bench again at 900 MHz
ci-function:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 8 --out $(CI_OUT)/function
	$(SIGNOFF) run $(SIGNOFF_CONFIG_900) --only design,bench -j 8 --out $(CI_OUT)/function_900

# Constraints and taps on the globally placed layout, under each speed grade's configuration
ci-early: ci-flow
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(BUILD)/ci/place/global.def --out $(CI_OUT)/early
	$(SIGNOFF) run $(SIGNOFF_CONFIG_900) --early $(BUILD)/ci/place/global.def --out $(CI_OUT)/early_900

# The hunt checks: packer stall in the hunt, and the hunt mutants with their proofs
ci-hunt:
	$(MAKE) --no-print-directory check-hunt-stall check-hunt-mutants CHECKS=$(CI_OUT)/hunt
