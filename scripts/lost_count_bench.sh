#!/usr/bin/env bash
# LOST_COUNT counter bench

set -u -o pipefail
cd "$(dirname "$0")/.."

usage() {
    echo "usage: $0 --sim COMMAND --module FILE --out DIR [--drop TEXT --expect-fail]" >&2
    exit 2
}

sim=""
module=""
out=""
drop=""
expect_fail=0
bench=tests/unit/tb_core_events_count.sv
while [ $# -gt 0 ]; do
    case $1 in
        --sim) sim=$2; shift 2 ;;
        --module) module=$2; shift 2 ;;
        --out) out=$2; shift 2 ;;
        --drop) drop=$2; shift 2 ;;
        --expect-fail) expect_fail=1; shift ;;
        *) usage ;;
    esac
done
[ -n "$sim" ] && [ -n "$module" ] && [ -n "$out" ] || usage

fail() {
    echo "lost-count-bench: FAIL: $*"
    exit 1
}

for file in "$module" "$bench"; do
    [ -f "$file" ] || fail "missing $file"
done
rm -rf "$out" && mkdir -p "$out" || fail "cannot make $out"

# Copy the module without one piece of text, for the bench's own test
if [ -n "$drop" ]; then
    cp "$module" "$out/ags_core_events.sv" || fail "cannot copy $module"
    line=$(grep -n -F -m 1 -- "$drop" "$out/ags_core_events.sv" | cut -d: -f1)
    [ -n "$line" ] || fail "no text '$drop' in $module"
    TEXT=$drop perl -i -pe 'if ($. == '"$line"') { s/\Q$ENV{TEXT}\E//; }' "$out/ags_core_events.sv"
    ! grep -q -F -- "$drop" "$out/ags_core_events.sv" || fail "'$drop' is still in the copy"
    echo "lost-count-bench: copy of $module without '$drop' on line $line"
    module=$out/ags_core_events.sv
fi

echo "lost-count-bench: simulating $module, log in $out/sim.log"
$sim "$module" "$bench" --top tb_core_events_count > "$out/sim.log" 2>&1
status=$?
errors=$(grep -c "^ERROR cycle" "$out/sim.log")
summary=$(grep -o -E "COUNTER (PASS|FAIL).*" "$out/sim.log" | tail -n 1)
grep -E "^cycle [0-9]+:" "$out/sim.log"
grep -m 5 "^ERROR cycle" "$out/sim.log"

# Judge the run; a run that did not reach its summary fails either way
[ -n "$summary" ] || fail "the simulation ended without its summary (exit $status)"
if [ "$expect_fail" = 1 ]; then
    [ "$status" != 0 ] && [ "$errors" -gt 0 ] && [ "$summary" != "COUNTER PASS" ] \
        || fail "the defective copy passed (exit $status, $errors errors)"
    echo "lost-count-bench: PASS: the copy without '$drop' failed as it must ($summary)"
else
    [ "$status" = 0 ] && [ "$summary" = "COUNTER PASS" ] && [ "$errors" = 0 ] \
        || fail "$summary (exit $status, $errors errors)"
    echo "lost-count-bench: PASS: exact steps, saturation at 65,535 and its hold, and the core reset"
fi
