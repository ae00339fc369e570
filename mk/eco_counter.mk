# LOST_COUNT counter bench on the release 1.2 RTL

include tools/sim.mk

ECO_COUNTER_BUILD ?= $(BUILD)/eco_counter
ECO_COUNTER_MODULE = $(BUILD)/eco/src/rtl/ags_core_events.sv
ECO_COUNTER_RUN = scripts/eco_counter.sh --sim "$(UNIT_SIM)" --module $(ECO_COUNTER_MODULE)

# Defects that the bench must catch: no saturation, and no reset of the count
ECO_COUNTER_NO_SATURATION := && count != 16'hFFFF
ECO_COUNTER_NO_RESET := count <= 16'd0;

.PHONY: eco-counter eco-counter-test

eco-counter: eco-src
	$(ECO_COUNTER_RUN) --out $(ECO_COUNTER_BUILD)/patched

eco-counter-test: eco-src
	$(ECO_COUNTER_RUN) --out $(ECO_COUNTER_BUILD)/no_saturation --drop "$(ECO_COUNTER_NO_SATURATION)" --expect-fail
	$(ECO_COUNTER_RUN) --out $(ECO_COUNTER_BUILD)/no_reset --drop "$(ECO_COUNTER_NO_RESET)" --expect-fail
