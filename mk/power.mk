# Clock gating and the figures of each speed grade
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

# Release targets of the speed grade GRADE on the sign-off figures of both levels
# Use: make grade-figures GRADE=1250 TILE_RUN=main SHARD_RUN=main, after the whole sign-off of both
# levels at that grade. Each level's report must come from a run on that run's final DEF as it is now.
# Power on the workload at TT is in mW, for one tile and for the whole shard with its eight tiles.
GRADE_POWER_TILE_1125 := 10.2
GRADE_POWER_SHARD_1125 := 171
GRADE_POWER_TILE_1250 := 11.3
GRADE_POWER_SHARD_1250 := 190
GRADE_MARGIN ?= 5
GRADE_DROP_TILE := 1.0
GRADE_DROP_SHARD := 2.0
GRADE_BLOCK_CYCLES := 2048
GRADE_FIGURES_DIR ?= $(POWER_BUILD)/$(SHARD_RUN)/$(GRADE)

# Sign-off configuration of a level at GRADE: the specification's grade has the plain name
grade_config = $(if $(filter 1125,$(GRADE)),$(1),$(1)_$(GRADE))
grade_report = build/signoff/$(call grade_config,$(1))_full/report.json

grade_figures = $(PYTHON) scripts/grade_figures.py --name $(call grade_config,$(1)) --report $(call grade_report,$(1)) \
  --period-ps "$(call grade_period,$(GRADE))" --margin-ps $(GRADE_MARGIN)

.PHONY: grade-figures grade-figures-test grade-designs grade-designs-check grade-designs-test

grade-figures: grade-designs-check
	@mkdir -p $(GRADE_FIGURES_DIR)
	@set -o pipefail; status=0; \
	$(call grade_figures,ags_tile) --label "tile $(TILE_RUN) at $(GRADE)" \
	  --layout build/flow/ags_tile/$(TILE_RUN)/ags_tile.final.def \
	  --power-mw $(GRADE_POWER_TILE_$(GRADE)) --drop-pct $(GRADE_DROP_TILE) \
	  | tee $(GRADE_FIGURES_DIR)/tile.txt || status=1; \
	$(call grade_figures,ags_shard) --label "shard $(SHARD_RUN) at $(GRADE)" \
	  --layout build/flow_shard/$(SHARD_RUN)/ags_shard.final.def \
	  --power-mw $(GRADE_POWER_SHARD_$(GRADE)) --drop-pct $(GRADE_DROP_SHARD) \
	  --block-cycles $(GRADE_BLOCK_CYCLES) --levels | tee $(GRADE_FIGURES_DIR)/shard.txt || status=1; \
	exit $$status

grade-figures-test:
	@$(PYTHON) tests/cases/grade_figures/run_cases.py $(POWER_BUILD)/grade_test

# Design descriptions of the 1.25 GHz grade
# The sign-off of the grade runs the workload at the grade's period, so designs/ags_tile_1250.json
# and designs/ags_shard_1250.json are the two descriptions with their clocks at 0.8 ns and
# nothing else changed. make grade-designs writes them, and make grade-designs-check fails where a
# committed copy has drifted from its source.
GRADE_DESIGNS := designs/ags_tile.json=designs/ags_tile_1250.json design.json=designs/ags_shard_1250.json
grade_designs = $(PYTHON) scripts/grade_designs.py --period-ps "$(call grade_period,1250)" \
  $(foreach pair,$(1),--pair $(pair))

grade-designs:
	@$(call grade_designs,$(GRADE_DESIGNS))

grade-designs-check:
	@$(call grade_designs,$(GRADE_DESIGNS)) --check

# A source with one more file than the committed copy, and a copy that does not exist, must fail
GRADE_DESIGNS_TEST := $(POWER_BUILD)/grade_designs_test

grade-designs-test: grade-designs-check
	@mkdir -p $(GRADE_DESIGNS_TEST)
	@$(PYTHON) -c 'import json, sys; design = json.load(open("designs/ags_tile.json")); \
	  design["files"].append("rtl/ags_extra.sv"); print(json.dumps(design, indent=2))' \
	  > $(GRADE_DESIGNS_TEST)/ags_tile.json
	@if $(call grade_designs,$(GRADE_DESIGNS_TEST)/ags_tile.json=designs/ags_tile_1250.json) --check; then \
	  echo "grade-designs-test: FAIL a drifted copy passed"; exit 1; fi
	@if $(call grade_designs,designs/ags_tile.json=$(GRADE_DESIGNS_TEST)/none.json) --check; then \
	  echo "grade-designs-test: FAIL a missing copy passed"; exit 1; fi
	@echo "grade-designs-test: passed, and the drifted and missing copies failed"
