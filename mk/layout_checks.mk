# Layout targets that the sign-off command does not measure
# Use: make -k layout-checks TILE_RUN=main SHARD_RUN=close, make layout-checks-test, and
# make layout-checks-ci TILE_RUN=ci SHARD_RUN=ci on the files that CI builds. LAYOUT_SHARD,
# LAYOUT_SHARD_ODB and SHARD_STAGE name another top's files.

TILE_RUN ?= main
SHARD_RUN ?= close
LAYOUT_BUILD ?= $(BUILD)/layout_checks

# Routed top once its run has one, else the placed top
SHARD_STAGE ?= $(if $(wildcard build/flow_shard/$(SHARD_RUN)/ags_shard.final.def),final,placed)
LAYOUT_TILE ?= build/flow/ags_tile/$(TILE_RUN)/ags_tile
LAYOUT_SHARD ?= build/flow_shard/$(SHARD_RUN)/ags_shard

layout_lefs = $(foreach lef,$(CELL_LEFS) $(SRAM_LEF) $(1),--lef $(lef))
layout_liberty = $(foreach lib,$(SLOW_LIBS),--liberty $(lib)) --lef $(SRAM_LEF)
layout_log = 2>&1 | tee $(LAYOUT_BUILD)/$(1).log
LAYOUT_TARGETS = set -o pipefail; mkdir -p $(LAYOUT_BUILD); $(PYTHON) scripts/check_layout_targets.py
LAYOUT_PASSTHROUGH = set -o pipefail; mkdir -p $(LAYOUT_BUILD); $(PYTHON) scripts/check_passthrough.py

.PHONY: layout-checks layout-utilization layout-channels layout-hold layout-slvt layout-passthrough \
  layout-checks-test layout-checks-ci

layout-checks: layout-utilization layout-channels layout-hold layout-slvt layout-passthrough

# Tile utilization at placement, held to its band, and at the final layout
layout-utilization:
	@$(LAYOUT_TARGETS) $(call layout_lefs) utilization --stage placement=$(LAYOUT_TILE).placed.def \
	  --stage final=$(LAYOUT_TILE).final.def $(call layout_log,utilization_$(TILE_RUN))

# Channels between the tiles of the top
layout-channels:
	@$(LAYOUT_TARGETS) $(call layout_lefs,$(TILE_LEF)) channels --def $(LAYOUT_SHARD).$(SHARD_STAGE).def \
	  $(call layout_log,channels_$(SHARD_RUN)_$(SHARD_STAGE))

# Hold buffers of the routed tile, and the top's by kind
# The top's are counted in its database by the flow's cell-kind count, which follows each hold chain.
LAYOUT_THREADS ?= 4
LAYOUT_SHARD_ODB ?= build/flow_shard/$(SHARD_RUN)/results/asap7/ags_shard/base/$(if $(filter final,$(SHARD_STAGE)),6_final,3_place).odb
layout_top_kinds = $(LAYOUT_BUILD)/top_kinds_$(SHARD_RUN)_$(SHARD_STAGE).csv

layout-hold: NUM_CORES = $(LAYOUT_THREADS)
layout-hold:
	@mkdir -p $(LAYOUT_BUILD)
	@rm -f $(layout_top_kinds)
	@$(call pnr_script,scripts/cell_kinds.tcl,$(LAYOUT_BUILD)/top_kinds_$(SHARD_RUN)_$(SHARD_STAGE).log,env \
	  CELL_KINDS_STAGE=$(SHARD_STAGE) CELL_KINDS_ODB=$(LAYOUT_SHARD_ODB) CELL_KINDS_OUT=$(layout_top_kinds))
	@$(LAYOUT_TARGETS) $(call layout_lefs) hold --def $(LAYOUT_TILE).final.def --top-kinds $(layout_top_kinds) \
	  $(call layout_log,hold_$(TILE_RUN)_$(SHARD_RUN)_$(SHARD_STAGE))

# SLVT share of the routed tile and of the top
layout-slvt:
	@$(LAYOUT_TARGETS) $(call layout_lefs,$(TILE_LEF)) slvt --level tile=$(LAYOUT_TILE).final.def \
	  --level top=$(LAYOUT_SHARD).$(SHARD_STAGE).def $(call layout_log,slvt_$(TILE_RUN)_$(SHARD_RUN)_$(SHARD_STAGE))

# Pass-through latency through the top's netlist and every tile copy
layout-passthrough:
	@$(LAYOUT_PASSTHROUGH) --top $(LAYOUT_SHARD).$(SHARD_STAGE).v --tile $(LAYOUT_TILE).final.v $(layout_liberty) \
	  $(call layout_log,passthrough_$(TILE_RUN)_$(SHARD_RUN)_$(SHARD_STAGE))

# Bad inputs, each of which must fail for its stated reasons and no other
layout-checks-test:
	@$(LAYOUT_TARGETS) $(call layout_lefs) --expect-fail capacity,core,dense utilization \
	  --stage placement=tests/cases/layout_utilization_placed_bad.def \
	  --stage final=tests/cases/layout_utilization_final_bad.def $(call layout_log,test_utilization)
	@$(LAYOUT_TARGETS) $(call layout_lefs) --expect-fail dense utilization \
	  --stage placement=tests/cases/layout_utilization_dense.def $(call layout_log,test_utilization_dense)
	@$(LAYOUT_TARGETS) $(call layout_lefs) --expect-fail sparse utilization \
	  --stage placement=tests/cases/layout_utilization_sparse.def $(call layout_log,test_utilization_sparse)
	@$(LAYOUT_TARGETS) $(call layout_lefs) --expect-fail unreadable utilization \
	  --stage placement=tests/cases/layout_utilization_absent.def $(call layout_log,test_utilization_absent)
	@$(LAYOUT_TARGETS) $(call layout_lefs) --expect-fail unreadable utilization \
	  --stage placement=tests/cases/layout_tile.lef $(call layout_log,test_utilization_unparsed)
	@$(LAYOUT_TARGETS) $(call layout_lefs,tests/cases/layout_tile.lef) --expect-fail width,cells channels \
	  --def tests/cases/layout_channels_bad.def $(call layout_log,test_channels)
	@$(LAYOUT_TARGETS) $(call layout_lefs) --expect-fail hold hold --def tests/cases/layout_hold_bad.def \
	  --top-kinds tests/cases/layout_top_kinds.csv $(call layout_log,test_hold)
	@$(LAYOUT_TARGETS) $(call layout_lefs) --expect-fail hold,unreadable hold --def tests/cases/layout_hold_bad.def \
	  --top-kinds tests/cases/layout_top_kinds_bad.csv $(call layout_log,test_hold_kinds)
	@$(LAYOUT_TARGETS) $(call layout_lefs) --expect-fail slvt slvt --level tile=tests/cases/layout_slvt_bad.def \
	  $(call layout_log,test_slvt)
	@# The bad tile under a top of eight copies and RVT cells takes the whole shard over the bound too
	@$(LAYOUT_TARGETS) $(call layout_lefs,tests/cases/layout_tile.lef) --expect-fail slvt,slvt_shard slvt \
	  --level tile=tests/cases/layout_slvt_bad.def --level top=tests/cases/layout_slvt_top.def \
	  $(call layout_log,test_slvt_shard)
	@$(PYTHON) tests/cases/layout_spare_cases.py $(LAYOUT_BUILD)/cases
	@# The spares take the placed tile over 60%
	@$(LAYOUT_TARGETS) $(call layout_lefs,$(LAYOUT_BUILD)/cases/layout_spare_cells.lef) --expect-fail dense utilization \
	  --stage placement=$(LAYOUT_BUILD)/cases/layout_spares.def $(call layout_log,test_utilization_spares)
	@$(PYTHON) tests/cases/passthrough_cases.py $(LAYOUT_BUILD)/cases
	@$(LAYOUT_PASSTHROUGH) --top $(LAYOUT_BUILD)/cases/passthrough_top_bad.v \
	  --tile $(LAYOUT_BUILD)/cases/passthrough_tile.v --width 8 $(layout_liberty) \
	  --expect-fail count,latency,fork,no-path,bit,logic,polarity $(call layout_log,test_passthrough)

# The tile through global placement and the top's synthesized netlist, as CI builds them
layout-checks-ci:
	@$(LAYOUT_TARGETS) $(call layout_lefs) utilization --held global --stage global=$(LAYOUT_TILE).gp.def \
	  $(call layout_log,ci_utilization_$(TILE_RUN))
	@$(LAYOUT_PASSTHROUGH) --top build/flow_shard/$(SHARD_RUN)/synth/ags_shard.v --tile $(LAYOUT_TILE).gp.v \
	  $(layout_liberty) $(call layout_log,ci_passthrough_$(TILE_RUN)_$(SHARD_RUN))
