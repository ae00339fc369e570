# Registers of another clock that an asynchronous reset reaches
# Use: make reset-reach RUN=name, on the top's synthesized netlist of that run. The report lists
# every register input of another clock in the reset's fan-out; scripts/reset_reach.py holds it
# to the allowed list below and fails on any other.

REACH_DIR = build/reset_reach/$(RUN)
REACH_NETLIST ?= $(SHARD_SYNTH_NETLIST)

# The one register on axi_clk that samples the core's reset state
REACH_ALLOWED ?= rst_n:axi_clk:u_axi_regs.core_reset_sample

.PHONY: reset-reach
reset-reach:
	@mkdir -p $(REACH_DIR)
	@$(call pnr_script,scripts/reset_reach.tcl,$(REACH_DIR)/reach.log,env REACH_LIBS="$(SHARD_SLOW_LIBS)" \
	  REACH_NETLIST=$(REACH_NETLIST) REACH_SDC=$(SHARD_SDC) REACH_TOP=ags_shard \
	  REACH_RESETS="rst_n core_clk axi_rst_n axi_clk" REACH_OUT=$(REACH_DIR)/reach.txt SPEED_GRADE=$(FLOW_GRADE))
	@$(PYTHON) scripts/reset_reach.py $(REACH_DIR)/reach.txt --allow "$(REACH_ALLOWED)"

# The judge on committed reports: the release 1.5 netlist, whose five AXI registers read the
# core's reset state, must fail, as must a report cut short; the mended netlist's must pass
REACH_CASES := tests/cases/reset_reach

.PHONY: reset-reach-test
reset-reach-test:
	@echo "reset reach test: mended netlist"
	@$(PYTHON) scripts/reset_reach.py $(REACH_CASES)/mended.txt --allow "$(REACH_ALLOWED)"
	@echo "reset reach test: release 1.5 netlist, must fail"
	@! $(PYTHON) scripts/reset_reach.py $(REACH_CASES)/release_1.5.txt --allow "$(REACH_ALLOWED)" \
	  || { echo "reset reach test: FAIL, the release 1.5 report passed"; exit 1; }
	@echo "reset reach test: report without its end line, must fail"
	@! $(PYTHON) scripts/reset_reach.py $(REACH_CASES)/no_end.txt --allow "$(REACH_ALLOWED)" \
	  || { echo "reset reach test: FAIL, a report without its end line passed"; exit 1; }
	@echo "reset reach test: PASS"
