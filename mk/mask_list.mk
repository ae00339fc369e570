# Mask list of the metal-only ECO
# Use: make mask-list RUN=name TILE_RUN=name, and make mask-list-test. The ECO top of build/eco/RUN
# is compared with the top of build/flow_shard/RUN; point MASK_BASE_GDS at release 1.3's top and
# MASK_BASE_TILE_GDS at its tile where they lie in another build.

TILE_RUN ?= main
MASK_PYTHON ?= $(or $(PYTHON_EXE),$(PYTHON))
MASK_ECO_GDS ?= build/eco/$(RUN)/results/asap7/ags_shard/base/6_final.gds
MASK_BASE_GDS ?= build/flow_shard/$(RUN)/results/asap7/ags_shard/base/6_final.gds
MASK_TILE_GDS ?= build/flow/ags_tile/$(TILE_RUN)/results/asap7/ags_tile/base/6_final.gds
MASK_BASE_TILE_GDS ?= $(MASK_TILE_GDS)
MASK_LIST_DIR ?= build/masks/$(RUN)
MASK_JOBS ?= 4
MASK_TEST ?= build/masks/test

# The list of changed layers, handed off with the top's views
MASK_LIST_HANDOFF = $(MASK_LIST_DIR)/ags_shard.mask_list.txt

.PHONY: mask-list mask-list-test

mask-list:
	@set -o pipefail; mkdir -p $(MASK_LIST_DIR); $(MASK_PYTHON) scripts/mask_list.py --eco $(MASK_ECO_GDS) \
	  --base $(MASK_BASE_GDS) --top ags_shard --tile-cell ags_tile --tile-gds $(MASK_TILE_GDS) $(MASK_BASE_TILE_GDS) \
	  --platform $(PLATFORM_DIR) --jobs $(MASK_JOBS) --out $(MASK_LIST_DIR) 2>&1 | tee $(MASK_LIST_DIR)/mask_list.log

# A small top and its copies, each of which must pass, fail or stop as cases.csv says
mask-list-test:
	@set -o pipefail; rm -rf $(MASK_TEST); mkdir -p $(MASK_TEST); $(MASK_PYTHON) tests/cases/mask_list/run_cases.py \
	  --out $(MASK_TEST) --platform $(PLATFORM_DIR) 2>&1 | tee $(MASK_TEST).log
