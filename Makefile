# YUCCA-AGS build

SHELL := /bin/bash
.DEFAULT_GOAL := help

BUILD ?= build
JOBS ?= 8

-include mk/*.mk

# sign-off by level
SIGNOFF_LEVELS := ags_tile ags_shard

.PHONY: help bench mutants early ci signoff release

help:
	@echo "make ci          checks that run on every change (the README's test command)"
	@echo "make bench       testbench runs on the RTL through the sign-off command, both levels"
	@echo "make model       Murphi models of the ring and the sequencer (outside CI)"
	@echo "make model-test  reference model unit tests"
	@echo "make signoff     both levels from a clean checkout to GDS, sign-off at both grades and the project's own checks"
	@echo "make release     make signoff with the release bars, then make handoff"
	@echo "make signoff-checks  the project's own checks on the tile and the top of one run"
	@echo "make lost-count-bench  the LOST_COUNT counter to saturation (lost-count-mutants: its mutants)"

bench:
	signoff run signoff/ags_shard.toml --only lock,design,bench --out $(BUILD)/signoff/bench_ags_shard
	signoff run signoff/ags_tile.toml --only lock,design,bench --out $(BUILD)/signoff/bench_ags_tile

mutants:
	signoff run signoff/ags_shard.toml --only lock,design,bench,mutants --out $(BUILD)/signoff/mutants_ags_shard

ci:
	bash scripts/ci.sh

# Every level from a clean checkout to GDS, then sign-off at both grades and the project's own checks
# Both levels are built once, in run SIGNOFF_RUN, on FLOW_JOBS threads, and that one layout is
# signed off at 1.125 GHz (ags_tile, ags_shard) and at 1.25 GHz (ags_tile_1250, ags_shard_1250).
# The flow repeats a layout exactly only at the same thread count, so FLOW_JOBS is pinned. The
# two grades' sign-offs of a level run side by side, and the top's build runs beside the tile's
# sign-offs. A failed build stops the run at once. A failed judgement, by the sign-off command or
# by one of the checks, leaves the others to run, and make fails at the end.
SIGNOFF_RUN ?= main
FLOW_JOBS ?= 6
TILE_SIGNOFF_JOBS ?= 4
SHARD_SIGNOFF_JOBS ?= 7
signoff_at = RUN=$(SIGNOFF_RUN) TILE_RUN=$(SIGNOFF_RUN) SHARD_RUN=$(SIGNOFF_RUN)
signoff_log = build/signoff/logs

# One configuration's whole sign-off, called directly once the layout is built
# Two makes that check the same layout prerequisites side by side race on the flow's input sums:
# in the release run of d642758 one of them stopped before its sign-off began.
# $(call signoff_run,CONFIGURATION,THREADS)
signoff_run = signoff run signoff/$(1).toml -D run=$(SIGNOFF_RUN) $(if $(findstring shard,$(1)),-D tile_run=$(SIGNOFF_RUN)) \
  $(signoff_flags) --out build/signoff/$(1)_full -j $(2)

signoff:
	@mkdir -p $(signoff_log); status=0; \
	$(MAKE) tile-views tile-final tile-def $(signoff_at) NUM_CORES=$(FLOW_JOBS) || exit 1; \
	$(call signoff_run,ags_tile,$(TILE_SIGNOFF_JOBS)) > $(signoff_log)/ags_tile.log 2>&1 & tile_1125=$$!; \
	$(call signoff_run,ags_tile_1250,$(TILE_SIGNOFF_JOBS)) > $(signoff_log)/ags_tile_1250.log 2>&1 & tile_1250=$$!; \
	$(MAKE) shard-views shard-final shard-image-final $(signoff_at) NUM_CORES=$(FLOW_JOBS) || { wait; exit 1; }; \
	wait $$tile_1125 || status=1; tail -3 $(signoff_log)/ags_tile.log; \
	wait $$tile_1250 || status=1; tail -3 $(signoff_log)/ags_tile_1250.log; \
	$(call signoff_run,ags_shard,$(SHARD_SIGNOFF_JOBS)) > $(signoff_log)/ags_shard.log 2>&1 & shard_1125=$$!; \
	$(call signoff_run,ags_shard_1250,$(SHARD_SIGNOFF_JOBS)) > $(signoff_log)/ags_shard_1250.log 2>&1 & shard_1250=$$!; \
	wait $$shard_1125 || status=1; tail -3 $(signoff_log)/ags_shard.log; \
	wait $$shard_1250 || status=1; tail -3 $(signoff_log)/ags_shard_1250.log; \
	$(MAKE) -k signoff-checks $(signoff_at) || status=1; \
	$(MAKE) -k grade-checks GRADE=1125 $(signoff_at) || status=1; \
	$(MAKE) -k grade-checks GRADE=1250 $(signoff_at) || status=1; \
	echo "make signoff: run $(SIGNOFF_RUN) $$( [ $$status -eq 0 ] && echo passed || echo FAILED)"; \
	exit $$status

# Release: the whole sign-off with its release bars, then the hand-off views of the same run
# The views are built after a failed judgement too, so that the run shows every miss; make still
# fails at the end.
release:
	@status=0; \
	$(MAKE) signoff SIGNOFF_RELEASE=1 || status=1; \
	$(MAKE) handoff RUN=$(SIGNOFF_RUN) TILE_RUN=$(SIGNOFF_RUN) SHARD_RUN=$(SIGNOFF_RUN) || status=1; \
	echo "make release: run $(SIGNOFF_RUN) $$( [ $$status -eq 0 ] && echo passed || echo FAILED)"; \
	exit $$status

# Own checks of one run: those that do not depend on the grade once, and the timing, power and
# drop checks at each grade (make grade-checks GRADE=1125 or 1250)
.PHONY: signoff-checks grade-checks
signoff-checks: scan-shift-tile scan-shift-shard scan-compare-tile scan-compare-shard reset-xcheck spare-report \
  tile-pin-positions layout-checks reset-reach

grade-checks: flat grade-figures
