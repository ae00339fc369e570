# Core reset edge bench: a load beat and CTRL.START against a core reset

include tools/sim.mk

RESET_EDGES_BUILD ?= $(BUILD)/reset_edges
RESET_EDGES = scripts/reset_edges.sh --sim "$(BENCH_SIM_PINNED)" --design design.json

# Release 1.5's RTL, in which a load beat taken just before a core reset never reached its SRAM
RESET_EDGES_BEFORE ?= b39dcca
RESET_EDGES_BEFORE_FAILS := load_edge_p0,load_edge_p1

.PHONY: reset-edges reset-edges-before

reset-edges:
	$(RESET_EDGES) --rtl rtl --out $(RESET_EDGES_BUILD)/rtl

# Passes when exactly the load_edge runs fail on that RTL, so the bench is seen to catch the fault
reset-edges-before:
	$(RESET_EDGES) --commit $(RESET_EDGES_BEFORE) --out $(RESET_EDGES_BUILD)/before --expect-fail $(RESET_EDGES_BEFORE_FAILS)
