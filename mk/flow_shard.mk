# Shard implementation targets
# Each run has its own folder, build/flow_shard/RUN. Use: make shard-place RUN=name.
# The tile is taken as a hardened block: TILE_LEF, TILE_SLOW_LIB and TILE_FAST_LIB name its views.
# mk/flow.mk gives the kit files, the tool calls and the tile's run folder.

SHARD_SOURCES ?= $(sort $(wildcard rtl/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SHARD_DIR := build/flow_shard/$(RUN)
SHARD_WORK := $(CURDIR)/$(SHARD_DIR)
SHARD_RESULTS := $(SHARD_WORK)/results/asap7/ags_shard/base
SHARD_SYNTH_NETLIST := $(SHARD_DIR)/synth/ags_shard.v
SHARD_NETLIST ?= $(SHARD_SYNTH_NETLIST)
SHARD_SDC ?= constraints/ags_shard.func.sdc

# Hardened tile and SRAM views
# The tile's hand-off views come from its own run, TILE_RUN, which need not share the shard's name.
TILE_RUN ?= main
TILE_VIEW_DIR ?= build/flow/ags_tile/$(TILE_RUN)
TILE_LEF ?= $(TILE_VIEW_DIR)/ags_tile.lef
TILE_SLOW_LIB ?= $(TILE_VIEW_DIR)/ags_tile_slow.lib
TILE_FAST_LIB ?= $(TILE_VIEW_DIR)/ags_tile_fast.lib
TILE_TYPICAL_LIB ?= $(TILE_VIEW_DIR)/ags_tile_typical.lib
TILE_GDS ?= $(TILE_VIEW_DIR)/results/asap7/ags_tile/base/6_final.gds
SRAM_LEF := $(PLATFORM_DIR)/lef/fakeram_256x128.lef
SRAM_LIB := $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
SHARD_SLOW_LIBS = $(SLOW_LIBS) $(abspath $(TILE_SLOW_LIB)) $(SRAM_LIB)
SHARD_FAST_LIBS = $(FAST_LIBS) $(abspath $(TILE_FAST_LIB)) $(SRAM_LIB)
SHARD_TYPICAL_LIBS = $(TYPICAL_LIBS) $(abspath $(TILE_TYPICAL_LIB)) $(SRAM_LIB)
SHARD_LEFS = $(CELL_LEFS) $(SRAM_LEF) $(abspath $(TILE_LEF))

# Repair at the top may take SLVT cells
# Release 1.3 barred SLVT from the top's repair (6.5% SLVT in release 1.1, about 1.1% barred).
# At 800 ps the bar is lifted: repair only resizes cells on paths that fail, so SLVT goes only
# there, and the layout checks report the share. SHARD_SLVT_BAR=1 puts the bar back. On the first
# 800 ps layout the routed top had +13.4 ps of setup with the bar (0.4% SLVT) and +21.8 ps
# without it (6.0% SLVT and 1,878 more hold buffers).
SHARD_SLVT_BAR ?= 0
SHARD_DONT_USE := $(DONT_USE) $(if $(filter 1,$(SHARD_SLVT_BAR)),*_ASAP7_75t_SL)

shard_flow = $(MAKE) --no-print-directory -C $(SHARD_WORK) -f $(FLOW_HOME)/Makefile \
  SPEED_GRADE=$(FLOW_GRADE) \
  DESIGN_CONFIG=$(CURDIR)/flow/ags_shard/config.mk PROJECT_DIR=$(CURDIR) FLOW_HOME=$(FLOW_HOME) \
  WORK_HOME=$(SHARD_WORK) SHARD_NETLIST=$(abspath $(SHARD_NETLIST)) SHARD_SDC=$(abspath $(SHARD_SDC)) \
  TILE_LEF=$(abspath $(TILE_LEF)) TILE_SLOW_LIB=$(abspath $(TILE_SLOW_LIB)) \
  TILE_FAST_LIB=$(abspath $(TILE_FAST_LIB)) TILE_GDS=$(abspath $(TILE_GDS)) NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS="$(SHARD_DONT_USE)" FILL_CELLS="$(FILL)" $(ORFS_TOOLS) -o $(SHARD_RESULTS)/1_2_yosys.v -o $(SHARD_RESULTS)/1_2_yosys.sdc

# Layout scripts read the tile's and the SRAMs' views beside the cells
shard_layout_env = $(call layout_env,$(1),$(2),$(3)) FLOW_SLOW_LIBS="$(SHARD_SLOW_LIBS)" \
  FLOW_FAST_LIBS="$(SHARD_FAST_LIBS)" FLOW_TYPICAL_LIBS="$(SHARD_TYPICAL_LIBS)" FLOW_CELL_LEFS="$(SHARD_LEFS)"

.PHONY: shard-synth shard-floorplan shard-gp shard-place shard-place-repair shard-checks \
  shard-check-floorplan shard-check-floorplan-test shard-timing shard-timing-repair \
  shard-timing-func shard-route-estimate shard-image shard-ci

# Synthesis with the tile as a black box and the SRAM from its Liberty view
shard-synth: $(SHARD_SYNTH_NETLIST)

# Every cell carries its unit's name, so that the layout scripts can move a unit's whole logic.
$(SHARD_SYNTH_NETLIST): SYNTH_UNIT_PATHS = 1
$(SHARD_SYNTH_NETLIST): SLOW_LIBS += $(SRAM_LIB)
$(SHARD_SYNTH_NETLIST): CELL_LEFS += $(SRAM_LEF)
$(SHARD_SYNTH_NETLIST): $(SHARD_SOURCES) $(SHARD_SDC) tools/synth.tcl
	@$(call synthesize,ags_shard,$(SHARD_DIR)/synth,$(SHARD_SOURCES),,ags_tile,$(SHARD_SDC),rst_n axi_rst_n)
	@grep -E "^(cells|registers|area|worst slack)" $(SHARD_DIR)/synth/results.txt

# Content sums of stage inputs
# A sum file is written again only when the names or the content of its inputs change, and a new
# sum clears the results that it names. A stage is so redone for a change of content, never for
# a date alone.
# $(call stage_sum,SUM,INPUTS,RESULTS)
stage_sum = mkdir -p $(dir $(1)) && { echo $(2); cat $(2); } | md5sum > $(1).new && \
  if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1) && rm -rf $(3); fi

# Inputs of each part of the flow
# The clock tree, routing and final settings and hooks sit apart from those of the floorplan and
# placement, so that a change of them leaves placement as it is.
SHARD_TREE_INPUTS := flow/ags_shard/route.mk flow/ags_shard/pre_cts.tcl flow/ags_shard/post_cts.tcl \
  flow/common/built_tree_sdc.tcl flow/ags_shard/port_hold.tcl tools/repair_settings.tcl
SHARD_ROUTE_INPUTS := flow/ags_shard/pre_global_route.tcl flow/ags_shard/post_detail_route.tcl \
  flow/ags_shard/port_buffers.tcl tools/routed_repair_shard.tcl
SHARD_FINAL_INPUTS := flow/ags_shard/pre_final_report.tcl $(TILE_GDS)
SHARD_LATE_INPUTS := $(SHARD_TREE_INPUTS) $(SHARD_ROUTE_INPUTS) $(SHARD_FINAL_INPUTS)
SHARD_FLOW_INPUTS := $(SHARD_NETLIST) $(SHARD_SDC) $(TILE_LEF) $(TILE_SLOW_LIB) $(TILE_FAST_LIB) \
  $(filter-out flow/ags_shard/save_image.tcl flow/ags_shard/route_estimate.tcl flow/ags_shard/power_sources.py \
  $(SHARD_LATE_INPUTS),$(wildcard flow/ags_shard/*)) \
  flow/common/scan_swap.tcl flow/common/scan_stitch.tcl flow/common/spare_cells.tcl signoff/pins/ags_shard.pins.csv
SHARD_SUMS := $(SHARD_DIR)/sums

$(SHARD_SUMS)/place.sum: $(SHARD_NETLIST) flow-always
	@$(call stage_sum,$@,$(SHARD_FLOW_INPUTS),$(SHARD_RESULTS) $(SHARD_DIR)/*.def $(SHARD_DIR)/*.v)

$(SHARD_SUMS)/tree.sum: flow-always
	@$(call stage_sum,$@,$(SHARD_TREE_INPUTS),$(SHARD_RESULTS)/4_* $(SHARD_RESULTS)/5_* $(SHARD_RESULTS)/6_* $(SHARD_DIR)/ags_shard.final.*)

$(SHARD_SUMS)/route.sum: flow-always
	@$(call stage_sum,$@,$(SHARD_ROUTE_INPUTS),$(SHARD_RESULTS)/5_* $(SHARD_RESULTS)/6_* $(SHARD_DIR)/ags_shard.final.*)

$(SHARD_SUMS)/final.sum: flow-always
	@$(call stage_sum,$@,$(SHARD_FINAL_INPUTS),$(SHARD_RESULTS)/6_* $(SHARD_DIR)/ags_shard.final.*)

# Netlist and constraints for the stock flow
$(SHARD_RESULTS)/1_2_yosys.v: $(SHARD_SUMS)/place.sum
	rm -rf $(SHARD_RESULTS) $(SHARD_DIR)/*.def $(SHARD_DIR)/*.v
	mkdir -p $(SHARD_RESULTS)
	cp $(SHARD_NETLIST) $@

$(SHARD_RESULTS)/1_2_yosys.sdc: $(SHARD_RESULTS)/1_2_yosys.v
	cp -p $(SHARD_SDC) $@

SHARD_READY := $(SHARD_RESULTS)/1_2_yosys.v $(SHARD_RESULTS)/1_2_yosys.sdc

$(SHARD_RESULTS)/2_floorplan.odb $(SHARD_RESULTS)/3_3_place_gp.odb $(SHARD_RESULTS)/3_place.odb \
  $(SHARD_RESULTS)/3_6_place_repair_timing.odb: $(SHARD_READY) flow-always
	$(shard_flow) $@

shard-floorplan: $(SHARD_RESULTS)/2_floorplan.odb
shard-gp: $(SHARD_RESULTS)/3_3_place_gp.odb
shard-place: $(SHARD_RESULTS)/3_place.odb
shard-place-repair: $(SHARD_RESULTS)/3_6_place_repair_timing.odb

# Layout as DEF and netlist, and its picture
$(SHARD_DIR)/ags_shard.gp.def: $(SHARD_RESULTS)/3_3_place_gp.odb flow/common/write_layout.tcl
	@$(call pnr_script,flow/common/write_layout.tcl,$(SHARD_DIR)/write_gp.log,$(call shard_layout_env,$<,,$(basename $@)))

$(SHARD_DIR)/ags_shard.placed.def: $(SHARD_RESULTS)/3_place.odb flow/common/write_layout.tcl
	@$(call pnr_script,flow/common/write_layout.tcl,$(SHARD_DIR)/write_placed.log,$(call shard_layout_env,$<,,$(basename $@)))

shard-image: $(SHARD_DIR)/ags_shard.png

$(SHARD_DIR)/ags_shard.png: $(SHARD_DIR)/ags_shard.placed.def flow/ags_shard/save_image.tcl
	@$(call shard_layout_env,,,$@) FLOW_DEF=$< QT_QPA_PLATFORM=offscreen openroad -no_init -exit \
	  flow/ags_shard/save_image.tcl > $(SHARD_DIR)/image.log 2>&1 || { tail -20 $(SHARD_DIR)/image.log; exit 1; }
	@convert $@ -colors 64 $@
	@echo "picture: $@"

# Constraint, macro and supply checks after global placement
shard-checks: $(SHARD_RESULTS)/3_3_place_gp.odb
	@$(call pnr_script,flow/common/check_setup.tcl,$(SHARD_DIR)/checks.log,$(call shard_layout_env,$<,$(SHARD_SDC),$(SHARD_DIR)/checks) FLOW_STAGE=global)

# Floorplan targets of the placed top, and the check's own test on a bad layout
shard-check-floorplan: $(SHARD_DIR)/ags_shard.placed.def
	$(PYTHON) scripts/check_floorplan_shard.py --def $< --settings flow/ags_shard/config.mk \
	  --limits signoff/ags_shard.limits.toml \
	  --lef $(SRAM_LEF) --lef $(TILE_LEF) $(CELL_LEFS)

shard-check-floorplan-test:
	$(PYTHON) scripts/check_floorplan_shard.py --def tests/cases/shard_floorplan_bad.def \
	  --limits signoff/ags_shard.limits.toml \
	  --settings flow/ags_shard/config.mk --lef $(SRAM_LEF) --lef tests/cases/shard_floorplan_tile.lef \
	  --expect-fail tiles,channels,srams,pins,layers,scan $(CELL_LEFS)

# Timing at placement, setup at the slow corner and hold at the fast corner, before and after
# the repair that the stock flow offers at placement
shard-timing: $(SHARD_RESULTS)/3_place.odb
	@$(call pnr_script,flow/common/report_timing.tcl,$(SHARD_DIR)/timing.log,$(call shard_layout_env,$<,$(SHARD_SDC),$(SHARD_DIR)/timing))
	@cat $(SHARD_DIR)/timing/summary.txt

shard-timing-repair: $(SHARD_RESULTS)/3_6_place_repair_timing.odb
	@$(call pnr_script,flow/common/report_timing.tcl,$(SHARD_DIR)/timing_repair.log,$(call shard_layout_env,$<,$(SHARD_SDC),$(SHARD_DIR)/timing_repair))
	@cat $(SHARD_DIR)/timing_repair/summary.txt

# Timing of the functional mode, with scan shift and test mode off as at sign-off
shard-timing-func: $(SHARD_RESULTS)/3_6_place_repair_timing.odb
	@$(call pnr_script,flow/common/report_timing.tcl,$(SHARD_DIR)/timing_func.log,$(call shard_layout_env,$<,$(SHARD_SDC),$(SHARD_DIR)/timing_func) SIGNOFF_MODE=func)
	@cat $(SHARD_DIR)/timing_func/summary.txt

# Global routing estimate after placement, which fails on any overflow
shard-route-estimate: $(SHARD_RESULTS)/3_6_place_repair_timing.odb
	@$(call pnr_script,flow/ags_shard/route_estimate.tcl,$(SHARD_DIR)/route_estimate.log,$(call shard_layout_env,$<,,$(SHARD_DIR)/route_estimate))
	@grep "route estimate" $(SHARD_DIR)/route_estimate.log

shard-ci: shard-checks shard-check-floorplan shard-check-floorplan-test

# Clock tree, routing and final layout
# Each stage's figures go to SHARD_DIR/STAGE/summary.txt, as for the tile.
SHARD_LOGS := $(SHARD_WORK)/logs/asap7/ags_shard/base

$(SHARD_RESULTS)/4_cts.odb: $(SHARD_SUMS)/tree.sum
$(SHARD_RESULTS)/5_1_grt.odb $(SHARD_RESULTS)/5_route.odb: $(SHARD_SUMS)/tree.sum $(SHARD_SUMS)/route.sum
$(SHARD_RESULTS)/6_final.gds $(SHARD_LOGS)/6_report.log: $(SHARD_SUMS)/tree.sum $(SHARD_SUMS)/route.sum \
  $(SHARD_SUMS)/final.sum

$(SHARD_RESULTS)/4_cts.odb $(SHARD_RESULTS)/5_1_grt.odb $(SHARD_RESULTS)/5_route.odb \
  $(SHARD_RESULTS)/6_final.gds $(SHARD_LOGS)/6_report.log: $(SHARD_READY) flow-always
	$(shard_flow) $@

shard_report = $(call pnr_script,flow/common/report_timing.tcl,$(SHARD_DIR)/$(1).log,$(call \
  shard_layout_env,$(2),$(SHARD_SDC),$(SHARD_DIR)/$(1)) FLOW_STAGE=$(1) SIGNOFF_MODE=func $(3)) && \
  cat $(SHARD_DIR)/$(1)/summary.txt

.PHONY: shard-cts shard-grt shard-route shard-final shard-gds shard-image-final shard-signoff shard-signoff-1250

shard-cts: $(SHARD_RESULTS)/4_cts.odb
	@$(call shard_report,cts,$<)

shard-grt: $(SHARD_RESULTS)/5_1_grt.odb
	@$(call shard_report,grt,$<)

shard-route: $(SHARD_RESULTS)/5_route.odb

# Final layout as DEF and netlist for sign-off, and its timing on the flow's extraction
SHARD_FINAL := $(SHARD_DIR)/ags_shard.final

$(SHARD_FINAL).def: $(SHARD_LOGS)/6_report.log flow/common/write_layout.tcl
	@$(call pnr_script,flow/common/write_layout.tcl,$(SHARD_DIR)/write_final.log,$(call \
	  shard_layout_env,$(SHARD_RESULTS)/6_final.odb,,$(SHARD_FINAL)))

shard-final: $(SHARD_FINAL).def
	@$(call shard_report,final,$(SHARD_RESULTS)/6_final.odb,FLOW_SPEF=$(SHARD_RESULTS)/6_final.spef)

shard-gds: $(SHARD_RESULTS)/6_final.gds
	@echo "gds: $<"

# Routed layout picture
shard-image-final: $(SHARD_FINAL).png

$(SHARD_FINAL).png: $(SHARD_FINAL).def flow/ags_shard/save_image.tcl
	@$(call shard_layout_env,,,$@) FLOW_DEF=$< QT_QPA_PLATFORM=offscreen openroad -no_init -exit \
	  flow/ags_shard/save_image.tcl > $(SHARD_DIR)/image_final.log 2>&1 || { tail -20 $(SHARD_DIR)/image_final.log; exit 1; }
	@convert $@ -colors 64 $@
	@echo "picture: $@"

# Floorplan picture of the routed top: tiles, channels, SRAMs, the strip's units and the port groups
# The final DEF is read, not made a prerequisite, because its rule would run the flow's stages
# again. SHARD_PICTURE_DEF and TILE_LEF can name another build's files. shard-picture-doc copies
# the picture to doc/shard-floorplan.png, which is committed.
SHARD_PICTURE_DEF ?= $(SHARD_FINAL).def
SHARD_PICTURE := build/shard_picture/$(RUN)/shard-floorplan.png

.PHONY: shard-picture shard-picture-doc

shard-picture:
	@test -f $(SHARD_PICTURE_DEF) || { echo "shard-picture: no $(SHARD_PICTURE_DEF), make shard-final first"; exit 1; }
	@mkdir -p $(dir $(SHARD_PICTURE))
	$(PYTHON) scripts/shard_picture.py --def $(SHARD_PICTURE_DEF) --run $(RUN) --lef $(SRAM_LEF) \
	  --lef $(TILE_LEF) $(addprefix --lef ,$(CELL_LEFS)) -o $(SHARD_PICTURE)

shard-picture-doc: shard-picture
	cp $(SHARD_PICTURE) doc/shard-floorplan.png

# Hand-off views of the routed top
# The netlist and each corner's parasitics come from a session with that corner alone. The GDS
# holds the tiles' own layout.
shard_view_env = $(call shard_layout_env,$(SHARD_RESULTS)/6_final.odb,,$(abspath $(SHARD_DIR))) \
  FLOW_DESIGN=ags_shard FLOW_RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules FLOW_VIEW=parasitics

$(SHARD_DIR)/ags_shard_slow.spef $(SHARD_DIR)/ags_shard.v &: $(SHARD_LOGS)/6_report.log flow/common/write_views.tcl
	@mkdir -p $(SHARD_DIR)/views
	@$(call pnr_script,flow/common/write_views.tcl,$(SHARD_DIR)/views/slow.log,$(shard_view_env) \
	  FLOW_CORNER=slow FLOW_LIBS="$(SHARD_SLOW_LIBS)")

$(SHARD_DIR)/ags_shard_fast.spef: $(SHARD_LOGS)/6_report.log flow/common/write_views.tcl $(SHARD_DIR)/ags_shard_slow.spef
	@$(call pnr_script,flow/common/write_views.tcl,$(SHARD_DIR)/views/fast.log,$(shard_view_env) \
	  FLOW_CORNER=fast FLOW_LIBS="$(SHARD_FAST_LIBS)")

SHARD_VIEWS := $(SHARD_DIR)/ags_shard.v $(SHARD_DIR)/ags_shard_slow.spef $(SHARD_DIR)/ags_shard_fast.spef

.PHONY: shard-views
shard-views: $(SHARD_VIEWS) $(SHARD_RESULTS)/6_final.gds
	@ls -l $(SHARD_VIEWS) $(SHARD_RESULTS)/6_final.gds

# Whole sign-off of one run of the top, with the tile's run that it takes its views from
# The tile's own whole sign-off must have passed on the same GDS and RTL (make tile-signoff).
shard-signoff: $(SHARD_FINAL).def $(SHARD_RESULTS)/6_final.gds
	signoff run signoff/ags_shard.toml -D run=$(RUN) -D tile_run=$(TILE_RUN) $(signoff_flags) --out build/signoff/ags_shard_full \
	  -j $(NUM_CORES)

# The same layout at the 1.25 GHz grade, with the tile's sign-off at that grade
shard-signoff-1250: $(SHARD_FINAL).def $(SHARD_RESULTS)/6_final.gds
	signoff run signoff/ags_shard_1250.toml -D run=$(RUN) -D tile_run=$(TILE_RUN) $(signoff_flags) \
	  --out build/signoff/ags_shard_1250_full -j $(NUM_CORES)

# Static drop estimate of the routed top, fed only where the die's straps land, as at sign-off
# The top's cells take the timer's default activity, and each tile TILE_MW, so the figure serves
# to compare grids, not to sign off.
TILE_MW ?= 14.6
shard-ir-estimate: $(SHARD_RESULTS)/6_final.odb
	@mkdir -p $(SHARD_DIR)/ir_estimate
	@$(PYTHON) flow/ags_shard/power_sources.py $(SHARD_FINAL).def --pitch 50 --offset 12.5 --vsrc 0.7 \
	  > $(SHARD_DIR)/ir_estimate/VDD.vsrc
	@$(call pnr_script,flow/ags_shard/ir_estimate.tcl,$(SHARD_DIR)/ir_estimate.log,$(call \
	  shard_layout_env,$<,$(SHARD_SDC),$(SHARD_DIR)/ir_estimate) FLOW_VSRC=$(SHARD_DIR)/ir_estimate/VDD.vsrc \
	  FLOW_SPEF=$(SHARD_RESULTS)/6_final.spef FLOW_TILE_MW=$(TILE_MW) SIGNOFF_MODE=func)
	@grep -A9 "IR report" $(SHARD_DIR)/ir_estimate.log

# Cells by kind at each stage
# Counts the synthesized netlist and every saved stage of a run, from placement to the final
# layout, so that the record can say where the cells that repair and the clock tree add come from.
# It builds nothing: a missing stage stops it.
SHARD_KIND_STAGES := synth=1_synth placed=3_place tree=4_cts global_route=5_1_grt routed=5_route final=6_final

.PHONY: shard-cell-kinds
shard-cell-kinds:
	@rm -f $(SHARD_DIR)/cell_kinds.csv
	@for entry in $(SHARD_KIND_STAGES); do \
	  $(call pnr_script,scripts/cell_kinds.tcl,$(SHARD_DIR)/cell_kinds.log,env CELL_KINDS_STAGE=$${entry%%=*} \
	    CELL_KINDS_ODB=$(SHARD_RESULTS)/$${entry#*=}.odb CELL_KINDS_OUT=$(SHARD_DIR)/cell_kinds.csv) || exit 1; \
	  grep "^$${entry%%=*}:" $(SHARD_DIR)/cell_kinds.log | tail -1; \
	done
	@column -t -s, $(SHARD_DIR)/cell_kinds.csv

# Setup endpoints by unit and class at placement (after its repair) or on the routed top
# Use: make shard-path-classes RUN=name TILE_RUN=name CLASS_STAGE=place|final NEAR_PS=20
# CLASS_ODB=3_place takes the placement before its timing repair.
shard-path-classes:
	@$(call pnr_script,flow/common/path_classes.tcl,$(SHARD_DIR)/path_classes_$(CLASS_STAGE).log,$(call \
	  shard_layout_env,$(SHARD_RESULTS)/$(or $(CLASS_ODB),$(if $(filter final,$(CLASS_STAGE)),6_final,3_6_place_repair_timing)).odb,$(SHARD_SDC),$(SHARD_DIR)/path_classes/$(CLASS_STAGE)$(CLASS_ODB)_$(NEAR_PS).txt) \
	  FLOW_STAGE=$(CLASS_STAGE) FLOW_NEAR_PS=$(NEAR_PS) FLOW_SPEF=$(SHARD_RESULTS)/6_final.spef)
	@cat $(SHARD_DIR)/path_classes/$(CLASS_STAGE)$(CLASS_ODB)_$(NEAR_PS).txt
