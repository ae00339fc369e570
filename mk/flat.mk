# Flat timing and clock checks of the shard across its tile copies
# Use: make flat GRADE=1250 TILE_RUN=main SHARD_RUN=name. While the top is only placed, add
# FLAT_ESTIMATE=placement (top nets from placement) or FLAT_ESTIMATE=none (no top parasitics); such
# runs print ESTIMATE. The constraints are read at the speed grade GRADE (1125 or 1250).

TILE_RUN ?= main
SHARD_RUN ?= main
FLAT_ESTIMATE ?=
FLAT_THREADS ?= 4
FLAT_DIR ?= build/flat/$(SHARD_RUN)/$(GRADE)

# Core clock period of a grade in ps, from the constraints' table of grades; empty for an unknown grade
grade_period = $(shell printf 'source constraints/grades.tcl; puts $$grade(core_period)\n' | \
  SPEED_GRADE=$(1) tclsh /dev/stdin 2>/dev/null)
FLAT_PERIOD ?= $(call grade_period,$(GRADE))
FLAT_TILE_DIR = build/flow/ags_tile/$(TILE_RUN)
FLAT_SHARD_DIR ?= build/flow_shard/$(SHARD_RUN)

# Design and its views, with % for the corner (slow or fast)
FLAT_TOP ?= ags_shard
FLAT_TILES ?= $(foreach index,0 1 2 3 4 5 6 7,u_tile_$(index))
FLAT_TILE_NETLIST ?= $(FLAT_TILE_DIR)/ags_tile.final.v
FLAT_TILE_SPEF ?= $(FLAT_TILE_DIR)/ags_tile_%.spef
FLAT_FUNC_SDC ?= constraints/ags_shard.func.sdc
FLAT_SHIFT_SDC ?= constraints/ags_shard.shift.sdc
FLAT_SLOW_LIBS ?= $(SLOW_LIBS) $(SRAM_LIB)
FLAT_FAST_LIBS ?= $(FAST_LIBS) $(SRAM_LIB)

ifeq ($(FLAT_ESTIMATE),)
FLAT_PARASITICS := extracted
FLAT_TOP_NETLIST ?= $(FLAT_SHARD_DIR)/ags_shard.final.v
FLAT_TOP_SPEF ?= $(FLAT_SHARD_DIR)/ags_shard_%.spef
else ifeq ($(FLAT_ESTIMATE),placement)
FLAT_PARASITICS := placement
FLAT_TOP_NETLIST ?= $(FLAT_SHARD_DIR)/ags_shard.placed.v
FLAT_TOP_SPEF ?= $(FLAT_DIR)/estimate/ags_shard.placed.spef
FLAT_TOP_DEF ?= $(FLAT_SHARD_DIR)/ags_shard.placed.def
FLAT_ESTIMATE_SPEF := $(FLAT_TOP_SPEF)
else ifeq ($(FLAT_ESTIMATE),none)
FLAT_PARASITICS := none
FLAT_TOP_NETLIST ?= $(FLAT_SHARD_DIR)/ags_shard.placed.v
FLAT_TOP_SPEF ?=
else
$(error FLAT_ESTIMATE is placement, none or empty)
endif

# Clock tree limits of the specification: the skew across the hierarchy, the neighbour skew budget
# of its Clock tree targets, and the insertion on core_clk and through the divider. The locked
# limits hold none of them.
FLAT_SKEW ?= 100
FLAT_NEIGHBOUR_SKEW ?= 25
FLAT_INSERTION ?= 595
FLAT_DIVIDED_INSERTION ?= 714
# Top drivers that may stay without parasitics, such as unused input ports and tie cells
FLAT_UNANNOTATED_TOP ?= 20

# Spare tie nets, at both levels, that FLAT_LEAVE_SPARE_TIES=1 leaves out of the unannotated count
# Set it only for a layout whose extraction leaves these nets without parasitics. The summary then
# gives the count and the reason.
FLAT_LEAVE_SPARE_TIES ?= 0
FLAT_SPARE_TIE_NETS := *_spare_*_low *_spare_*_high

# Least setup and hold slack (the release's 5 ps), and the figures of a reference run (a summary's
# .json) whose skew and insertion this run must keep within FLAT_WITHIN ps
FLAT_MARGIN ?= 5
FLAT_REFERENCE ?=
FLAT_WITHIN ?= 2

# Reasons that a bad input must give, for the tests
FLAT_EXPECT ?=
FLAT_TITLE ?= Flat timing of $(FLAT_TOP) at speed grade $(GRADE): tile run $(TILE_RUN), top run $(SHARD_RUN), \
  $(FLAT_PARASITICS) top parasitics

FLAT_SESSIONS := slow_func slow_shift fast_func fast_shift
flat_both := timing,clock
flat_comma := ,

.PHONY: flat flat-timing flat-clock flat-test flat-force

flat-force:

# Run one session a corner and a mode
# The session's own failure is the check's to report, so the check runs after it in every case.
flat_env = env FLAT_CORNER=$(1) FLAT_MODE=$(2) FLAT_PARASITICS=$(FLAT_PARASITICS) FLAT_TOP=$(FLAT_TOP) \
  FLAT_TILES="$(FLAT_TILES)" FLAT_TILE_CLOCK_PIN=clk FLAT_OUT=$(FLAT_DIR)/$(1)_$(2) \
  FLAT_LIBS="$(if $(filter slow,$(1)),$(FLAT_SLOW_LIBS),$(FLAT_FAST_LIBS))" \
  FLAT_TILE_NETLIST=$(FLAT_TILE_NETLIST) FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) \
  FLAT_TILE_SPEF=$(subst %,$(1),$(FLAT_TILE_SPEF)) FLAT_TOP_SPEF=$(subst %,$(1),$(FLAT_TOP_SPEF)) \
  FLAT_SDC=$(if $(filter func,$(2)),$(FLAT_FUNC_SDC),$(FLAT_SHIFT_SDC)) \
  FLAT_LEAVE_NETS="$(if $(filter 1,$(FLAT_LEAVE_SPARE_TIES)),$(FLAT_SPARE_TIE_NETS))"

$(FLAT_DIR)/%/figures.txt: NUM_CORES = $(FLAT_THREADS)
$(FLAT_DIR)/%/figures.txt: flat-force $(FLAT_ESTIMATE_SPEF)
	@rm -rf $(@D)
	@mkdir -p $(@D)
	@echo "flat: session $* of $(FLAT_TOP) in $(@D)"
	@( $(call pnr_script,scripts/flat_timing.tcl,$(@D)/session.log,$(call \
	  flat_env,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)))) ) || echo "flat: session $* stopped"

# Estimate the top's nets from placement, for a top without routing
# The placed DEF is not a prerequisite, so that this never starts the top's flow.
$(FLAT_DIR)/estimate/ags_shard.placed.spef: NUM_CORES = $(FLAT_THREADS)
$(FLAT_DIR)/estimate/ags_shard.placed.spef: flat-force
	@mkdir -p $(@D)
	@rm -f $@
	@( $(call pnr_script,scripts/flat_estimate.tcl,$(@D)/estimate.log,env FLAT_LIBS="$(FLAT_SLOW_LIBS)" \
	  FLAT_TECH_LEF=$(TECH_LEF) FLAT_LEFS="$(CELL_LEFS) $(SRAM_LEF) $(FLAT_TILE_DIR)/ags_tile.lef" \
	  FLAT_DEF=$(FLAT_TOP_DEF) FLAT_SET_RC=$(PLATFORM_DIR)/setRC.tcl FLAT_OUT=$@) ) || echo "flat: no estimate"

flat_check = $(PYTHON) scripts/flat_check.py --run $(FLAT_DIR) --checks $(1) --summary $(FLAT_DIR)/$(2).txt \
  --title "$(FLAT_TITLE)" --skew $(FLAT_SKEW) --neighbour $(FLAT_NEIGHBOUR_SKEW) \
  --insertion $(FLAT_INSERTION) --divided $(FLAT_DIVIDED_INSERTION) \
  --unannotated-top $(FLAT_UNANNOTATED_TOP) --margin $(FLAT_MARGIN) --period "$(FLAT_PERIOD)" \
  $(if $(FLAT_REFERENCE),--reference $(FLAT_REFERENCE) --within $(FLAT_WITHIN)) \
  $(if $(FLAT_EXPECT),--expect-fail $(FLAT_EXPECT)) $(if $(FLAT_PENDING),--pending $(FLAT_PENDING))

# Check setup at SS and hold at FF in both modes
flat-timing: $(foreach session,$(FLAT_SESSIONS),$(FLAT_DIR)/$(session)/figures.txt)
	@$(call flat_check,timing,timing)

# Check clock arrival, skew and insertion across the hierarchy, from the functional sessions
flat-clock: $(FLAT_DIR)/slow_func/figures.txt $(FLAT_DIR)/fast_func/figures.txt
	@$(call flat_check,clock,clock)

# The whole check reads the open items of signoff/pending: a miss under a row flat:REASON is
# reported as open, and a row under which no miss is open is a failure. The row flat:neighbour
# gives the direction, size and corner that it takes.
FLAT_PENDING ?= signoff/pending
flat: $(foreach session,$(FLAT_SESSIONS),$(FLAT_DIR)/$(session)/figures.txt)
	@$(call flat_check,$(flat_both),summary)

# Tests on the small case: the good case passes, and each bad input fails for its reasons alone
FLAT_CASE := tests/cases/flat_small
FLAT_TEST := build/flat/test
flat_case = FLAT_DIR=$(FLAT_TEST)/$(1) FLAT_EXPECT=$(2) FLAT_TOP=small_shard FLAT_TILES="u_tile_0 u_tile_1 u_tile_2" \
  FLAT_TILE_NETLIST=$(FLAT_CASE)/small_tile.v FLAT_TOP_NETLIST=$(FLAT_CASE)/small_shard.v \
  FLAT_TILE_SPEF=$(FLAT_CASE)/small_tile.spef FLAT_TOP_SPEF=$(FLAT_CASE)/small_shard.spef \
  FLAT_FUNC_SDC=$(FLAT_CASE)/small_shard.func.sdc FLAT_SHIFT_SDC=$(FLAT_CASE)/small_shard.shift.sdc \
  FLAT_ESTIMATE= FLAT_PERIOD=889 FLAT_PENDING= FLAT_TITLE="Flat check test $(1)"
flat_test = echo "flat test: $(1)" && $(MAKE) --no-print-directory flat $(call flat_case,$(1),$(2)) $(3) \
  > $(FLAT_TEST)/$(1).log 2>&1 || { cat $(FLAT_TEST)/$(1).log; exit 1; }; tail -1 $(FLAT_TEST)/$(1).log
flat_bad = $(PYTHON) scripts/flat_bad_input.py
flat_swap = $(flat_bad) swap-cell --tile $(FLAT_CASE)/small_tile.v --top $(FLAT_CASE)/small_shard.v --module small_tile \
  --out-tile $(FLAT_TEST)/inputs/$(1)_tile.v --out-top $(FLAT_TEST)/inputs/$(1)_shard.v
flat_swapped = FLAT_TILE_NETLIST=$(FLAT_TEST)/inputs/$(1)_tile.v FLAT_TOP_NETLIST=$(FLAT_TEST)/inputs/$(1)_shard.v
flat_seen = grep -q "$(2)" $(FLAT_TEST)/$(1)/summary.txt || { echo "flat test: $(1) does not report: $(2)"; exit 1; }

flat-test:
	@rm -rf $(FLAT_TEST)
	@mkdir -p $(FLAT_TEST)/inputs
	@$(call flat_test,good,)

	@# A slow west clock leaf in the second copy, which then captures 42.0 ps late at SS and 19.1 ps
	@# late at FF. The row of the pending list takes an early capture up to 45 ps, so it fails the
	@# same miss for its direction alone.
	@$(call flat_swap,late) --copy u_tile_1 --instance clkbuf_west --cell HB3xp67_ASAP7_75t_R
	@$(call flat_test,neighbour,neighbour,$(call flat_swapped,late))
	@$(call flat_test,neighbour_late,neighbour$(flat_comma)pending,$(call flat_swapped,late) \
	  FLAT_PENDING=$(FLAT_CASE)/pending_neighbour)
	@$(call flat_seen,neighbour_late,^FAIL neighbour: slow func: .* late by 42.0 ps)

	@# A slow east clock leaf in the first copy, so that the second copy captures 34.5 ps early at SS
	@# and 15.4 ps early at FF. It leaves 0.8 ps of hold inside the first copy, so the margin is 0.
	@# The miss is open under a row of 45 ps at SS, and fails against a row of 34 ps, a row at FF
	@# and a row without a bound.
	@$(call flat_swap,early) --copy u_tile_0 --instance clkbuf_east --cell HB3xp67_ASAP7_75t_R
	@$(call flat_test,neighbour_open,,$(call flat_swapped,early) FLAT_MARGIN=0 FLAT_PENDING=$(FLAT_CASE)/pending_neighbour)
	@$(call flat_seen,neighbour_open,^OPEN neighbour: slow func: .* early by 34.5 ps .* within)
	@$(call flat_test,neighbour_over,neighbour$(flat_comma)pending,$(call flat_swapped,early) FLAT_MARGIN=0 \
	  FLAT_PENDING=$(FLAT_CASE)/pending_neighbour_tight)
	@$(call flat_seen,neighbour_over,^FAIL neighbour: slow func: .* beyond the pending row's 34 ps)
	@$(call flat_test,neighbour_corner,neighbour$(flat_comma)pending,$(call flat_swapped,early) FLAT_MARGIN=0 \
	  FLAT_PENDING=$(FLAT_CASE)/pending_neighbour_fast)
	@$(call flat_seen,neighbour_corner,^FAIL neighbour: slow func: .* takes FF only)
	@$(call flat_test,neighbour_unbounded,neighbour$(flat_comma)pending,$(call flat_swapped,early) FLAT_MARGIN=0 \
	  FLAT_PENDING=$(FLAT_CASE)/pending_neighbour_unbounded)
	@$(call flat_seen,neighbour_unbounded,^FAIL pending: .* gives no bound)

	@# The row on the good case, under which nothing fails
	@$(call flat_test,pending_stale,pending,FLAT_PENDING=$(FLAT_CASE)/pending_neighbour)

	@# A clock buffer in the first tile copy that is slower by less, against the top's input register
	@$(call flat_swap,hold) --copy u_tile_0 --instance clkbuf_west --cell HB3xp67_ASAP7_75t_R
	@$(call flat_test,hold,hold,$(call flat_swapped,hold))

	@# A late SRAM clock pin
	@$(flat_bad) spef $(FLAT_CASE)/small_shard.spef --net clk_ram --scale-resistance 400 --out $(FLAT_TEST)/inputs/skew.spef
	@$(call flat_test,skew,skew,FLAT_TOP_SPEF=$(FLAT_TEST)/inputs/skew.spef)

	@# A late clock at the port for every sink alike, at the slow corner only, where insertion is judged
	@$(flat_bad) spef $(FLAT_CASE)/small_shard.spef --net clk --scale-resistance 45000 --out $(FLAT_TEST)/inputs/insertion_slow.spef
	@cp $(FLAT_CASE)/small_shard.spef $(FLAT_TEST)/inputs/insertion_fast.spef
	@$(call flat_test,insertion,insertion$(flat_comma)divided,FLAT_TOP_SPEF=$(FLAT_TEST)/inputs/insertion_%.spef)

	@# A setup and hold margin above the good case's hold slack of 7.8 ps
	@$(call flat_test,margin,hold,FLAT_MARGIN=10)

	@# Constraints of another grade than the one judged: the case's SDC gives 889 ps
	@$(call flat_test,period,period,FLAT_PERIOD=800)

	@# Skew and insertion held to the good case's own figures, then to a copy with one skew 3 ps lower
	@$(call flat_test,reference,,FLAT_REFERENCE=$(FLAT_TEST)/good/summary.json)
	@$(flat_bad) figures $(FLAT_TEST)/good/summary.json --key skew_slow --add -3 --out $(FLAT_TEST)/inputs/moved.json
	@$(call flat_test,moved,moved,FLAT_REFERENCE=$(FLAT_TEST)/inputs/moved.json)
	@$(call flat_test,no_reference,reference,FLAT_REFERENCE=$(FLAT_TEST)/inputs/none.json)

	@# A slow data net inside the tile
	@$(flat_bad) spef $(FLAT_CASE)/small_tile.spef --net middle_d --scale-capacitance 2000 --out $(FLAT_TEST)/inputs/setup.spef
	@$(call flat_test,setup,setup,FLAT_TILE_SPEF=$(FLAT_TEST)/inputs/setup.spef)

	@# A tile net left out of the SPEF
	@$(flat_bad) spef $(FLAT_CASE)/small_tile.spef --net middle_d --drop --out $(FLAT_TEST)/inputs/unannotated.spef
	@$(call flat_test,unannotated,unannotated,FLAT_TILE_SPEF=$(FLAT_TEST)/inputs/unannotated.spef)

	@# Spare tie nets without parasitics in every tile copy: counted by default, left out by name with
	@# FLAT_LEAVE_SPARE_TIES=1, which still counts a logic net left out of the SPEF
	@$(flat_bad) add-spare --netlist $(FLAT_CASE)/small_tile.v --module small_tile --out $(FLAT_TEST)/inputs/spare_tile.v
	@$(call flat_test,spare_ties,unannotated,FLAT_TILE_NETLIST=$(FLAT_TEST)/inputs/spare_tile.v)
	@$(call flat_test,spare_ties_left,,FLAT_TILE_NETLIST=$(FLAT_TEST)/inputs/spare_tile.v FLAT_LEAVE_SPARE_TIES=1)
	@grep "^LEFT OUT: 6 drivers" $(FLAT_TEST)/spare_ties_left/summary.txt \
	  || { echo "flat test: spare_ties_left gives no count and reason of the nets left out"; exit 1; }
	@$(call flat_test,spare_ties_logic,unannotated,FLAT_TILE_NETLIST=$(FLAT_TEST)/inputs/spare_tile.v \
	  FLAT_LEAVE_SPARE_TIES=1 FLAT_TILE_SPEF=$(FLAT_TEST)/inputs/unannotated.spef)

	@# A cell that no library holds
	@$(call flat_swap,unlinked) --instance middle_inverter --cell INVx9_ASAP7_75t_R
	@$(call flat_test,unlinked,unlinked,$(call flat_swapped,unlinked))

	@# Missing files
	@$(call flat_test,missing_spef,missing$(flat_comma)error,FLAT_TILE_SPEF=$(FLAT_TEST)/inputs/none.spef)
	@$(call flat_test,missing_netlist,missing$(flat_comma)error,FLAT_TOP_NETLIST=$(FLAT_TEST)/inputs/none.v)

	@# A SPEF that the reader refuses
	@$(flat_bad) spef $(FLAT_CASE)/small_tile.spef --break-syntax --out $(FLAT_TEST)/inputs/broken.spef
	@$(call flat_test,broken_spef,error,FLAT_TILE_SPEF=$(FLAT_TEST)/inputs/broken.spef)
	@echo "flat test: every bad input failed for its reasons"
