# LOST_COUNT counter bench, clear bench and mutants

include tools/sim.mk

LOST_COUNT_BUILD ?= $(BUILD)/lost_count
LOST_COUNT_MODULE ?= rtl/ags_core_events.sv
LOST_COUNT_BENCH = scripts/lost_count_bench.sh --sim "$(UNIT_SIM)" --module $(LOST_COUNT_MODULE)

# Defects that the bench must catch: no saturation, and no reset of the count
LOST_COUNT_NO_SATURATION := && count != 16'hFFFF
LOST_COUNT_NO_RESET := count <= 16'd0;

.PHONY: lost-count-bench lost-count-bench-test lost-count-mutants lost-count-mutants-test \
  clear-counter clear-mutants clear-mutants-test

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

# The clear in ags_core_events alone: every pulse offset, counts with bits 8 and 15 set, saturation
# Its failing inputs are the mutants that only it catches (make clear-mutants).
CLEAR_BENCH := tests/unit/tb_core_events_clear.sv
CLEAR_BENCH_LOG = $(LOST_COUNT_BUILD)/clear_counter.log

clear-counter:
	@mkdir -p $(LOST_COUNT_BUILD)
	@echo "clear-counter: $(LOST_COUNT_MODULE), log in $(CLEAR_BENCH_LOG)"
	@$(UNIT_SIM) $(LOST_COUNT_MODULE) $(CLEAR_BENCH) --top tb_core_events_clear > $(CLEAR_BENCH_LOG) 2>&1; status=$$?; \
	grep -E "^(cycle [0-9]+:|ERROR cycle)" $(CLEAR_BENCH_LOG) | head -n 40; \
	if [ $$status = 0 ] && [ "$$(tail -n 1 $(CLEAR_BENCH_LOG))" = "COUNTER PASS" ]; then \
	  echo "clear-counter: PASS"; else echo "clear-counter: FAIL (exit $$status)"; exit 1; fi

# Hand-made mutants of the clear and the ID, against the runs that hold the clear's cases and the
# clear bench
CLEAR_MUTANT_RUNS ?= phase_even,phase_odd,core_reset,axi_reset,link_reset,reset_lengths
CLEAR_MUTANTS = $(PYTHON) scripts/clear_mutants.py --sim "$(BENCH_SIM)" --unit-sim "$(UNIT_SIM)" \
  --design design.json --counter-bench $(CLEAR_BENCH) --platform $(PLATFORM_DIR) --jobs 4 \
  --runs $(CLEAR_MUTANT_RUNS)

# A clear missed at 65,534, where no bench clears, must be reported as a survivor
CLEAR_MUTANT_UNREACHED := ags_core_events.sv|&& clear_held;|&& clear_held && count != 16'hFFFE;|clear missed at 65,534

clear-mutants:
	$(CLEAR_MUTANTS) --out $(LOST_COUNT_BUILD)/clear_mutants

clear-mutants-test:
	$(CLEAR_MUTANTS) --out $(LOST_COUNT_BUILD)/clear_mutants_test --add "$(CLEAR_MUTANT_UNREACHED)" --only-added \
	  --expect-survivor
