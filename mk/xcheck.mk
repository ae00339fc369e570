# Four-state reset check of the shard
# Use: make reset-xcheck, make reset-xcheck-selftest. XCHECK_DESIGN, XCHECK_RTL and XCHECK_BENCH
# name the design description, the folder that holds all its RTL and the testbench.

include tools/sim.mk

XCHECK_BUILD ?= $(BUILD)/xcheck
XCHECK_DESIGN ?= design.json
XCHECK_RTL ?= rtl
XCHECK_BENCH ?= tb/ags_reset_xcheck_tb.sv
XCHECK_OUT ?= $(XCHECK_BUILD)/rtl
XCHECK_SELFTEST_OUT ?= $(XCHECK_BUILD)/no_state_reset

# A copy of the RTL whose sequencer state is never reset, for the check's own test
XCHECK_BAD_RESET := ags_sequencer.sv:      state <= IDLE;

xcheck_run = scripts/reset_xcheck.sh --sim "$(FOUR_STATE_SIM)" --design $(XCHECK_DESIGN) --rtl $(XCHECK_RTL) \
  --bench $(XCHECK_BENCH)

.PHONY: reset-xcheck reset-xcheck-selftest

reset-xcheck:
	$(xcheck_run) --out $(XCHECK_OUT)

reset-xcheck-selftest:
	$(xcheck_run) --out $(XCHECK_SELFTEST_OUT) --drop "$(XCHECK_BAD_RESET)" --expect-unknown
