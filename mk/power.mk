# Clock gating of the tile
# Use: make clock-gating TILE_RUN=main, after the tile's whole sign-off has written its power files.
# POWER_TABLE, POWER_ACTIVITY and POWER_NETLIST point at another run's files.

TILE_RUN ?= main
POWER_SIGNOFF ?= build/signoff/ags_tile_full
POWER_TABLE ?= $(POWER_SIGNOFF)/power/instances.tsv
POWER_ACTIVITY ?= $(POWER_SIGNOFF)/activity/activity.tcl
POWER_NETLIST ?= build/flow/ags_tile/$(TILE_RUN)/ags_tile.final.v
POWER_BUILD ?= $(BUILD)/power
POWER_VALIDS ?= u_stats.u_merge.held_valid u_stats.scale_valid_line

.PHONY: clock-gating clock-gating-test

clock-gating:
	@mkdir -p $(POWER_BUILD)
	@set -o pipefail; $(PYTHON) scripts/clock_gating.py --netlist $(POWER_NETLIST) --power $(POWER_TABLE) \
	  --activity $(POWER_ACTIVITY) $(foreach valid,$(POWER_VALIDS),--valid $(valid)) \
	  | tee $(POWER_BUILD)/clock_gating_$(TILE_RUN).txt

# Feed the script a small netlist, then an activity file with a line it cannot read, which must fail
POWER_TEST := $(POWER_BUILD)/test

clock-gating-test:
	@mkdir -p $(POWER_TEST)
	@printf '%s\n' 'module ags_tile (clk, en);' ' input clk;' ' input en;' \
	  ' ICGx1_ASAP7_75t_R \u_gate.u_cell  (.ENA(en), .GCLK(gclk), .SE(1'"'"'b0), .CLK(clk));' \
	  ' BUFx2_ASAP7_75t_R leaf (.A(gclk), .Y(gleaf));' \
	  ' DFFHQNx1_ASAP7_75t_R \u_unit.held$$_DFF_P_  (.CLK(gleaf), .D(en), .QN(q0));' \
	  ' DFFHQNx1_ASAP7_75t_R \u_unit.free$$_DFF_P_  (.CLK(clk), .D(en), .QN(q1));' 'endmodule' \
	  > $(POWER_TEST)/netlist.v
	@{ printf 'instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\n'; \
	  printf '%s\t%s\t1e-6\t0\t0\t1e-6\n' 'u_unit.held$$_DFF_P_' DFFHQNx1_ASAP7_75t_R \
	  'u_unit.free$$_DFF_P_' DFFHQNx1_ASAP7_75t_R 'u_gate.u_cell' ICGx1_ASAP7_75t_R; } > $(POWER_TEST)/power.tsv
	@printf '%s\n' 'set "::so::activity(clk)" {2.25e+09 0.5}' 'set "::so::activity(u_gate.u_cell.ENA)" {1e+08 0.25}' \
	  'set "::so::activity(u_unit.held\$$_DFF_P_.QN)" {1e+08 0.75}' > $(POWER_TEST)/good.tcl
	@{ cat $(POWER_TEST)/good.tcl; echo 'set "::so::activity(u_unit.free.QN)" {fast 0.5}'; } > $(POWER_TEST)/bad.tcl
	set -o pipefail; $(PYTHON) scripts/clock_gating.py --netlist $(POWER_TEST)/netlist.v --power $(POWER_TEST)/power.tsv \
	  --activity $(POWER_TEST)/good.tcl --valid u_unit.held | tee $(POWER_TEST)/good.txt
	@grep -q "Flops behind a clock gate: 1 of 2" $(POWER_TEST)/good.txt
	@grep -q "u_gate.u_cell  *25.0%  *1 " $(POWER_TEST)/good.txt
	@if $(PYTHON) scripts/clock_gating.py --netlist $(POWER_TEST)/netlist.v --power $(POWER_TEST)/power.tsv \
	  --activity $(POWER_TEST)/bad.tcl; then echo "clock-gating-test: FAIL, a bad activity line passed"; exit 1; fi
	@echo "clock-gating-test: passed, and the bad activity file failed"
