#!/usr/bin/env bash
# Four-state reset check of the shard

set -u -o pipefail
cd "$(dirname "$0")/.."

usage() {
    echo "usage: $0 --sim COMMAND --out DIR [--design FILE] [--rtl DIR] [--bench FILE] [--platform DIR]" \
        "[--drop FILE:TEXT --expect-unknown]" >&2
    exit 2
}

sim=""
out=""
design=design.json
rtl=rtl
bench=tb/ags_reset_xcheck_tb.sv
platform=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
drop=""
expect_unknown=0
while [ $# -gt 0 ]; do
    case $1 in
        --sim) sim=$2; shift 2 ;;
        --out) out=$2; shift 2 ;;
        --design) design=$2; shift 2 ;;
        --rtl) rtl=${2%/}; shift 2 ;;
        --bench) bench=$2; shift 2 ;;
        --platform) platform=$2; shift 2 ;;
        --drop) drop=$2; shift 2 ;;
        --expect-unknown) expect_unknown=1; shift ;;
        *) usage ;;
    esac
done
[ -n "$sim" ] && [ -n "$out" ] || usage

fail() {
    echo "reset-xcheck: FAIL: $*"
    exit 1
}

# Kit models of the SRAM and the clock gate, read where they lie
sram_model=$platform/verilog/fakeram_256x128.v
cell_models=$platform/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
for file in "$sram_model" "$cell_models" "$bench" "$design"; do
    [ -f "$file" ] || fail "missing $file"
done
mkdir -p "$out" || fail "cannot make $out"

# Copy the RTL without one reset line, for the check's own test
copy=$rtl
if [ -n "$drop" ]; then
    file=${drop%%:*}
    text=${drop#*:}
    rm -rf "$out/rtl" && cp -r "$rtl" "$out/rtl" || fail "cannot copy $rtl"
    line=$(grep -n -F -m 1 -- "$text" "$out/rtl/$file" | cut -d: -f1)
    [ -n "$line" ] || fail "no line '$text' in $rtl/$file"
    sed -i "${line}d" "$out/rtl/$file"
    echo "reset-xcheck: $file without line $line ($text)"
    copy=$out/rtl
fi

# File list: the design's RTL in its order, the models, the testbench
# Every file of the design must lie in the RTL folder, so that a patched copy is read whole and
# nothing of rtl/ slips in beside it.
python3 - "$design" "$rtl" "$copy" "$out/files.f" "$sram_model" "$cell_models" "$bench" <<'EOF' \
    || fail "cannot write the file list"
import json
import os
import sys
design, rtl, copy, listing, sram, cells, bench = sys.argv[1:]
files = json.load(open(design))["files"]
outside = [name for name in files if os.path.dirname(os.path.normpath(name)) != os.path.normpath(rtl)]
if outside:
    sys.exit(f"reset-xcheck: {len(outside)} files of {design} lie outside {rtl}, {outside[0]} among them")
lines = [os.path.join(copy, os.path.basename(name)) for name in files]
missing = [line for line in lines if not os.path.isfile(line)]
if missing:
    sys.exit(f"reset-xcheck: no file {missing[0]}")
lines += [sram, "-v " + cells, bench]
open(listing, "w").write("\n".join(lines) + "\n")
print(f"reset-xcheck: {len(files)} files of {design} from {copy}, bench {bench}")
EOF

echo "reset-xcheck: simulating $copy in four states, log in $out/sim.log"
$sim -f "$out/files.f" --top ags_reset_xcheck_tb > "$out/sim.log" 2>&1
status=$?
unknown=$(grep -c "is unknown" "$out/sim.log")
summary=$(grep -E "^XCHECK (PASS|FAIL)" "$out/sim.log" | tail -n 1)
grep -E "^(reset check|cycle [0-9]+: [A-Za-z])" "$out/sim.log"
grep -m 5 "is unknown" "$out/sim.log"

# Judge the run; a run that did not reach its summary fails either way
[ -n "$summary" ] || fail "the simulation ended without its summary (exit $status)"
if [ "$expect_unknown" = 1 ]; then
    [ "$status" != 0 ] && [ "$unknown" -gt 0 ] && [ "${summary% *}" != "XCHECK PASS" ] \
        || fail "the copy without a reset passed (exit $status, $unknown reports of unknown outputs)"
    echo "reset-xcheck: PASS: the copy without a reset failed as it must, with $unknown reports of unknown outputs"
else
    [ "$status" = 0 ] && [ "$summary" = "XCHECK PASS" ] && [ "$unknown" = 0 ] \
        || fail "$summary (exit $status, $unknown reports of unknown outputs)"
    echo "reset-xcheck: PASS: no control output unknown after the resets"
fi
