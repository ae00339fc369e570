# LOST_COUNT counter bench on the release 1.2 RTL

include tools/sim.mk

ECO_COUNTER_BUILD ?= $(BUILD)/eco_counter
ECO_COUNTER_MODULE = $(BUILD)/eco/src/rtl/ags_core_events.sv
ECO_COUNTER_RUN = scripts/eco_counter.sh --sim "$(UNIT_SIM)" --module $(ECO_COUNTER_MODULE)

# Defects that the bench must catch: no saturation, and no reset of the count
ECO_COUNTER_NO_SATURATION := && count != 16'hFFFF
ECO_COUNTER_NO_RESET := count <= 16'd0;

.PHONY: eco-counter eco-counter-test eco-bench-mutants eco-bench-mutants-test

eco-counter: eco-src
	$(ECO_COUNTER_RUN) --out $(ECO_COUNTER_BUILD)/patched

eco-counter-test: eco-src
	$(ECO_COUNTER_RUN) --out $(ECO_COUNTER_BUILD)/no_saturation --drop "$(ECO_COUNTER_NO_SATURATION)" --expect-fail
	$(ECO_COUNTER_RUN) --out $(ECO_COUNTER_BUILD)/no_reset --drop "$(ECO_COUNTER_NO_RESET)" --expect-fail

# Hand-made mutants of the release 1.2 logic against the patched testbench, every run each
ECO_MUTANTS_RUN = python3 scripts/eco_bench_mutants.py --sim "$(BENCH_SIM)" --design designs/ags_shard_eco.json --jobs 4

# A saturation at 65,534, which no run of the testbench reaches, must be reported as a survivor
ECO_MUTANTS_UNREACHED := ags_core_events.sv|count != 16'hFFFF|count != 16'hFFFE|saturation at 65,534

eco-bench-mutants: eco-src
	$(ECO_MUTANTS_RUN) --out $(ECO_COUNTER_BUILD)/bench_mutants

eco-bench-mutants-test: eco-src
	$(ECO_MUTANTS_RUN) --out $(ECO_COUNTER_BUILD)/bench_mutants_test --add "$(ECO_MUTANTS_UNREACHED)" --expect-survivor
