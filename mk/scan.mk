# Scan shift simulation of the tile and the shard, and their chains against synthesis
# Use: make scan-shift-tile TILE_RUN=main, make scan-shift-shard SHARD_RUN=close, make scan-shift-test,
# make scan-compare-tile TILE_RUN=main, make scan-compare-shard SHARD_RUN=main, make scan-compare-test.
# SCAN_SHARD_NETLIST and SCAN_SHARD_OUT name another top's netlist and the folder of its run.

include tools/sim.mk

TILE_RUN ?= main
SHARD_RUN ?= close
SCAN_BUILD ?= $(BUILD)/scan

# Tile netlist of a stage of its run: final (routed), placed or gp (stitched after global placement)
SCAN_TILE_STAGE ?= final
SCAN_TILE_NETLIST ?= build/flow/ags_tile/$(TILE_RUN)/ags_tile.$(SCAN_TILE_STAGE).v

# Routed top once its run has one, else the placed top
SCAN_SHARD_NETLIST ?= $(firstword $(wildcard build/flow_shard/$(SHARD_RUN)/ags_shard.final.v) \
  build/flow_shard/$(SHARD_RUN)/ags_shard.placed.v)
SCAN_SHARD_OUT ?= $(SCAN_BUILD)/shard_$(SHARD_RUN)
SCAN_SRAM_MODEL := $(PLATFORM_DIR)/verilog/fakeram_256x128.v
SCAN_DEFECTS := tests/cases/scan_defects/cases.toml

# $(call scan_shift,COMMAND,BENCH,NETLIST,FOLDER,OPTIONS)
scan_shift = $(PYTHON) scripts/scan_shift.py $(1) --sim "$(SCAN_SHIFT_SIM)" --platform $(PLATFORM_DIR) \
  --bench $(2) --netlist $(3) --out $(4) $(5)

# Synthesized netlists of the runs, whose registers the chains must hold
SCAN_TILE_SYNTH ?= build/flow/ags_tile/$(TILE_RUN)/synth/ags_tile.v
SCAN_SHARD_SYNTH ?= build/flow_shard/$(SHARD_RUN)/synth/ags_shard.v
SCAN_COMPARE_CASES := tests/cases/scan_defects/compare.toml

# Layouts before release 1.3 have no spare cells: pass SCAN_COMPARE_OPTIONS=--allow-no-spares for them
SCAN_COMPARE_OPTIONS ?=

# $(call scan_compare,COMMAND,NETLIST,SYNTHESIZED,FOLDER,OPTIONS)
scan_compare = $(PYTHON) scripts/scan_shift.py $(1) --platform $(PLATFORM_DIR) --netlist $(2) --synthesized $(3) \
  --out $(4) $(SCAN_COMPARE_OPTIONS) $(5)

.PHONY: scan-shift-tile scan-shift-shard scan-shift-test scan-compare-tile scan-compare-shard scan-compare-test

scan-shift-tile:
	$(call scan_shift,run,tile,$(SCAN_TILE_NETLIST),$(SCAN_BUILD)/tile_$(TILE_RUN)_$(SCAN_TILE_STAGE))

scan-shift-shard:
	$(call scan_shift,run,shard,$(SCAN_SHARD_NETLIST),$(SCAN_SHARD_OUT),\
	  --block $(SCAN_TILE_NETLIST) --sram $(SCAN_SRAM_MODEL))

# Copies of the tile with one chain cut and two links swapped must fail for their stated reasons
scan-shift-test:
	$(call scan_shift,test,tile,$(SCAN_TILE_NETLIST),$(SCAN_BUILD)/test_$(TILE_RUN)_$(SCAN_TILE_STAGE),\
	  --cases $(SCAN_DEFECTS))

# Chains against the synthesized netlist of the same run
scan-compare-tile:
	$(call scan_compare,compare,$(SCAN_TILE_NETLIST),$(SCAN_TILE_SYNTH),$(SCAN_BUILD)/compare_tile_$(TILE_RUN)_$(SCAN_TILE_STAGE))

scan-compare-shard:
	$(call scan_compare,compare,$(SCAN_SHARD_NETLIST),$(SCAN_SHARD_SYNTH),$(SCAN_SHARD_OUT)_compare,\
	  --block $(SCAN_TILE_NETLIST) --sram $(SCAN_SRAM_MODEL))

# The tile's comparison must pass, and copies with a spare flop or a register taken off the chain, a
# spare flop under the other level's name and a stray flop must fail for their stated reasons
scan-compare-test:
	$(call scan_compare,compare-test,$(SCAN_TILE_NETLIST),$(SCAN_TILE_SYNTH),\
	  $(SCAN_BUILD)/compare_test_$(TILE_RUN)_$(SCAN_TILE_STAGE),--cases $(SCAN_COMPARE_CASES))
