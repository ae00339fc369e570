# Reference model targets

BUILD ?= build
MODEL_BUILD := $(BUILD)/model
MODEL_PYTHON := PYTHONPYCACHEPREFIX=$(abspath $(MODEL_BUILD))/pycache python3

.PHONY: model-test cases

MODEL_CASES := basic workload late_stats forward special saturate lowest

# unit tests, then the committed cases against a fresh copy
model-test:
	@mkdir -p $(MODEL_BUILD)
	$(MODEL_PYTHON) -m pytest model -q -p no:cacheprovider
	rm -rf $(MODEL_BUILD)/cases
	$(MODEL_PYTHON) scripts/gen_cases.py --out $(MODEL_BUILD)/cases
	for name in $(MODEL_CASES); do diff -r -q tests/cases/$$name $(MODEL_BUILD)/cases/$$name || exit 1; done
	@echo "model-test: committed cases match the generator"

# rewrite the committed cases
cases:
	$(MODEL_PYTHON) scripts/gen_cases.py --out tests/cases
