# Spare cell inventory of the tile and the top
# Use: make -k spare-report TILE_RUN=main SHARD_RUN=main, make spare-report-placed TILE_RUN=ci on the
# placed tile that CI builds, and make spare-report-test.
# SPARE_USED names the list of spares that an ECO has used; SPARE_OPTIONS passes more options, such as
# --report-distance or --nearest.

TILE_RUN ?= main
SHARD_RUN ?= close
SPARES_BUILD ?= $(BUILD)/spares
SPARE_TILE_DEF ?= build/flow/ags_tile/$(TILE_RUN)/ags_tile.final.def
SPARE_SHARD_DEF ?= build/flow_shard/$(SHARD_RUN)/ags_shard.final.def
SPARE_USED ?=
SPARE_OPTIONS ?=

# Placed tile of the run: after detailed placement where it has one, else after global placement
SPARE_TILE_STAGE ?= $(if $(wildcard build/flow/ags_tile/$(TILE_RUN)/ags_tile.placed.def),placed,gp)

# $(call spare_report,LEVEL,DEF,LEFS,FOLDER,OPTIONS)
spare_report = set -o pipefail; mkdir -p $(4); $(PYTHON) scripts/spare_report.py --level $(1) --def $(2) \
  $(foreach lef,$(3),--lef $(lef)) --out $(4) $(if $(SPARE_USED),--used $(SPARE_USED)) $(SPARE_OPTIONS) $(5) \
  2>&1 | tee $(4)/$(1)_spares.log

.PHONY: spare-report spare-report-tile spare-report-top spare-report-placed spare-report-test spare-images

spare-report: spare-report-tile spare-report-top

spare-report-tile:
	@$(call spare_report,tile,$(SPARE_TILE_DEF),$(CELL_LEFS),$(SPARES_BUILD)/$(TILE_RUN))

spare-report-top:
	@$(call spare_report,top,$(SPARE_SHARD_DEF),$(CELL_LEFS) $(SRAM_LEF) $(TILE_LEF),$(SPARES_BUILD)/$(SHARD_RUN))

# The placed tile, whose spares are stitched into the chain and fixed before detailed placement
spare-report-placed:
	@$(call spare_report,tile,build/flow/ags_tile/$(TILE_RUN)/ags_tile.$(SPARE_TILE_STAGE).def,$(CELL_LEFS),\
	  $(SPARES_BUILD)/$(TILE_RUN)_$(SPARE_TILE_STAGE))

# A small layout with three clusters and its bad copies, each of which must fail for its own reason
spare-report-test:
	@set -o pipefail; mkdir -p $(SPARES_BUILD)/test; $(PYTHON) tests/cases/spares/run_cases.py \
	  $(foreach lef,$(CELL_LEFS),--lef $(lef)) --out $(SPARES_BUILD)/test 2>&1 | tee $(SPARES_BUILD)/test.log

# Pictures of both levels with the spare cells highlighted, from the final DEFs
# $(call spare_image,DEF,LEFS,PICTURE,WIDTH)
spare_image = mkdir -p $(dir $(3)) && env FLOW_TECH_LEF=$(TECH_LEF) FLOW_CELL_LEFS="$(2)" FLOW_DEF=$(1) \
  FLOW_OUT=$(3) FLOW_WIDTH=$(4) QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/common/spare_image.tcl \
  > $(3).log 2>&1 || { tail -20 $(3).log; exit 1; }; convert $(3) -colors 64 $(3); echo "picture: $(3)"

spare-images:
	@$(call spare_image,$(SPARE_TILE_DEF),$(CELL_LEFS),$(SPARES_BUILD)/$(TILE_RUN)/tile_spares.png,700)
	@$(call spare_image,$(SPARE_SHARD_DEF),$(CELL_LEFS) $(SRAM_LEF) $(TILE_LEF),$(SPARES_BUILD)/$(SHARD_RUN)/top_spares.png,1600)
