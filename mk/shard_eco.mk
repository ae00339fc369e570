# Release 1.4: clear of LOST_COUNT by a metal-only ECO on the routed release 1.3 top
# The RTL and testbench changes are patches in eco/, applied to a copy under build/eco/src, so that
# rtl/, tb/ and the release 1.3 flow stay as they are and rebuild the same base layouts.
# Use: make eco-src, make eco-synth, make eco-layout RUN=main.

ECO_BUILD := $(BUILD)/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := eco/rtl.patch $(wildcard eco/tb.patch)
ECO_SOURCES = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(SHARD_SOURCES))
ECO_SYNTH_DIR := $(ECO_BUILD)/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/ags_shard.v

.PHONY: eco-src eco-synth

# Patched copy of the RTL and the testbench
# The copy is made again only when the content of rtl/, tb/ or a patch changes. A patch that does
# not apply cleanly stops the build.
ECO_SRC_INPUTS = $(sort $(wildcard rtl/*.sv) $(shell find tb -type f | sort)) $(ECO_PATCHES)

eco-src: $(ECO_BUILD)/sums/src.sum

$(ECO_BUILD)/sums/src.sum: flow-always
	@mkdir -p $(ECO_BUILD)/sums
	@{ echo $(ECO_SRC_INPUTS); cat $(ECO_SRC_INPUTS); } | md5sum > $@.new; \
	if cmp -s $@.new $@ && [ -d $(ECO_SRC)/rtl ]; then rm $@.new; exit 0; fi; \
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC) && cp -r rtl tb $(ECO_SRC)/ && \
	for p in $(ECO_PATCHES); do \
	  patch -d $(ECO_SRC) -p1 --forward --no-backup-if-mismatch -s < $$p || { echo "eco-src: $$p does not apply"; rm -f $@.new; exit 1; }; \
	done; \
	mv $@.new $@; echo "eco-src: $(ECO_PATCHES) applied to $(ECO_SRC)"

# Synthesis of the patched RTL, as the release 1.3 top was synthesized
# Sign-off proves the ECO's netlist equivalent to this one.
eco-synth: $(ECO_SYNTH_NETLIST)

$(ECO_SYNTH_NETLIST): SYNTH_UNIT_PATHS = 1
$(ECO_SYNTH_NETLIST): SLOW_LIBS += $(SRAM_LIB)
$(ECO_SYNTH_NETLIST): CELL_LEFS += $(SRAM_LEF)
$(ECO_SYNTH_NETLIST): $(ECO_BUILD)/sums/src.sum $(SHARD_SDC) tools/synth.tcl
	@$(call synthesize,ags_shard,$(ECO_SYNTH_DIR),$(ECO_SOURCES),,ags_tile,$(SHARD_SDC),rst_n axi_rst_n)
	@grep -E "^(cells|registers|area|worst slack)" $(ECO_SYNTH_DIR)/results.txt

# ECO on the routed top of run RUN
# The stage is redone when the content of the start database or of a script changes. Its output
# takes the place of the flow's filled stage, and the flow's final report and GDS steps run on it.
ECO_DIR := $(ECO_BUILD)/$(RUN)
ECO_WORK := $(CURDIR)/$(ECO_DIR)
ECO_RESULTS := $(ECO_WORK)/results/asap7/ags_shard/base
ECO_LOGS := $(ECO_WORK)/logs/asap7/ags_shard/base
ECO_INPUTS := flow/eco/lost_count_clear.tcl scripts/spare_report.py $(SHARD_RESULTS)/6_final.odb $(SHARD_FINAL).def
ECO_USED_SPARES := eco/used_spares.csv

# Nearest-unused spare query of the inventory, on the release 1.3 top
ECO_SPARE_QUERY = $(PYTHON) scripts/spare_report.py --level top --def $(SHARD_FINAL).def \
  $(foreach lef,$(CELL_LEFS) $(SRAM_LEF) $(TILE_LEF),--lef $(lef)) --out $(ECO_RESULTS)/query

eco_flow = $(subst WORK_HOME=$(SHARD_WORK),WORK_HOME=$(ECO_WORK),$(subst -o $(SHARD_RESULTS)/1_2_yosys.v -o $(SHARD_RESULTS)/1_2_yosys.sdc,,$(shard_flow)))

.PHONY: eco eco-layout eco-final eco-views eco-image-final eco-signoff eco-used-spares eco-used-spares-update \
  eco-new-paths eco-image-region

# The whole ECO from committed files: the tile and the release 1.3 top, the patched RTL's synthesis
# and the ECO's layout, final report, GDS and views
eco:
	$(MAKE) tile-views tile-final tile-def shard-views shard-final RUN=$(RUN) TILE_RUN=$(TILE_RUN)
	$(MAKE) eco-synth eco-layout eco-used-spares eco-final eco-views eco-image-final RUN=$(RUN) TILE_RUN=$(TILE_RUN)

$(ECO_DIR)/sums/eco.sum: flow-always
	@$(call stage_sum,$@,$(ECO_INPUTS),$(ECO_WORK)/results $(ECO_WORK)/logs $(ECO_DIR)/ags_shard.*)

eco-layout: $(ECO_RESULTS)/6_1_fill.odb

$(ECO_RESULTS)/6_1_fill.odb: $(ECO_DIR)/sums/eco.sum
	@mkdir -p $(ECO_RESULTS) $(ECO_LOGS)
	@$(call pnr_script,flow/eco/lost_count_clear.tcl,$(ECO_LOGS)/6_0_eco.log,$(call \
	  shard_layout_env,$(SHARD_RESULTS)/6_final.odb,,$(ECO_RESULTS)) ECO_SPARE_QUERY="$(ECO_SPARE_QUERY)" \
	  $(if $(ECO_HOLD_BUFFER),ECO_HOLD_BUFFER=$(ECO_HOLD_BUFFER)))
	@grep "^eco:" $(ECO_LOGS)/6_0_eco.log
	cp $(SHARD_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_1_fill.sdc

# The used-spare list that the stage wrote must equal the committed one
eco-used-spares: $(ECO_RESULTS)/6_1_fill.odb
	@diff -u $(ECO_USED_SPARES) $(ECO_RESULTS)/used_spares.csv && echo "eco-used-spares: $(ECO_USED_SPARES) matches the ECO of run $(RUN)" \
	  || { echo "eco-used-spares: $(ECO_USED_SPARES) differs from the ECO's list, make eco-used-spares-update"; exit 1; }

eco-used-spares-update: $(ECO_RESULTS)/6_1_fill.odb
	cp $(ECO_RESULTS)/used_spares.csv $(ECO_USED_SPARES)

# Final report and GDS of the ECO top, by the flow's own steps on the ECO's filled stage
$(ECO_LOGS)/6_report.log: $(ECO_RESULTS)/6_1_fill.odb
	$(eco_flow) do-6_report

$(ECO_RESULTS)/6_final.gds: $(ECO_LOGS)/6_report.log
	$(eco_flow) do-gds

# Final layout as DEF and netlist for sign-off, and its timing on the flow's extraction
ECO_FINAL := $(ECO_DIR)/ags_shard.final

$(ECO_FINAL).def: $(ECO_LOGS)/6_report.log flow/common/write_layout.tcl
	@$(call pnr_script,flow/common/write_layout.tcl,$(ECO_DIR)/write_final.log,$(call \
	  shard_layout_env,$(ECO_RESULTS)/6_final.odb,,$(ECO_FINAL)))

eco-final: $(ECO_FINAL).def $(ECO_RESULTS)/6_final.gds
	@$(call pnr_script,flow/common/report_timing.tcl,$(ECO_DIR)/final.log,$(call \
	  shard_layout_env,$(ECO_RESULTS)/6_final.odb,$(SHARD_SDC),$(ECO_DIR)/final) FLOW_STAGE=final SIGNOFF_MODE=func \
	  FLOW_SPEF=$(ECO_RESULTS)/6_final.spef) && cat $(ECO_DIR)/final/summary.txt

# Hand-off views of the ECO top, one corner a session
eco_view_env = $(call shard_layout_env,$(ECO_RESULTS)/6_final.odb,,$(abspath $(ECO_DIR))) \
  FLOW_DESIGN=ags_shard FLOW_RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules FLOW_VIEW=parasitics

$(ECO_DIR)/ags_shard_slow.spef $(ECO_DIR)/ags_shard.v &: $(ECO_LOGS)/6_report.log flow/common/write_views.tcl
	@mkdir -p $(ECO_DIR)/views
	@$(call pnr_script,flow/common/write_views.tcl,$(ECO_DIR)/views/slow.log,$(eco_view_env) \
	  FLOW_CORNER=slow FLOW_LIBS="$(SHARD_SLOW_LIBS)")

$(ECO_DIR)/ags_shard_fast.spef: $(ECO_LOGS)/6_report.log flow/common/write_views.tcl $(ECO_DIR)/ags_shard_slow.spef
	@$(call pnr_script,flow/common/write_views.tcl,$(ECO_DIR)/views/fast.log,$(eco_view_env) \
	  FLOW_CORNER=fast FLOW_LIBS="$(SHARD_FAST_LIBS)")

ECO_VIEWS := $(ECO_DIR)/ags_shard.v $(ECO_DIR)/ags_shard_slow.spef $(ECO_DIR)/ags_shard_fast.spef

eco-views: $(ECO_VIEWS) $(ECO_RESULTS)/6_final.gds
	@ls -l $(ECO_VIEWS) $(ECO_RESULTS)/6_final.gds

# Routed layout picture
eco-image-final: $(ECO_FINAL).png

$(ECO_FINAL).png: $(ECO_FINAL).def flow/ags_shard/save_image.tcl
	@$(call shard_layout_env,,,$@) FLOW_DEF=$< QT_QPA_PLATFORM=offscreen openroad -no_init -exit \
	  flow/ags_shard/save_image.tcl > $(ECO_DIR)/image_final.log 2>&1 || { tail -20 $(ECO_DIR)/image_final.log; exit 1; }
	@convert $@ -colors 64 $@
	@echo "picture: $@"

# Whole sign-off of the ECO top
# The tile's own whole sign-off must have passed on the same GDS and RTL (make tile-signoff).
eco-signoff: $(ECO_FINAL).def $(ECO_RESULTS)/6_final.gds
	signoff run signoff/ags_shard_eco.toml -D run=$(RUN) -D tile_run=$(TILE_RUN) $(signoff_flags) \
	  --out build/signoff/ags_shard_eco_full -j $(NUM_CORES)

# Slack of every path that the ECO made, setup at the slow corner and hold at the fast one
ECO_FLOP = $(firstword $(shell awk -F, '$$5 != "" && $$1 != "instance" && $$1 !~ /^\#/ {print $$1}' $(ECO_RESULTS)/used_spares.csv 2>/dev/null))

eco-new-paths: $(ECO_DIR)/new_paths_slow.csv $(ECO_DIR)/new_paths_fast.csv
	@column -s, -t $^

$(ECO_DIR)/new_paths_%.csv: $(ECO_LOGS)/6_report.log flow/eco/new_paths.tcl
	@$(call pnr_script,flow/eco/new_paths.tcl,$(ECO_DIR)/new_paths_$*.log,$(call \
	  shard_layout_env,$(ECO_RESULTS)/6_final.odb,$(SHARD_SDC),$@) FLOW_CORNER=$* \
	  FLOW_LIBS="$(if $(filter slow,$*),$(SHARD_SLOW_LIBS),$(SHARD_FAST_LIBS))" FLOW_SPEF=$(ECO_RESULTS)/6_final.spef \
	  ECO_FLOP='$(ECO_FLOP)')

# Picture of the ECO's region, with the used spares and the rerouted nets highlighted
eco-image-region: $(ECO_DIR)/eco_region.png

$(ECO_DIR)/eco_region.png: $(ECO_FINAL).def flow/eco/save_image.tcl
	@$(call shard_layout_env,,,$@) FLOW_DEF=$< ECO_USED_SPARES=$(ECO_RESULTS)/used_spares.csv \
	  ECO_NETS=$(ECO_RESULTS)/eco_nets.txt QT_QPA_PLATFORM=offscreen openroad -no_init -exit \
	  flow/eco/save_image.tcl > $(ECO_DIR)/image_region.log 2>&1 || { tail -20 $(ECO_DIR)/image_region.log; exit 1; }
	@convert $@ -colors 64 $@
	@echo "picture: $@"
