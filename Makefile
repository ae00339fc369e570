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
	@echo "make signoff     every level from a clean checkout to GDS, then sign-off and the project's own checks"
	@echo "make release     make signoff with the release bars, then make handoff"
	@echo "make signoff-checks  the project's own checks on the tile and the top of one run"
	@echo "make lost-count-bench  the LOST_COUNT counter to saturation (lost-count-mutants: its mutants)"
	@echo "make eco         the release 1.4 ECO on the release 1.3 top of RUN (eco-checks: its own checks)"

bench:
	signoff run signoff/ags_shard.toml --only lock,design,bench --out $(BUILD)/signoff/bench_ags_shard
	signoff run signoff/ags_tile.toml --only lock,design,bench --out $(BUILD)/signoff/bench_ags_tile

mutants:
	signoff run signoff/ags_shard.toml --only lock,design,bench,mutants --out $(BUILD)/signoff/mutants_ags_shard

ci:
	bash scripts/ci.sh

# Every level from a clean checkout to GDS, then sign-off and the project's own checks
# Each level's layout and views are built in run SIGNOFF_RUN: the tile, the release 1.3 top from
# rtl/ and the release 1.4 ECO on it. The tile and the ECO top are signed off (make shard-signoff
# still signs off the release 1.3 top alone). A failed build stops the run at once. A failed
# judgement, by the sign-off command or by one of the checks, leaves the others to run, and make
# fails at the end. Flat timing is held to 5 ps of setup and hold slack, as at each level.
SIGNOFF_RUN ?= main
signoff_at = RUN=$(SIGNOFF_RUN) TILE_RUN=$(SIGNOFF_RUN) SHARD_RUN=$(SIGNOFF_RUN)

signoff:
	@status=0; \
	$(MAKE) tile-views tile-final tile-def $(signoff_at) || exit 1; \
	$(MAKE) tile-signoff $(signoff_at) || status=1; \
	$(MAKE) shard-views shard-final shard-image-final $(signoff_at) || exit 1; \
	$(MAKE) eco-synth eco-layout eco-final eco-views eco-image-final eco-image-region $(signoff_at) || exit 1; \
	$(MAKE) eco-signoff $(signoff_at) || status=1; \
	$(MAKE) -k signoff-checks $(signoff_at) || status=1; \
	echo "make signoff: run $(SIGNOFF_RUN) $$( [ $$status -eq 0 ] && echo passed || echo FAILED)"; \
	exit $$status

# Release: the whole sign-off with its release bars, then the hand-off views of the same run
release:
	@$(MAKE) signoff SIGNOFF_RELEASE=1
	@$(MAKE) handoff RUN=$(SIGNOFF_RUN) TILE_RUN=$(SIGNOFF_RUN) SHARD_RUN=$(SIGNOFF_RUN)

.PHONY: signoff-checks
signoff-checks: scan-shift-tile scan-compare-tile spare-report-tile eco-checks
