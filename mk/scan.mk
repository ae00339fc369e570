# Scan shift simulation of the tile and the shard
# Use: make scan-shift-tile TILE_RUN=main, make scan-shift-shard SHARD_RUN=close, make scan-shift-test.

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
SCAN_SRAM_MODEL := $(PLATFORM_DIR)/verilog/fakeram_256x128.v
SCAN_DEFECTS := tests/cases/scan_defects/cases.toml

# $(call scan_shift,COMMAND,BENCH,NETLIST,FOLDER,OPTIONS)
scan_shift = $(PYTHON) scripts/scan_shift.py $(1) --sim "$(SCAN_SHIFT_SIM)" --platform $(PLATFORM_DIR) \
  --bench $(2) --netlist $(3) --out $(4) $(5)

.PHONY: scan-shift-tile scan-shift-shard scan-shift-test

scan-shift-tile:
	$(call scan_shift,run,tile,$(SCAN_TILE_NETLIST),$(SCAN_BUILD)/tile_$(TILE_RUN)_$(SCAN_TILE_STAGE))

scan-shift-shard:
	$(call scan_shift,run,shard,$(SCAN_SHARD_NETLIST),$(SCAN_BUILD)/shard_$(SHARD_RUN),\
	  --block $(SCAN_TILE_NETLIST) --sram $(SCAN_SRAM_MODEL))

# Copies of the tile with one chain cut and two links swapped must fail for their stated reasons
scan-shift-test:
	$(call scan_shift,test,tile,$(SCAN_TILE_NETLIST),$(SCAN_BUILD)/test_$(TILE_RUN)_$(SCAN_TILE_STAGE),\
	  --cases $(SCAN_DEFECTS))
