# Scan shift simulation of the tile and the shard
# Use: make scan-shift-tile TILE_RUN=main, make scan-shift-shard SHARD_RUN=close, make scan-shift-test,
# make scan-compare-test. SCAN_SHARD_NETLIST and SCAN_SHARD_OUT name another top's netlist and the
# folder of its run, as make eco-scan-shift does.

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

# $(call scan_compare,NETLIST,REFERENCE,ADDED,FOLDER,OPTIONS)
scan_compare = $(PYTHON) scripts/scan_shift.py compare --platform $(PLATFORM_DIR) --netlist $(1) --reference $(2) \
  --added $(3) --out $(4) $(5)

.PHONY: scan-shift-tile scan-shift-shard scan-shift-test scan-compare-test

scan-shift-tile:
	$(call scan_shift,run,tile,$(SCAN_TILE_NETLIST),$(SCAN_BUILD)/tile_$(TILE_RUN)_$(SCAN_TILE_STAGE))

scan-shift-shard:
	$(call scan_shift,run,shard,$(SCAN_SHARD_NETLIST),$(SCAN_SHARD_OUT),\
	  --block $(SCAN_TILE_NETLIST) --sram $(SCAN_SRAM_MODEL))

# Copies of the tile with one chain cut and two links swapped must fail for their stated reasons
scan-shift-test:
	$(call scan_shift,test,tile,$(SCAN_TILE_NETLIST),$(SCAN_BUILD)/test_$(TILE_RUN)_$(SCAN_TILE_STAGE),\
	  --cases $(SCAN_DEFECTS))

# Chains against a reference netlist: the tile's against itself, which adds no flop, and a copy
# with one chain cut
SCAN_COMPARE_TEST = $(SCAN_BUILD)/compare_test_$(TILE_RUN)_$(SCAN_TILE_STAGE)

scan-compare-test:
	$(call scan_compare,$(SCAN_TILE_NETLIST),$(SCAN_TILE_NETLIST),16,$(SCAN_COMPARE_TEST),--expect-fail added)
	$(PYTHON) scripts/scan_shift.py defect --platform $(PLATFORM_DIR) --netlist $(SCAN_TILE_NETLIST) \
	  --cases $(SCAN_DEFECTS) --name cut --out $(SCAN_COMPARE_TEST)/cut/ags_tile.v
	$(call scan_compare,$(SCAN_COMPARE_TEST)/cut/ags_tile.v,$(SCAN_TILE_NETLIST),0,$(SCAN_COMPARE_TEST),--expect-fail broken)
