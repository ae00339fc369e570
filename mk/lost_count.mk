# LOST_COUNT counter bench and mutants

include tools/sim.mk

LOST_COUNT_BUILD ?= $(BUILD)/lost_count
LOST_COUNT_MODULE ?= rtl/ags_core_events.sv
LOST_COUNT_BENCH = scripts/lost_count_bench.sh --sim "$(UNIT_SIM)" --module $(LOST_COUNT_MODULE)

# Defects that the bench must catch: no saturation, and no reset of the count
LOST_COUNT_NO_SATURATION := && count != 16'hFFFF
LOST_COUNT_NO_RESET := count <= 16'd0;

.PHONY: lost-count-bench lost-count-bench-test lost-count-mutants lost-count-mutants-test

lost-count-bench:
	$(LOST_COUNT_BENCH) --out $(LOST_COUNT_BUILD)/bench

lost-count-bench-test:
	$(LOST_COUNT_BENCH) --out $(LOST_COUNT_BUILD)/no_saturation --drop "$(LOST_COUNT_NO_SATURATION)" --expect-fail
	$(LOST_COUNT_BENCH) --out $(LOST_COUNT_BUILD)/no_reset --drop "$(LOST_COUNT_NO_RESET)" --expect-fail

# Hand-made mutants of the LOST_COUNT logic against the shard's testbench, every run each
LOST_COUNT_MUTANTS = python3 scripts/lost_count_mutants.py --sim "$(BENCH_SIM)" --design design.json --jobs 4

# A saturation at 65,534, which no run of the testbench reaches, must be reported as a survivor
LOST_COUNT_UNREACHED := ags_core_events.sv|count != 16'hFFFF|count != 16'hFFFE|saturation at 65,534

lost-count-mutants:
	$(LOST_COUNT_MUTANTS) --out $(LOST_COUNT_BUILD)/mutants

lost-count-mutants-test:
	$(LOST_COUNT_MUTANTS) --out $(LOST_COUNT_BUILD)/mutants_test --add "$(LOST_COUNT_UNREACHED)" --expect-survivor
