# Implementation flow targets
# Each run has its own folder, build/flow/LEVEL/RUN. Use: make tile-place RUN=name LANES=8.

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
PYTHON ?= python3
RUN ?= main
LANES ?= 8
NUM_CORES ?= 8
SYNTH_EFFORT ?= medium

# Speed grade
# One layout of both levels, built at the 1.25 GHz grade and signed off at both grades. Synthesis
# and the flow always take FLOW_GRADE; the project's own checks judge GRADE (1125 or 1250), which
# the constraints read as SPEED_GRADE.
FLOW_GRADE := 1250
GRADE ?= $(FLOW_GRADE)
export SPEED_GRADE := $(GRADE)

include tools/tools.mk

# Kit files
ASAP7_LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
corner_libs = $(foreach vt,L R SL,$(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz)
SLOW_LIBS := $(call corner_libs,SS)
FAST_LIBS := $(call corner_libs,FF)
TYPICAL_LIBS := $(call corner_libs,TT)
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*
# Fillers only: decap cells carry M1 shapes, which a fill after detailed routing can put
# against routed wires.
FILL := $(foreach vt,L R SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
TIE_HIGH := TIEHIx1_ASAP7_75t_L H
TIE_LOW := TIELOx1_ASAP7_75t_L L

# Environment of the project's own layout scripts
# $(call layout_env,ODB,SDC,OUT)
layout_env = env FLOW_ODB=$(1) FLOW_SDC=$(2) FLOW_OUT=$(3) FLOW_SLOW_LIBS="$(SLOW_LIBS)" \
  FLOW_FAST_LIBS="$(FAST_LIBS)" FLOW_TYPICAL_LIBS="$(TYPICAL_LIBS)" FLOW_TECH_LEF=$(TECH_LEF) \
  FLOW_CELL_LEFS="$(CELL_LEFS)" FLOW_SET_RC=$(PLATFORM_DIR)/setRC.tcl

# Tile
# RTL files as the tile's design description lists them, else every file but the top's
ifeq ($(origin TILE_SOURCES),undefined)
TILE_SOURCES := $(or $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/ags_tile.json"))["files"]))' 2>/dev/null),\
  $(sort $(wildcard rtl/*_pkg.sv)) $(filter-out %_pkg.sv rtl/ags_shard.sv,$(sort $(wildcard rtl/*.sv))))
endif
TILE_DIR := build/flow/ags_tile/$(RUN)
TILE_WORK := $(CURDIR)/$(TILE_DIR)
TILE_RESULTS := $(TILE_WORK)/results/asap7/ags_tile/base
TILE_NETLIST := $(TILE_DIR)/synth/ags_tile.v
TILE_SDC := constraints/ags_tile.func.sdc

tile_flow = $(MAKE) --no-print-directory -C $(TILE_WORK) -f $(FLOW_HOME)/Makefile \
  SPEED_GRADE=$(FLOW_GRADE) \
  DESIGN_CONFIG=$(CURDIR)/flow/ags_tile/config.mk PROJECT_DIR=$(CURDIR) FLOW_HOME=$(FLOW_HOME) \
  WORK_HOME=$(TILE_WORK) TILE_NETLIST=$(TILE_WORK)/synth/ags_tile.v \
  FLOORPLAN_MK=$(TILE_WORK)/floorplan.mk NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE)" FILL_CELLS="$(FILL)" \
  $(ORFS_TOOLS) -o $(TILE_RESULTS)/1_2_yosys.v -o $(TILE_RESULTS)/1_2_yosys.sdc

.PHONY: tile-synth tile-floorplan tile-gp tile-place tile-def tile-checks tile-check-floorplan tile-timing \
  tile-image tile-equivalence tile-early tile-ci tile-cts tile-grt tile-route tile-final tile-gds \
  tile-image-final tile-views tile-signoff tile-signoff-1250 tile-chain-ports tile-cell-kinds

tile-synth: $(TILE_NETLIST)

$(TILE_NETLIST): $(TILE_SOURCES) $(TILE_SDC) tools/synth.tcl
	@$(call synthesize,ags_tile,$(TILE_DIR)/synth,$(TILE_SOURCES),LANES=$(LANES),,$(TILE_SDC),rst_n)
	@grep -E "^(cells|registers|area|worst slack)" $(TILE_DIR)/synth/results.txt

# The outline is frozen, so the netlist sets the utilization, not the die. Release 1.5 grows it
# south by ten steps of the 0.192 um grid of tile origins, 1.92 um, and its core by 7 rows.
TILE_DIE ?= 72.144 114.240

$(TILE_DIR)/floorplan.mk: $(TILE_NETLIST) flow/ags_tile/core_size.py
	$(PYTHON) flow/ags_tile/core_size.py $(if $(TILE_DIE),--die $(TILE_DIE)) $(TILE_NETLIST) $@ $(CELL_LEFS)

# Netlist and constraints for the stock flow
# The flow is told not to rebuild these two (-o), so it cannot see them change. A change of
# them, of the floorplan size or of a layout script clears the results of every stage instead.
TILE_FLOW_INPUTS := $(TILE_NETLIST) $(TILE_SDC) $(TILE_DIR)/floorplan.mk \
  $(filter-out %.py,$(wildcard flow/ags_tile/*)) flow/ags_tile/core_size.py \
  flow/common/scan_swap.tcl flow/common/scan_stitch.tcl flow/common/spare_cells.tcl flow/common/built_tree_sdc.tcl tools/routed_repair.tcl tools/repair_settings_tile.tcl

$(TILE_RESULTS)/1_2_yosys.v: $(TILE_FLOW_INPUTS)
	rm -rf $(TILE_RESULTS) $(TILE_DIR)/*.def $(TILE_DIR)/*.v
	mkdir -p $(TILE_RESULTS)
	cp $(TILE_NETLIST) $@

$(TILE_RESULTS)/1_2_yosys.sdc: $(TILE_RESULTS)/1_2_yosys.v
	cp $(TILE_SDC) $@

TILE_READY := $(TILE_DIR)/floorplan.mk $(TILE_RESULTS)/1_2_yosys.v $(TILE_RESULTS)/1_2_yosys.sdc

# Stages of the stock flow, which decides itself what is out of date
$(TILE_RESULTS)/2_floorplan.odb $(TILE_RESULTS)/3_3_place_gp.odb $(TILE_RESULTS)/3_place.odb \
$(TILE_RESULTS)/4_cts.odb $(TILE_RESULTS)/5_1_grt.odb $(TILE_RESULTS)/5_route.odb $(TILE_RESULTS)/6_final.sdc \
$(TILE_RESULTS)/6_final.gds: \
  $(TILE_READY) flow-always
	$(tile_flow) $@

TILE_LOGS := $(TILE_WORK)/logs/asap7/ags_tile/base

$(TILE_LOGS)/6_report.log: $(TILE_READY) flow-always
	$(tile_flow) $@

tile-floorplan: $(TILE_RESULTS)/2_floorplan.odb
tile-gp: $(TILE_RESULTS)/3_3_place_gp.odb
tile-place: $(TILE_RESULTS)/3_place.odb

.PHONY: flow-always
flow-always:

# Placed layout as DEF, netlist and picture
$(TILE_DIR)/ags_tile.gp.def: $(TILE_RESULTS)/3_3_place_gp.odb flow/common/write_layout.tcl
	@$(call pnr_script,flow/common/write_layout.tcl,$(TILE_DIR)/write_gp.log,$(call layout_env,$<,,$(basename $@)))

$(TILE_DIR)/ags_tile.placed.def: $(TILE_RESULTS)/3_place.odb flow/common/write_layout.tcl
	@$(call pnr_script,flow/common/write_layout.tcl,$(TILE_DIR)/write_placed.log,$(call layout_env,$<,,$(basename $@)))

tile-def: $(TILE_DIR)/ags_tile.gp.def $(TILE_DIR)/ags_tile.placed.def

tile-image: $(TILE_DIR)/ags_tile.png

$(TILE_DIR)/ags_tile.png: $(TILE_DIR)/ags_tile.placed.def flow/common/save_image.tcl
	@$(call layout_env,,,$@) FLOW_DEF=$< QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/common/save_image.tcl \
	  > $(TILE_DIR)/image.log 2>&1 || { tail -20 $(TILE_DIR)/image.log; exit 1; }
	@convert $@ -colors 64 $@
	@echo "picture: $@"

# Constraint, macro and supply checks after global placement
tile-checks: $(TILE_RESULTS)/3_3_place_gp.odb
	@$(call pnr_script,flow/common/check_setup.tcl,$(TILE_DIR)/checks.log,$(call layout_env,$(TILE_RESULTS)/3_3_place_gp.odb,$(TILE_SDC),$(TILE_DIR)/checks) FLOW_STAGE=global)

tile-check-floorplan: $(TILE_DIR)/ags_tile.gp.def
	$(PYTHON) scripts/check_floorplan.py --def $< --settings flow/ags_tile/config.mk \
	  --settings $(TILE_DIR)/floorplan.mk $(CELL_LEFS)

# Timing at placement, slow and fast corners
tile-timing: $(TILE_RESULTS)/3_place.odb
	@$(call pnr_script,flow/common/report_timing.tcl,$(TILE_DIR)/timing.log,$(call layout_env,$(TILE_RESULTS)/3_place.odb,$(TILE_SDC),$(TILE_DIR)/timing))
	@sed -n 's/.*Final overflow: *\([0-9.]*\).*/placement overflow   \1/p' \
	  $(TILE_WORK)/logs/asap7/ags_tile/base/3_3_place_gp.log >> $(TILE_DIR)/timing/summary.txt
	@cat $(TILE_DIR)/timing/summary.txt

# Equivalence of the netlist after global placement with the RTL
tile-equivalence: $(TILE_DIR)/ags_tile.gp.def
	@$(call equivalence,ags_tile,$(TILE_DIR)/equivalence,$(TILE_SOURCES),LANES=$(LANES),$(TILE_DIR)/ags_tile.gp.v,$(TILE_DIR)/synth/stages,$(EQUIV_JOB))

tile-early: $(TILE_DIR)/ags_tile.gp.def
	signoff run signoff/ags_tile.toml --early $<

tile-ci: tile-checks tile-check-floorplan tile-equivalence tile-early


# Clock tree, routing and final report
# Each stage's figures go to TILE_DIR/STAGE/summary.txt: setup at SS, hold at FF, clock insertion
# and spread at each corner, clock-pin slew at TT, threshold shares and hold buffers.
tile_report = $(call pnr_script,flow/common/report_timing.tcl,$(TILE_DIR)/$(1).log,$(call \
  layout_env,$(2),$(TILE_SDC),$(TILE_DIR)/$(1)) FLOW_STAGE=$(1) $(3)) && cat $(TILE_DIR)/$(1)/summary.txt

tile-cts: $(TILE_RESULTS)/4_cts.odb
	@$(call tile_report,cts,$<)

tile-grt: $(TILE_RESULTS)/5_1_grt.odb
	@$(call tile_report,grt,$<)

tile-route: $(TILE_RESULTS)/5_route.odb

# Final layout as DEF and netlist for sign-off, and its timing on the flow's extraction
TILE_FINAL := $(TILE_DIR)/ags_tile.final

$(TILE_FINAL).def: $(TILE_LOGS)/6_report.log flow/common/write_layout.tcl
	@$(call pnr_script,flow/common/write_layout.tcl,$(TILE_DIR)/write_final.log,$(call \
	  layout_env,$(TILE_RESULTS)/6_final.odb,,$(TILE_FINAL)))

tile-final: $(TILE_FINAL).def
	@$(call tile_report,final,$(TILE_RESULTS)/6_final.odb,FLOW_SPEF=$(TILE_RESULTS)/6_final.spef)

# Chain-port slacks and the hold cells behind the chain inputs, on the routed tile
tile-chain-ports: $(TILE_LOGS)/6_report.log
	@$(call pnr_script,scripts/chain_ports.tcl,$(TILE_DIR)/chain_ports.log,$(call \
	  layout_env,$(TILE_RESULTS)/6_final.odb,$(TILE_SDC),$(TILE_DIR)/chain_ports) FLOW_SPEF=$(TILE_RESULTS)/6_final.spef)
	@cat $(TILE_DIR)/chain_ports/chain_ports.txt

# Cells by kind at each stage, as for the top
# It builds nothing: a missing stage stops it.
TILE_KIND_STAGES := synth=1_synth placed=3_place tree=4_cts global_route=5_1_grt routed=5_route final=6_final

tile-cell-kinds:
	@rm -f $(TILE_DIR)/cell_kinds.csv
	@for entry in $(TILE_KIND_STAGES); do \
	  $(call pnr_script,scripts/cell_kinds.tcl,$(TILE_DIR)/cell_kinds.log,env CELL_KINDS_STAGE=$${entry%%=*} \
	    CELL_KINDS_ODB=$(TILE_RESULTS)/$${entry#*=}.odb CELL_KINDS_OUT=$(TILE_DIR)/cell_kinds.csv) || exit 1; \
	  grep "^$${entry%%=*}:" $(TILE_DIR)/cell_kinds.log | tail -1; \
	done
	@column -t -s, $(TILE_DIR)/cell_kinds.csv

tile-gds: $(TILE_RESULTS)/6_final.gds
	@echo "gds: $<"

# Routed layout picture
tile-image-final: $(TILE_FINAL).png

$(TILE_FINAL).png: $(TILE_FINAL).def flow/common/save_image.tcl
	@$(call layout_env,,,$@) FLOW_DEF=$< QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/common/save_image.tcl \
	  > $(TILE_DIR)/image_final.log 2>&1 || { tail -20 $(TILE_DIR)/image_final.log; exit 1; }
	@convert $@ -colors 64 $@
	@echo "picture: $@"

# Hand-off views of the routed tile
# The abstract and the netlist come from one session. Each timing view and its SPEF come from a
# session with that corner alone, and from the constraints without set_driving_cell, which the
# model would count into every arc from the clock port.
TILE_VIEW_SDC := $(TILE_DIR)/views/ags_tile.views.sdc
TILE_VIEWS := $(TILE_DIR)/ags_tile.lef $(TILE_DIR)/ags_tile.v $(TILE_DIR)/ags_tile_slow.lib \
  $(TILE_DIR)/ags_tile_typical.lib $(TILE_DIR)/ags_tile_fast.lib $(TILE_DIR)/ags_tile.sdc
tile_view_env = $(call layout_env,$(TILE_RESULTS)/6_final.odb,$(TILE_VIEW_SDC),$(abspath $(TILE_DIR))) \
  FLOW_DESIGN=ags_tile FLOW_RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules

$(TILE_VIEW_SDC): $(TILE_SDC)
	mkdir -p $(@D)
	sed '/^set_driving_cell/d' $< > $@

$(TILE_DIR)/ags_tile.lef $(TILE_DIR)/ags_tile.v &: $(TILE_LOGS)/6_report.log flow/common/write_views.tcl
	@mkdir -p $(TILE_DIR)/views
	@$(call pnr_script,flow/common/write_views.tcl,$(TILE_DIR)/views/abstract.log,$(tile_view_env) FLOW_VIEW=abstract)

$(TILE_DIR)/ags_tile_slow.lib: $(TILE_LOGS)/6_report.log $(TILE_VIEW_SDC) flow/common/write_views.tcl
	@$(call pnr_script,flow/common/write_views.tcl,$(TILE_DIR)/views/slow.log,$(tile_view_env) \
	  FLOW_VIEW=timing FLOW_CORNER=slow FLOW_LIBS="$(SLOW_LIBS)")

$(TILE_DIR)/ags_tile_fast.lib: $(TILE_LOGS)/6_report.log $(TILE_VIEW_SDC) flow/common/write_views.tcl
	@$(call pnr_script,flow/common/write_views.tcl,$(TILE_DIR)/views/fast.log,$(tile_view_env) \
	  FLOW_VIEW=timing FLOW_CORNER=fast FLOW_LIBS="$(FAST_LIBS)")

$(TILE_DIR)/ags_tile_typical.lib: $(TILE_LOGS)/6_report.log $(TILE_VIEW_SDC) flow/common/write_views.tcl
	@$(call pnr_script,flow/common/write_views.tcl,$(TILE_DIR)/views/typical.log,$(tile_view_env) \
	  FLOW_VIEW=timing FLOW_CORNER=typical FLOW_LIBS="$(TYPICAL_LIBS)")

# Constraints as the flow wrote them at the end, every budget against the routed tree
$(TILE_DIR)/ags_tile.sdc: $(TILE_RESULTS)/6_final.sdc
	cp $< $@

tile-views: $(TILE_VIEWS) $(TILE_RESULTS)/6_final.gds
	@ls -l $(TILE_VIEWS) $(TILE_DIR)/ags_tile_slow.spef $(TILE_DIR)/ags_tile_fast.spef $(TILE_RESULTS)/6_final.gds

# Whole sign-off of one run, one at a time on this machine
# The run judges its main figures against runs/signoff.csv. SIGNOFF_RECORD=1 writes them there
# instead, after a change that moves them; SIGNOFF_RELEASE=1 adds the release bars.
signoff_flags = $(if $(filter 1,$(SIGNOFF_RECORD)),--record) $(if $(filter 1,$(SIGNOFF_RELEASE)),--release)

tile-signoff: $(TILE_FINAL).def $(TILE_RESULTS)/6_final.gds
	signoff run signoff/ags_tile.toml -D run=$(RUN) $(signoff_flags) --out build/signoff/ags_tile_full -j $(NUM_CORES)

# The same layout at the 1.25 GHz grade
tile-signoff-1250: $(TILE_FINAL).def $(TILE_RESULTS)/6_final.gds
	signoff run signoff/ags_tile_1250.toml -D run=$(RUN) $(signoff_flags) --out build/signoff/ags_tile_1250_full -j $(NUM_CORES)

# Setup endpoints by unit and class at placement or on the routed tile
# Use: make tile-path-classes RUN=name CLASS_STAGE=place|final NEAR_PS=20
CLASS_STAGE ?= place
NEAR_PS ?= 0
tile-path-classes:
	@$(call pnr_script,flow/common/path_classes.tcl,$(TILE_DIR)/path_classes_$(CLASS_STAGE).log,$(call \
	  layout_env,$(TILE_RESULTS)/$(if $(filter final,$(CLASS_STAGE)),6_final,3_place).odb,$(TILE_SDC),$(TILE_DIR)/path_classes/$(CLASS_STAGE)_$(NEAR_PS).txt) \
	  FLOW_STAGE=$(CLASS_STAGE) FLOW_NEAR_PS=$(NEAR_PS) FLOW_SPEF=$(TILE_RESULTS)/6_final.spef)
	@cat $(TILE_DIR)/path_classes/$(CLASS_STAGE)_$(NEAR_PS).txt
