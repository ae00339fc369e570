# Own checks of the release 1.4 top
# Use: make -k eco-checks RUN=main TILE_RUN=main, or one of the eco- targets below. Each runs the
# project's check on the ECO's top of run RUN and the patched RTL, against the release 1.3 top of the
# same run.

ECO_CHECK_DIR ?= build/eco/$(RUN)
ECO_BASE_DIR ?= build/flow_shard/$(RUN)
ECO_CHECK_SRC ?= $(BUILD)/eco/src
ECO_CHECK_DESIGN ?= designs/ags_shard_eco.json

# Flat slack margin of the release, and the largest move of skew and latest sink from release 1.3
ECO_FLAT_MARGIN ?= 5
ECO_CLOCK_WITHIN ?= 0.5
ECO_FLAT_DIR ?= build/flat_eco/$(RUN)

eco_check_make = $(MAKE) --no-print-directory TILE_RUN=$(TILE_RUN) SHARD_RUN=$(RUN)

.PHONY: eco-checks eco-flat eco-layout-checks eco-scan-shift eco-reset-xcheck eco-reset-xcheck-selftest \
  eco-base-sums layout-sums-test

eco-checks: eco-base-sums eco-used-spares eco-new-paths eco-reset-xcheck eco-scan-shift scan-compare-eco eco-layout-checks \
  eco-flat spare-report-eco eco-netlist-bench mask-list

# Flat timing and clock arrival, with the clock figures of release 1.3 as the reference
# The release 1.3 top's own verdict does not count here: only its figures are read, and a run
# that leaves none fails the comparison.
eco-flat:
	@rm -f $(ECO_FLAT_DIR)/release_1.3/clock.json
	@$(eco_check_make) flat-clock FLAT_SHARD_DIR=$(ECO_BASE_DIR) FLAT_DIR=$(ECO_FLAT_DIR)/release_1.3 \
	  FLAT_TITLE="Clock arrival of the release 1.3 top $(ECO_BASE_DIR), tile run $(TILE_RUN)" \
	  || echo "eco-flat: the release 1.3 top's clock check failed, see $(ECO_FLAT_DIR)/release_1.3/clock.txt"
	@$(eco_check_make) flat FLAT_SHARD_DIR=$(ECO_CHECK_DIR) FLAT_DIR=$(ECO_FLAT_DIR) FLAT_MARGIN=$(ECO_FLAT_MARGIN) \
	  FLAT_REFERENCE=$(ECO_FLAT_DIR)/release_1.3/clock.json FLAT_WITHIN=$(ECO_CLOCK_WITHIN) \
	  FLAT_TITLE="Flat timing of the release 1.4 top $(ECO_CHECK_DIR), tile run $(TILE_RUN)"

# Layout targets, with the tile of TILE_RUN and the routed ECO top
eco-layout-checks:
	@$(eco_check_make) -k layout-checks LAYOUT_SHARD=$(ECO_CHECK_DIR)/ags_shard SHARD_STAGE=final \
	  LAYOUT_BUILD=$(BUILD)/layout_checks_eco/$(RUN)

# Scan shift through every chain of the routed ECO top
eco-scan-shift:
	@$(eco_check_make) scan-shift-shard SCAN_SHARD_NETLIST=$(ECO_CHECK_DIR)/ags_shard.final.v \
	  SCAN_SHARD_OUT=$(SCAN_BUILD)/shard_eco_$(RUN)

# Four-state start of the patched RTL, with the patched testbench
eco_xcheck = XCHECK_DESIGN=$(ECO_CHECK_DESIGN) XCHECK_RTL=$(ECO_CHECK_SRC)/rtl \
  XCHECK_BENCH=$(ECO_CHECK_SRC)/tb/ags_reset_xcheck_tb.sv

eco-reset-xcheck: eco-src
	@$(MAKE) --no-print-directory reset-xcheck $(eco_xcheck) XCHECK_OUT=$(BUILD)/xcheck_eco/rtl

eco-reset-xcheck-selftest: eco-src
	@$(MAKE) --no-print-directory reset-xcheck-selftest $(eco_xcheck) XCHECK_SELFTEST_OUT=$(BUILD)/xcheck_eco/no_state_reset

# The tile and the release 1.3 top of the run, against the release 1.3 layouts by content checksum
ECO_BASE_SUMS := eco/release-1.3.sums

eco-base-sums:
	@$(PYTHON) scripts/layout_sums.py --name ags_tile --table $(ECO_BASE_SUMS) \
	  --def build/flow/ags_tile/$(TILE_RUN)/ags_tile.final.def --gds $(TILE_GDS)
	@$(PYTHON) scripts/layout_sums.py --name ags_shard --table $(ECO_BASE_SUMS) \
	  --def $(ECO_BASE_DIR)/ags_shard.final.def --gds $(ECO_BASE_DIR)/results/asap7/ags_shard/base/6_final.gds

layout-sums-test:
	@$(PYTHON) tests/cases/layout_sums/run_cases.py
