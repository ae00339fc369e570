#!/usr/bin/env bash
# Continuous integration checks

set -u
cd "$(dirname "$0")/.."

mkdir -p build/ci
passed=0
failed=0
failures=()

# run one named step, keep its log
step() {
    local name=$1
    shift
    local log=build/ci/$name.log
    local start=$SECONDS
    echo "=== $name: $*"
    if "$@" >"$log" 2>&1; then
        passed=$((passed + 1))
        echo "--- $name passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "--- $name FAILED in $((SECONDS - start)) s, last lines of $log:"
        tail -n 30 "$log"
    fi
}

# Pin the thread counts, so that runs repeat exactly
cores=${CI_CORES:-12}
flow_cores=${CI_FLOW_CORES:-8}

# Reference model and its committed cases
step model_test make model-test

# Testbench on the RTL with line and branch coverage, and mutants at the top, where the bench stands
step bench_ags_shard signoff run signoff/ags_shard.toml --only lock,design,bench,coverage,mutants -j "$cores" --out build/ci/bench_ags_shard
step bench_ags_tile signoff run signoff/ags_tile.toml --only lock,design,bench,coverage -j "$cores" --out build/ci/bench_ags_tile

# LOST_COUNT counter to saturation, and the bench's test on copies without saturation and without reset
step lost_count_bench make lost-count-bench
step lost_count_bench_test make lost-count-bench-test

# Clear of LOST_COUNT on the counter alone, and the mutant script's test on a clear that no bench reaches
step clear_counter make clear-counter
step clear_mutants_test make clear-mutants-test

# A load beat and CTRL.START against a core reset, at both clk_div_en phases
step reset_edges make reset-edges
# The reset reach judge on reports of the release 1.5 and the mended netlist, and on a cut report
step reset_reach_test make reset-reach-test

# Tile through global placement: constraint, supply and floorplan checks, equivalence, early sign-off
step tile_flow make tile-ci RUN=ci NUM_CORES="$flow_cores"

# Scan shift through the tile's stitched chain, and the check's own test on defective copies
step scan_shift_tile make scan-shift-tile TILE_RUN=ci SCAN_TILE_STAGE=gp
step scan_shift_test make scan-shift-test TILE_RUN=ci SCAN_TILE_STAGE=gp
step scan_compare_test make scan-compare-test TILE_RUN=ci SCAN_TILE_STAGE=gp

# Spare inventory on a small layout and its bad copies, then the spares of the placed tile
step spare_report_test make spare-report-test
step spare_report_placed make spare-report-placed TILE_RUN=ci

# Top synthesized with the tile as a hardened block, then its early sign-off on that netlist
step shard_synth make shard-synth RUN=ci NUM_CORES="$flow_cores"
step shard_early signoff run signoff/ags_shard.toml -D run=ci --early build/flow_shard/ci/synth/ags_shard.v -j "$cores" --out build/ci/early_ags_shard

# The top's floorplan check must reject its bad layout
step shard_floorplan_check make shard-check-floorplan-test
# The tiles' west and east pins at their release 1.4 places on the die, on small cases and bad copies
step tile_pin_positions_test make tile-pin-positions-test

# Layout targets on the files built above, and the checks' own tests on bad inputs
step layout_checks_test make layout-checks-test
step layout_checks_ci make layout-checks-ci TILE_RUN=ci SHARD_RUN=ci

# Flat timing and clock checks across the hierarchy, on a small case and its bad copies
step flat_test make flat-test
# Sign-off figures at each grade on small reports and bad copies, and the grade's design descriptions
step grade_figures_test make grade-figures-test
step grade_designs_test make grade-designs-test

# Hand-off constraint checks and the pin comparison on small cases and their bad copies
step handoff_test make handoff-test
step handoff_pins_test make handoff-pins-test

# Clock-gating report on a small case, and its failure on an unreadable activity line
step clock_gating_test make clock-gating-test

# Four-state reset check, and its own test on a copy without the sequencer's reset
step reset_xcheck make reset-xcheck
step reset_xcheck_test make reset-xcheck-selftest

echo
for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
