# Hand-off views
# Use: make handoff RUN=name TILE_RUN=name SHARD_RUN=name. Every view of both levels goes to
# build/handoff/RUN, copied or written from the routed databases of the tile's run TILE_RUN and the
# top's run SHARD_RUN. Each level's abstract must keep the outline and pins of its table in
# signoff/pins. Nothing in the run folders is built again, so a missing file stops the target: build
# the runs first (make signoff, or the levels' -views and -final targets).

SHARD_RUN ?= main
SHARD_VIEW_DIR ?= build/flow_shard/$(SHARD_RUN)
HANDOFF_DIR = build/handoff/$(RUN)
HANDOFF_WORK = $(HANDOFF_DIR)/work
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift
HANDOFF_LEVELS := ags_tile ags_shard

# Speed grades
# One layout serves both grades. A mode whose constraints read the grade table gets one hand-off
# SDC at each grade (LEVEL.MODE.GRADE.sdc), any other mode one SDC (LEVEL.MODE.sdc). The timing
# models do not change with the period or the budgets, so they are written once, at the grade that
# the layout is built for.
HANDOFF_GRADES := 1125 1250
HANDOFF_VIEW_GRADE := $(FLOW_GRADE)
HANDOFF_GRADE_TABLE := constraints/grades.tcl
HANDOFF_GRADED := $(basename $(notdir $(shell grep -lE '^\s*source\s.*grades\.tcl' \
  $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),constraints/$(level).$(mode).sdc)))))
handoff_grades = $(if $(filter $(1).$(2),$(HANDOFF_GRADED)),$(HANDOFF_GRADES),none)
handoff_tag = $(1).$(2)$(if $(filter-out none,$(3)),.$(3))
handoff_label = $(1) $(2)$(if $(filter-out none,$(3)), at $(3))

# Environment of a session that reads the project's constraints at a grade, or at none
# $(call handoff_grade_env,GRADE)
handoff_grade_env = env $(if $(filter-out none,$(1)),SPEED_GRADE=$(1),-u SPEED_GRADE) PROJECT_DIR=$(CURDIR)

# Run folders and databases of each level
HANDOFF_RUN_ags_tile = $(TILE_VIEW_DIR)
HANDOFF_RUN_ags_shard = $(SHARD_VIEW_DIR)
HANDOFF_ODB_ags_tile = $(TILE_VIEW_DIR)/results/asap7/ags_tile/base/6_final.odb
HANDOFF_ODB_ags_shard = $(SHARD_VIEW_DIR)/results/asap7/ags_shard/base/6_final.odb
HANDOFF_LIBS_ags_tile_slow = $(SLOW_LIBS)
HANDOFF_LIBS_ags_tile_typical = $(TYPICAL_LIBS)
HANDOFF_LIBS_ags_tile_fast = $(FAST_LIBS)
HANDOFF_LIBS_ags_shard_slow = $(SHARD_SLOW_LIBS)
HANDOFF_LIBS_ags_shard_typical = $(SHARD_TYPICAL_LIBS)
HANDOFF_LIBS_ags_shard_fast = $(SHARD_FAST_LIBS)

# Views that the runs already hold
HANDOFF_TILE_MODELS := $(foreach corner,$(HANDOFF_CORNERS),ags_tile_$(corner).lib)
HANDOFF_TILE_VIEWS := ags_tile.lef ags_tile.v $(HANDOFF_TILE_MODELS) $(foreach corner,$(HANDOFF_CORNERS),ags_tile_$(corner).spef)
HANDOFF_SHARD_VIEWS := ags_shard.v ags_shard_slow.spef ags_shard_fast.spef
HANDOFF_SOURCES_ags_tile = $(addprefix $(TILE_VIEW_DIR)/,$(HANDOFF_TILE_VIEWS)) $(HANDOFF_ODB_ags_tile) \
  $(TILE_VIEW_DIR)/results/asap7/ags_tile/base/6_final.gds
HANDOFF_SOURCES_ags_shard = $(addprefix $(SHARD_VIEW_DIR)/,$(HANDOFF_SHARD_VIEWS)) $(HANDOFF_ODB_ags_shard) \
  $(SHARD_VIEW_DIR)/results/asap7/ags_shard/base/6_final.gds

# Sums of each level's sources
# The top's views also read the tile's, so they follow both sums.
HANDOFF_SUMS_ags_tile = $(HANDOFF_WORK)/ags_tile.sources.md5
HANDOFF_SUMS_ags_shard = $(HANDOFF_WORK)/ags_tile.sources.md5 $(HANDOFF_WORK)/ags_shard.sources.md5

# Every file handed off
HANDOFF_SDC_NAMES := $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach \
  grade,$(call handoff_grades,$(level),$(mode)),$(call handoff_tag,$(level),$(mode),$(grade)).sdc)))
HANDOFF_NAMES := $(HANDOFF_TILE_VIEWS) ags_tile.gds $(HANDOFF_SHARD_VIEWS) ags_shard.gds ags_shard.lef \
  ags_shard_typical.spef $(foreach corner,$(HANDOFF_CORNERS),ags_shard_$(corner).lib) $(HANDOFF_SDC_NAMES)
HANDOFF_FILES = $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_NAMES))

# Commit of the working tree, marked dirty where the tree differs from it
handoff_commit = $$(git rev-parse HEAD)$$(test -z "$$(git status --porcelain)" || echo -dirty)

# Record the grade, run folder and commit that made each file, for the manifest
# $(call handoff_made,FILES,RUN,GRADE): GRADE is empty for a view that holds none
handoff_made = mkdir -p $(HANDOFF_WORK)/made && for file in $(1); do \
  echo "$(3),$(2),$(handoff_commit)" > $(HANDOFF_WORK)/made/$$(basename $$file); done

.PHONY: handoff handoff-test handoff-pins-test

handoff: $(HANDOFF_DIR)/manifest.csv
	@column -s, -t $<

# Check the sources and sum them
# A sum is written again only when the content of a source changes, so the views are made again
# for a new database, never for a date alone.
$(HANDOFF_WORK)/%.sources.md5: flow-always
	@mkdir -p $(@D)
	@missing=0; for file in $(HANDOFF_SOURCES_$*); do \
	  test -s $$file || { echo "handoff: $$file is missing"; missing=1; }; done; exit $$missing
	@md5sum $(HANDOFF_SOURCES_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "handoff: read the sources of $*"; fi

# Constraints of the timing models
# They lose set_driving_cell, which the model would count into every arc from the clock port.
$(HANDOFF_WORK)/%.views.sdc: constraints/%.func.sdc
	@mkdir -p $(@D)
	@sed '/^set_driving_cell/d' $< > $@

# Write the tile's views again from its database
# The tile's run wrote its views at the grade that its make call was given, and perhaps from an
# older database or older constraints. Each view written here must equal the run's byte for byte,
# so that the manifest can name the grade of the models and no stale view is handed off. The run's
# copies are handed off, since the top was built with them.
HANDOFF_TILE_CHECK = $(HANDOFF_WORK)/tile_views

$(HANDOFF_TILE_CHECK)/ags_tile.lef.same: $(HANDOFF_SUMS_ags_tile) flow/common/write_views.tcl
	@mkdir -p $(@D)
	@$(call pnr_script,flow/common/write_views.tcl,$(@D)/abstract.log,$(call layout_env,$(HANDOFF_ODB_ags_tile),,$(abspath \
	  $(@D))) FLOW_DESIGN=ags_tile FLOW_VIEW=abstract)
	@for view in ags_tile.lef ags_tile.v; do cmp -s $(@D)/$$view $(TILE_VIEW_DIR)/$$view || \
	  { echo "handoff: $(TILE_VIEW_DIR)/$$view differs from the view that its database gives ($(@D)/$$view)"; exit 1; }; done
	@echo "handoff: $(TILE_VIEW_DIR)/ags_tile.lef and ags_tile.v equal the views of its database" | tee $@

$(HANDOFF_TILE_CHECK)/ags_tile_%.same: $(HANDOFF_SUMS_ags_tile) $(HANDOFF_WORK)/ags_tile.views.sdc $(HANDOFF_GRADE_TABLE) \
  flow/common/write_views.tcl
	@mkdir -p $(@D)
	@$(call pnr_script,flow/common/write_views.tcl,$(@D)/$*.log,$(call handoff_grade_env,$(HANDOFF_VIEW_GRADE)) \
	  $(call layout_env,$(HANDOFF_ODB_ags_tile),$(HANDOFF_WORK)/ags_tile.views.sdc,$(abspath $(@D))) FLOW_DESIGN=ags_tile \
	  FLOW_RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules FLOW_VIEW=timing FLOW_CORNER=$* FLOW_LIBS="$(HANDOFF_LIBS_ags_tile_$*)")
	@for view in ags_tile_$*.lib ags_tile_$*.spef; do cmp -s $(@D)/$$view $(TILE_VIEW_DIR)/$$view || \
	  { echo "handoff: $(TILE_VIEW_DIR)/$$view differs from the view that its database gives at grade" \
	  "$(HANDOFF_VIEW_GRADE) ($(@D)/$$view)"; exit 1; }; done
	@echo "handoff: $(TILE_VIEW_DIR)/ags_tile_$*.lib and .spef equal the views at grade $(HANDOFF_VIEW_GRADE)" | tee $@

HANDOFF_TILE_SAME = $(HANDOFF_TILE_CHECK)/ags_tile.lef.same $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TILE_CHECK)/ags_tile_$(corner).same)

# Copy the views that the runs hold
$(addprefix $(HANDOFF_DIR)/,$(HANDOFF_TILE_VIEWS) ags_tile.gds) &: $(HANDOFF_SUMS_ags_tile) $(HANDOFF_TILE_SAME)
	@cp $(addprefix $(TILE_VIEW_DIR)/,$(HANDOFF_TILE_VIEWS)) $(HANDOFF_DIR)/
	@cp $(TILE_VIEW_DIR)/results/asap7/ags_tile/base/6_final.gds $(HANDOFF_DIR)/ags_tile.gds
	@$(call handoff_made,$(filter-out $(HANDOFF_TILE_MODELS),$(HANDOFF_TILE_VIEWS)) ags_tile.gds,$(TILE_VIEW_DIR))
	@$(call handoff_made,$(HANDOFF_TILE_MODELS),$(TILE_VIEW_DIR),$(HANDOFF_VIEW_GRADE))
	@echo "handoff: tile views of $(TILE_VIEW_DIR)"

# The top's parasitics must equal those that the sessions of its models extract from its database.
$(addprefix $(HANDOFF_DIR)/,$(HANDOFF_SHARD_VIEWS) ags_shard.gds) &: $(HANDOFF_SUMS_ags_shard) \
  $(HANDOFF_WORK)/views/ags_shard_slow.spef $(HANDOFF_WORK)/views/ags_shard_fast.spef
	@for corner in slow fast; do cmp -s $(HANDOFF_WORK)/views/ags_shard_$$corner.spef $(SHARD_VIEW_DIR)/ags_shard_$$corner.spef || \
	  { echo "handoff: $(SHARD_VIEW_DIR)/ags_shard_$$corner.spef differs from the parasitics of its database"; exit 1; }; done
	@cp $(addprefix $(SHARD_VIEW_DIR)/,$(HANDOFF_SHARD_VIEWS)) $(HANDOFF_DIR)/
	@cp $(SHARD_VIEW_DIR)/results/asap7/ags_shard/base/6_final.gds $(HANDOFF_DIR)/ags_shard.gds
	@$(call handoff_made,$(HANDOFF_SHARD_VIEWS) ags_shard.gds,$(SHARD_VIEW_DIR))
	@echo "handoff: top views of $(SHARD_VIEW_DIR)"

# Abstract of the top
# The session writes the netlist too, which must equal the one that the run holds.
$(HANDOFF_DIR)/ags_shard.lef: $(HANDOFF_SUMS_ags_shard) flow/common/write_views.tcl
	@mkdir -p $(HANDOFF_WORK)/abstract
	@$(call pnr_script,flow/common/write_views.tcl,$(HANDOFF_WORK)/abstract/abstract.log,$(call \
	  shard_layout_env,$(HANDOFF_ODB_ags_shard),,$(abspath $(HANDOFF_WORK)/abstract)) FLOW_DESIGN=ags_shard FLOW_VIEW=abstract)
	@cmp $(HANDOFF_WORK)/abstract/ags_shard.v $(SHARD_VIEW_DIR)/ags_shard.v || \
	  { echo "handoff: the netlist of $(SHARD_VIEW_DIR) is not that of its database"; exit 1; }
	@cp $(HANDOFF_WORK)/abstract/ags_shard.lef $@
	@$(call handoff_made,$@,$(SHARD_VIEW_DIR))
	@echo "handoff: $@"

# Pins and outline of both abstracts against their tables
# The die places every release alike, so the abstracts handed off must equal the pin tables. The
# manifest waits for both comparisons. Each one's lines go to work/pins/LEVEL.txt, and only a pass
# leaves LEVEL.compare, so a failed one runs again.
HANDOFF_PIN_TABLES ?= signoff/pins
HANDOFF_PIN_CHECKS = $(HANDOFF_WORK)/pins/ags_tile.compare $(HANDOFF_WORK)/pins/ags_shard.compare

$(HANDOFF_PIN_CHECKS): $(HANDOFF_WORK)/pins/%.compare: $(HANDOFF_DIR)/%.lef $(HANDOFF_PIN_TABLES)/%.pins.csv \
  scripts/pin_table.py
	@mkdir -p $(@D)
	@$(PYTHON) scripts/pin_table.py compare --abstract $< --table $(HANDOFF_PIN_TABLES)/$*.pins.csv \
	  --report $(@D)/$*.txt
	@cp $(@D)/$*.txt $@

$(HANDOFF_DIR)/manifest.csv: $(HANDOFF_PIN_CHECKS)

# Timing models of the top, one corner in each session
# The top's run has no typical parasitics, so the typical session's own extraction is handed off
# with its model.
define handoff_model_rule
$(HANDOFF_WORK)/views/ags_shard_$(1).lib $(HANDOFF_WORK)/views/ags_shard_$(1).spef &: $(HANDOFF_SUMS_ags_shard) \
  $(HANDOFF_WORK)/ags_shard.views.sdc $(HANDOFF_GRADE_TABLE) flow/common/write_views.tcl
	@mkdir -p $(HANDOFF_WORK)/views
	@$$(call pnr_script,flow/common/write_views.tcl,$(HANDOFF_WORK)/views/$(1).log,$$(call \
	  handoff_grade_env,$$(HANDOFF_VIEW_GRADE)) $$(call layout_env,$$(HANDOFF_ODB_ags_shard),$$(abspath \
	  $(HANDOFF_WORK)/ags_shard.views.sdc),$$(abspath $(HANDOFF_WORK)/views)) FLOW_DESIGN=ags_shard \
	  FLOW_RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules FLOW_VIEW=timing FLOW_CORNER=$(1) FLOW_LIBS="$$(HANDOFF_LIBS_ags_shard_$(1))")

$(HANDOFF_DIR)/ags_shard_$(1).lib: $(HANDOFF_WORK)/views/ags_shard_$(1).lib
	@cp $$< $$@
	@$$(call handoff_made,$$@,$(SHARD_VIEW_DIR),$$(HANDOFF_VIEW_GRADE))
	@echo "handoff: $$@"
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_model_rule,$(corner))))

$(HANDOFF_DIR)/ags_shard_typical.spef: $(HANDOFF_WORK)/views/ags_shard_typical.spef
	@cp $< $@
	@$(call handoff_made,$@,$(SHARD_VIEW_DIR))

# Constraints with port delays as numbers
# The arrivals behind the port budgets are read as sign-off reads them, one corner, mode and grade
# in each session: max delays come from the slow corner and min delays from the fast one. The
# same sessions write the slack of every port path, setup at the slow corner and hold at the fast
# one, which the hand-off constraints must give again.
HANDOFF_SIDE_slow := max
HANDOFF_SIDE_fast := min

# $(call handoff_arrival_rule,LEVEL,MODE,GRADE,CORNER)
define handoff_arrival_rule
$(HANDOFF_WORK)/$(call handoff_tag,$(1),$(2),$(3)).$(4).arrival \
  $(HANDOFF_WORK)/$(call handoff_tag,$(1),$(2),$(3)).$(4).project.inputs \
  $(HANDOFF_WORK)/$(call handoff_tag,$(1),$(2),$(3)).$(4).project.outputs &: $(HANDOFF_SUMS_$(1)) \
  constraints/$(1).$(2).sdc $(HANDOFF_GRADE_TABLE) flow/handoff/port_timing.tcl
	@mkdir -p $(HANDOFF_WORK)
	@$$(call pnr_script,flow/handoff/port_timing.tcl,$(HANDOFF_WORK)/$(call handoff_tag,$(1),$(2),$(3)).$(4).project.log,$$(call \
	  handoff_grade_env,$(3)) $$(call layout_env,$$(HANDOFF_ODB_$(1)),constraints/$(1).$(2).sdc,$(HANDOFF_WORK)/$(call \
	  handoff_tag,$(1),$(2),$(3)).$(4).project) FLOW_ARRIVALS=$(HANDOFF_WORK)/$(call handoff_tag,$(1),$(2),$(3)).$(4).arrival \
	  FLOW_SIDE=$(HANDOFF_SIDE_$(4)) FLOW_LIBS="$$(HANDOFF_LIBS_$(1)_$(4))" FLOW_SPEF=$$(HANDOFF_RUN_$(1))/$(1)_$(4).spef \
	  SIGNOFF_MODE=$(2))
	@sed -n 's/^arrival: /handoff: $(call handoff_label,$(1),$(2),$(3)) $(4): /p' $(HANDOFF_WORK)/$(call handoff_tag,$(1),$(2),$(3)).$(4).project.log

$(HANDOFF_WORK)/$(call handoff_tag,$(1),$(2),$(3)).$(4).handoff.inputs \
  $(HANDOFF_WORK)/$(call handoff_tag,$(1),$(2),$(3)).$(4).handoff.outputs &: \
  $(HANDOFF_WORK)/$(call handoff_tag,$(1),$(2),$(3)).sdc flow/handoff/port_timing.tcl
	@$$(call pnr_script,flow/handoff/port_timing.tcl,$(HANDOFF_WORK)/$(call handoff_tag,$(1),$(2),$(3)).$(4).handoff.log,env \
	  -u SPEED_GRADE -u PROJECT_DIR $$(call layout_env,$$(HANDOFF_ODB_$(1)),$(HANDOFF_WORK)/$(call \
	  handoff_tag,$(1),$(2),$(3)).sdc,$(HANDOFF_WORK)/$(call handoff_tag,$(1),$(2),$(3)).$(4).handoff) \
	  FLOW_SIDE=$(HANDOFF_SIDE_$(4)) FLOW_LIBS="$$(HANDOFF_LIBS_$(1)_$(4))" FLOW_SPEF=$$(HANDOFF_RUN_$(1))/$(1)_$(4).spef)
endef

# Check a hand-off SDC alone
# It is read in a fresh session with the netlist and Liberty only, without the grade or the
# project's folder in its environment, and fails where it names anything outside itself or the
# read warns, as it does for an object that matches nothing.
# $(call handoff_check_sdc,SDC,NETLIST,DESIGN,LIBS,LOG)
handoff_check_sdc = $(call pnr_script,flow/handoff/check_sdc.tcl,$(5),env -u SPEED_GRADE -u PROJECT_DIR FLOW_SDC=$(1) \
  FLOW_NETLIST=$(2) FLOW_DESIGN=$(3) FLOW_LIBS="$(4)") && \
  if grep -v '^\s*\#' $(1) | grep -E '^\s*source\b|/opt/|at_mean_arrival|mean_clock_arrival|::env|\$$'; then \
    echo "handoff: $(1) depends on something outside itself"; exit 1; fi && \
  grep -q '^check: read ' $(5) || { echo "handoff: $(1) was not read to its end"; exit 1; } && \
  if sed -n '/^check: reading/,$$p' $(5) | grep -E '^\[(WARNING|ERROR)'; then \
    echo "handoff: reading $(1) alone warns"; exit 1; fi && \
  echo "handoff: $(1) reads alone"

HANDOFF_CHECK_LIBS_ags_tile = $(SLOW_LIBS)
HANDOFF_CHECK_LIBS_ags_shard = $(SLOW_LIBS) $(SRAM_LIB) $(HANDOFF_DIR)/ags_tile_slow.lib

# $(call handoff_sdc_rule,LEVEL,MODE,GRADE)
define handoff_sdc_rule
$(HANDOFF_WORK)/$(call handoff_tag,$(1),$(2),$(3)).sdc: $(HANDOFF_WORK)/$(call handoff_tag,$(1),$(2),$(3)).slow.arrival \
  $(HANDOFF_WORK)/$(call handoff_tag,$(1),$(2),$(3)).fast.arrival constraints/$(1).$(2).sdc $(HANDOFF_GRADE_TABLE) \
  flow/handoff/numeric_sdc.py
	@$(PYTHON) flow/handoff/numeric_sdc.py constraints/$(1).$(2).sdc $(if $(filter-out none,$(3)),--grade $(3)) \
	  --slow $(HANDOFF_WORK)/$(call handoff_tag,$(1),$(2),$(3)).slow.arrival \
	  --fast $(HANDOFF_WORK)/$(call handoff_tag,$(1),$(2),$(3)).fast.arrival --run $$(HANDOFF_RUN_$(1)) -o $$@

$(HANDOFF_DIR)/$(call handoff_tag,$(1),$(2),$(3)).sdc: $(HANDOFF_WORK)/$(call handoff_tag,$(1),$(2),$(3)).sdc \
  $(HANDOFF_DIR)/$(1).v $(HANDOFF_DIR)/ags_tile_slow.lib flow/handoff/check_sdc.tcl flow/handoff/compare_ports.py \
  $(foreach corner,slow fast,$(foreach side,project handoff,$(foreach kind,inputs outputs,$(HANDOFF_WORK)/$(call \
  handoff_tag,$(1),$(2),$(3)).$(corner).$(side).$(kind))))
	@$$(call handoff_check_sdc,$$<,$(HANDOFF_DIR)/$(1).v,$(1),$$(HANDOFF_CHECK_LIBS_$(1)),$(HANDOFF_WORK)/$(call \
	  handoff_tag,$(1),$(2),$(3)).check.log)
	@for corner in slow fast; do $(PYTHON) flow/handoff/compare_ports.py \
	  --label "$(call handoff_label,$(1),$(2),$(3)) $$$$corner" \
	  --project $(HANDOFF_WORK)/$(call handoff_tag,$(1),$(2),$(3)).$$$$corner.project \
	  --handoff $(HANDOFF_WORK)/$(call handoff_tag,$(1),$(2),$(3)).$$$$corner.handoff || exit 1; done
	@cp $$< $$@
	@$$(call handoff_made,$$@,$$(HANDOFF_RUN_$(1)),$(filter-out none,$(3)))
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach grade,$(call handoff_grades,$(level),$(mode)),\
  $(foreach corner,slow fast,$(eval $(call handoff_arrival_rule,$(level),$(mode),$(grade),$(corner)))) \
  $(eval $(call handoff_sdc_rule,$(level),$(mode),$(grade))))))

# Manifest of every file handed off
# A file in the hand-off folder that this hand-off does not list, such as an SDC of another
# naming left by an earlier hand-off, stops it.
$(HANDOFF_DIR)/manifest.csv: $(HANDOFF_FILES)
	@rm -f $@.new
	@for file in $(HANDOFF_DIR)/*; do case " $(HANDOFF_NAMES) manifest.csv work " in \
	  *" $$(basename $$file) "*) ;; *) echo "handoff: $$file is no view of this hand-off; remove it"; exit 1;; esac; done
	@{ echo "file,grade,bytes,md5,run,commit"; \
	  for name in $(HANDOFF_NAMES); do \
	    file=$(HANDOFF_DIR)/$$name; made=$(HANDOFF_WORK)/made/$$name; \
	    test -s $$file || { echo "handoff: $$file is empty" >&2; exit 1; }; \
	    test -s $$made || { echo "handoff: no record of what made $$file" >&2; exit 1; }; \
	    grade=$$(cut -d, -f1 $$made); rest=$$(cut -d, -f2- $$made); \
	    echo "$$name,$$grade,$$(stat -c %s $$file),$$(md5sum < $$file | cut -d' ' -f1),$$rest"; \
	  done; } > $@.new
	@test $$(cut -d, -f1 $@.new | sort | uniq -d | wc -l) -eq 0 || { echo "handoff: a file is listed twice"; exit 1; }
	@mv $@.new $@

# Checks of the hand-off SDC on small cases, which must pass, and on bad copies, which must fail
HANDOFF_TEST := build/handoff/test
HANDOFF_GRADE_CASES := tests/cases/handoff_grades
handoff_numeric = $(PYTHON) flow/handoff/numeric_sdc.py --slow $(HANDOFF_GRADE_CASES)/arrivals_slow.txt \
  --fast $(HANDOFF_GRADE_CASES)/arrivals_fast.txt --run tests/cases

# $(call handoff_numeric_fails,NAME,ARGUMENTS,MESSAGE): numeric_sdc.py must stop, saying MESSAGE
handoff_numeric_fails = if $(handoff_numeric) $(2) -o $(HANDOFF_TEST)/$(1).sdc 2> $(HANDOFF_TEST)/$(1).err; then \
    echo "handoff-test: $(1) passed numeric_sdc.py"; exit 1; fi; \
  grep -q '$(3)' $(HANDOFF_TEST)/$(1).err || { echo "handoff-test: $(1) failed for another reason"; \
    cat $(HANDOFF_TEST)/$(1).err; exit 1; }; \
  echo "handoff-test: $(1) fails, as it must: $$(cat $(HANDOFF_TEST)/$(1).err)"

# Lines that the small case must give at grade 1125: budget 445 ps, arrivals of the case's files
HANDOFF_SHORT_LINES := \
  'create_clock -name core_clk -period 889 [get_ports clk]' \
  'set_input_delay -clock core_clk -max 655.000 [get_ports data_in]' \
  'set_input_delay -clock core_clk -min 100.000 [get_ports data_in]' \
  'set_output_delay -clock core_clk -max 265.000 [get_ports data_out]' \
  'set_output_delay -clock core_clk -min -120.000 [get_ports data_out]'

handoff-test:
	@rm -rf $(HANDOFF_TEST) && mkdir -p $(HANDOFF_TEST)

	@echo "handoff-test: the constraint check on small cases"
	@$(call handoff_check_sdc,tests/cases/handoff_sdc_good.sdc,tests/cases/handoff_sdc.v,handoff_case,$(SLOW_LIBS),$(HANDOFF_TEST)/good.log)
	@for case in unmatched sourced; do \
	  if ( $(call handoff_check_sdc,tests/cases/handoff_sdc_$$case.sdc,tests/cases/handoff_sdc.v,handoff_case,$(SLOW_LIBS),$(HANDOFF_TEST)/$$case.log) ); then \
	    echo "handoff-test: tests/cases/handoff_sdc_$$case.sdc passed the check"; exit 1; fi; \
	  echo "handoff-test: tests/cases/handoff_sdc_$$case.sdc fails the check, as it must"; done

	@echo "handoff-test: the port comparison"
	@$(PYTHON) flow/handoff/compare_ports.py --label good --project tests/cases/handoff_ports \
	  --handoff tests/cases/handoff_ports
	@if $(PYTHON) flow/handoff/compare_ports.py --label bad --project tests/cases/handoff_ports \
	  --handoff tests/cases/handoff_ports_bad; then echo "handoff-test: tests/cases/handoff_ports_bad passed the comparison"; exit 1; fi
	@echo "handoff-test: tests/cases/handoff_ports_bad fails the comparison, as it must"

	@echo "handoff-test: the project's constraints at each grade, with the grade's core period written in"
	@for sdc in $(HANDOFF_GRADED); do for grade in $(HANDOFF_GRADES); do \
	  $(handoff_numeric) constraints/$$sdc.sdc --grade $$grade -o $(HANDOFF_TEST)/$$sdc.$$grade.sdc || exit 1; \
	  period=$$(printf 'source $(HANDOFF_GRADE_TABLE)\nputs $$grade(core_period)\n' | SPEED_GRADE=$$grade tclsh /dev/stdin) && \
	  grep -v '^#' $(HANDOFF_TEST)/$$sdc.$$grade.sdc | grep -qw -- "$$period" || \
	    { echo "handoff-test: $$sdc at $$grade does not hold the period $$period"; exit 1; }; \
	done; done
	@for sdc in $(filter-out $(HANDOFF_GRADED),$(foreach level,$(HANDOFF_LEVELS),$(addprefix $(level).,$(HANDOFF_MODES)))); do \
	  $(handoff_numeric) constraints/$$sdc.sdc -o $(HANDOFF_TEST)/$$sdc.sdc || exit 1; done

	@echo "handoff-test: a small case at grade 1125 gives its numbers and reads alone"
	@$(handoff_numeric) $(HANDOFF_GRADE_CASES)/short.sdc --grade 1125 -o $(HANDOFF_TEST)/short.1125.sdc
	@for line in $(HANDOFF_SHORT_LINES); do grep -qxF -- "$$line" $(HANDOFF_TEST)/short.1125.sdc || \
	  { echo "handoff-test: short.1125.sdc lacks '$$line'"; exit 1; }; done
	@$(call handoff_check_sdc,$(HANDOFF_TEST)/short.1125.sdc,tests/cases/handoff_sdc.v,handoff_case,$(SLOW_LIBS),$(HANDOFF_TEST)/short.log)

	@echo "handoff-test: grades and tables that cannot be resolved"
	@$(call handoff_numeric_fails,short.1250,$(HANDOFF_GRADE_CASES)/short.sdc --grade 1250,has no entry ring)
	@$(call handoff_numeric_fails,unknown_grade,constraints/ags_tile.func.sdc --grade 1300,unknown SPEED_GRADE)
	@$(call handoff_numeric_fails,no_grade,constraints/ags_tile.func.sdc,give --grade)
	@$(call handoff_numeric_fails,ungraded,constraints/ags_tile.shift.sdc --grade 1250,read no grade table)
	@$(call handoff_numeric_fails,stray_source,$(HANDOFF_GRADE_CASES)/stray_source.sdc --grade 1125,depends on something outside)
	@echo "handoff-test: passed"

# Pin comparison on a small abstract and on bad copies of it, each edited from the case, and on the
# release 1.2 abstracts where that run's folder is present
# Only the shard's table is release 1.2's: the tile's was written again for the taller tile of
# release 1.5.
PINS_CASE := tests/cases/pin_table/small_tile
PINS_RELEASE_DIR ?= /var/cache/yucca-ags/release12_build/handoff/main
PINS_RELEASE_LEVELS := ags_shard
PINS_TEST ?= build/handoff/pins-test
pins_compare = $(PYTHON) scripts/pin_table.py compare --limit 4
pins_comma := ,

# $(call pins_bad,NAME,REASONS,EDIT): the case edited by the sed script EDIT must differ by REASONS
pins_bad = sed $(3) $(PINS_CASE).lef > $(PINS_TEST)/$(1).lef && \
  $(pins_compare) --abstract $(PINS_TEST)/$(1).lef --table $(PINS_CASE).pins.csv --expect $(2) && \
  echo "handoff-pins-test: $(1) fails for $(2), as it must"

# $(call pins_unreadable,NAME,ABSTRACT,TABLE): the comparison must stop, unable to read its inputs
pins_unreadable = status=0; $(pins_compare) --abstract $(2) --table $(3) || status=$$?; \
  test $$status -eq 2 || { echo "handoff-pins-test: $(1) gave exit status $$status, not 2"; exit 1; }; \
  echo "handoff-pins-test: $(1) cannot be compared, as it must"

handoff-pins-test:
	@rm -rf $(PINS_TEST) && mkdir -p $(PINS_TEST)

	@echo "handoff-pins-test: the case's table is written again and equal"
	@$(PYTHON) scripts/pin_table.py write $(PINS_CASE).lef --commit "none (written by hand)" \
	  --output $(PINS_TEST)/small_tile.pins.csv
	@diff $(PINS_CASE).pins.csv $(PINS_TEST)/small_tile.pins.csv

	@echo "handoff-pins-test: the case and a copy written another way pass"
	@$(pins_compare) --abstract $(PINS_CASE).lef --table $(PINS_CASE).pins.csv
	@sed -e 's/RECT  0 2.016 0.192 2.04 ;/RECT  0.192 2.04 0.000 2.0160 ;/' -e '/^  OBS/a\    LAYER M3 ;\n      RECT  0 0 21.6 10.8 ;' \
	  $(PINS_CASE).lef > $(PINS_TEST)/rewritten.lef
	@! cmp -s $(PINS_CASE).lef $(PINS_TEST)/rewritten.lef
	@$(pins_compare) --abstract $(PINS_TEST)/rewritten.lef --table $(PINS_CASE).pins.csv

	@echo "handoff-pins-test: bad copies of the case"
	@$(call pins_bad,moved,shape,'s/RECT  0 4.128 0.192 4.152/RECT  0 4.32 0.192 4.344/')
	@$(call pins_bad,die,die,'s/SIZE 21.6 BY 10.8/SIZE 21.816 BY 10.8/')
	@$(call pins_bad,dropped,missing,'/PIN data_out\[1\]/$(pins_comma)/END data_out\[1\]/d')
	@$(call pins_bad,renamed,missing$(pins_comma)added,'s/data_in\[10\]/data_in[2]/')
	@$(call pins_bad,direction,direction,'/PIN clk/$(pins_comma)/END clk/s/INPUT/OUTPUT/')
	@$(call pins_bad,use,use,'s/USE GROUND/USE SIGNAL/')
	@$(call pins_bad,layer,layer,'/PIN pass_through/$(pins_comma)/END pass_through/s/LAYER M4/LAYER M6/')
	@$(call pins_bad,strap,shape,'/RECT  0.864 7.686 20.736 7.974/d')
	@grep -v '^pin,data_out\[0\],' $(PINS_CASE).pins.csv > $(PINS_TEST)/short.pins.csv
	@$(pins_compare) --abstract $(PINS_CASE).lef --table $(PINS_TEST)/short.pins.csv --expect added
	@echo "handoff-pins-test: a table without data_out[0] fails for added, as it must"

	@echo "handoff-pins-test: inputs that cannot be read"
	@head -n 40 $(PINS_CASE).lef > $(PINS_TEST)/cut.lef
	@$(call pins_unreadable,an abstract cut short,$(PINS_TEST)/cut.lef,$(PINS_CASE).pins.csv)
	@sed '/LAYER M5 ;/a\        POLYGON 10.8 0 10.824 0 10.824 0.192 ;' $(PINS_CASE).lef > $(PINS_TEST)/polygon.lef
	@$(call pins_unreadable,an abstract with a line it cannot parse,$(PINS_TEST)/polygon.lef,$(PINS_CASE).pins.csv)
	@$(call pins_unreadable,a missing abstract,$(PINS_TEST)/absent.lef,$(PINS_CASE).pins.csv)
	@$(call pins_unreadable,a missing table,$(PINS_CASE).lef,$(PINS_TEST)/absent.pins.csv)
	@sed 's/^pin,clk,INPUT,SIGNAL,M5,10.800,/pin,clk,INPUT,SIGNAL,M5,10.8O0,/' $(PINS_CASE).pins.csv > $(PINS_TEST)/typo.pins.csv
	@$(call pins_unreadable,a table with a row it cannot parse,$(PINS_CASE).lef,$(PINS_TEST)/typo.pins.csv)

	@if [ -d $(PINS_RELEASE_DIR) ]; then \
	  echo "handoff-pins-test: the release 1.2 abstracts of $(PINS_RELEASE_LEVELS) in $(PINS_RELEASE_DIR)"; \
	  for level in $(PINS_RELEASE_LEVELS); do \
	    $(PYTHON) scripts/pin_table.py write $(PINS_RELEASE_DIR)/$$level.lef --output $(PINS_TEST)/$$level.pins.csv && \
	    diff <(grep -v '^#' $(HANDOFF_PIN_TABLES)/$$level.pins.csv) <(grep -v '^#' $(PINS_TEST)/$$level.pins.csv) && \
	    $(pins_compare) --abstract $(PINS_RELEASE_DIR)/$$level.lef --table $(HANDOFF_PIN_TABLES)/$$level.pins.csv || exit 1; \
	  done; \
	  sed 's/LAYER M4 ;/LAYER M5 ;/' $(PINS_RELEASE_DIR)/ags_shard.lef > $(PINS_TEST)/ags_shard_m5.lef && \
	  $(pins_compare) --abstract $(PINS_TEST)/ags_shard_m5.lef --table $(HANDOFF_PIN_TABLES)/ags_shard.pins.csv \
	    --expect layer || exit 1; \
	  echo "handoff-pins-test: the top with its M4 pins on M5 fails for layer, as it must"; \
	else \
	  echo "handoff-pins-test: no release 1.2 abstracts in $(PINS_RELEASE_DIR), so they were not compared"; \
	fi
	@echo "handoff-pins-test: passed"
