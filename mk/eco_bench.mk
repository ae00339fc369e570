# Release 1.4 testbench: the clear's counter bench, mutants of the clear and the ID, and the clear's
# runs on a netlist
# Use: make eco-counter, make eco-mutants, make eco-netlist-bench RUN=main TILE_RUN=main, and their
# -test targets. Each runs on the patched copy that make eco-src writes.

include tools/sim.mk

ECO_BENCH_BUILD ?= $(BUILD)/eco_bench
ECO_BENCH_DESIGN := designs/ags_shard_eco.json
ECO_COUNTER_BENCH := tests/unit/tb_core_events_clear.sv

.PHONY: eco-counter eco-mutants eco-mutants-test eco-netlist-bench eco-netlist-bench-test

# The clear in ags_core_events alone: every pulse offset, counts with bits 8 and 15 set, saturation
# Its own failing inputs are the mutants that only it catches (make eco-mutants).
eco-counter: eco-src
	@mkdir -p $(ECO_BENCH_BUILD)
	@echo "eco-counter: $(ECO_SRC)/rtl/ags_core_events.sv, log in $(ECO_BENCH_BUILD)/counter.log"
	@$(UNIT_SIM) $(ECO_SRC)/rtl/ags_core_events.sv $(ECO_COUNTER_BENCH) --top tb_core_events_clear \
	  > $(ECO_BENCH_BUILD)/counter.log 2>&1; status=$$?; \
	grep -E "^(cycle [0-9]+:|ERROR cycle)" $(ECO_BENCH_BUILD)/counter.log | head -n 40; \
	if [ $$status = 0 ] && [ "$$(tail -n 1 $(ECO_BENCH_BUILD)/counter.log)" = "COUNTER PASS" ]; then \
	  echo "eco-counter: PASS"; else echo "eco-counter: FAIL (exit $$status)"; exit 1; fi

# Hand-made mutants of the clear and the ID, against the runs that hold the clear's cases and the
# counter bench
ECO_MUTANT_RUNS ?= phase_even,phase_odd,core_reset,axi_reset,link_reset,reset_lengths
ECO_MUTANTS = $(PYTHON) scripts/eco_mutants.py --sim "$(BENCH_SIM)" --unit-sim "$(UNIT_SIM)" \
  --design $(ECO_BENCH_DESIGN) --counter-bench $(ECO_COUNTER_BENCH) --platform $(PLATFORM_DIR) --jobs 4 \
  --runs $(ECO_MUTANT_RUNS)

# A clear missed at 65,534, where no bench clears, must be reported as a survivor
ECO_MUTANT_UNREACHED := ags_core_events.sv|&& clear_held;|&& clear_held && count != 16'hFFFE;|clear missed at 65,534

eco-mutants: eco-src
	$(ECO_MUTANTS) --out $(ECO_BENCH_BUILD)/mutants

eco-mutants-test: eco-src
	$(ECO_MUTANTS) --out $(ECO_BENCH_BUILD)/mutants_test --add "$(ECO_MUTANT_UNREACHED)" --only-added --expect-survivor

# The runs that hold the clear's cases on a netlist of the top, the tile as its netlist, in four
# states with the kit's cell models; scan_en and test_mode are held low by the bench. The default is
# the routed ECO top of run RUN; the resynthesized patched RTL is build/eco/synth/ags_shard.v.
ECO_BENCH_NETLIST ?= $(ECO_BUILD)/$(RUN)/ags_shard.final.v
ECO_BENCH_TILE ?= build/flow/ags_tile/$(TILE_RUN)/ags_tile.final.v
ECO_NETLIST_RUNS ?= phase_even,phase_odd,core_reset,axi_reset,link_reset
# The release 1.3 top, which has no clear and the old ID, must fail them
ECO_BENCH_BASE_NETLIST ?= build/flow_shard/$(RUN)/ags_shard.final.v

eco_netlist_bench = $(PYTHON) scripts/eco_netlist_bench.py --sim "$(FOUR_STATE_SIM)" --design $(ECO_BENCH_DESIGN) \
  --tile $(ECO_BENCH_TILE) --runs $(ECO_NETLIST_RUNS) --platform $(PLATFORM_DIR) --jobs 4 --netlist $(1) \
  --out $(ECO_BENCH_BUILD)/netlist_$(subst /,_,$(basename $(1))) $(2)

eco-netlist-bench: eco-src
	$(call eco_netlist_bench,$(ECO_BENCH_NETLIST))

eco-netlist-bench-test: eco-src
	$(call eco_netlist_bench,$(ECO_BENCH_BASE_NETLIST),--expect-fail)
