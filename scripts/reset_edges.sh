#!/usr/bin/env bash
# Core reset edge bench runs

set -u -o pipefail
cd "$(dirname "$0")/.."

usage() {
    echo "usage: $0 --sim COMMAND --out DIR [--design FILE] [--rtl DIR | --commit REV] [--platform DIR]" \
        "[--expect-fail RUN,...]" >&2
    exit 2
}

sim=""
out=""
design=design.json
rtl=rtl
commit=""
platform=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
expect_fail=""
bench=tb/ags_reset_edges_tb.sv
top=ags_reset_edges_tb
while [ $# -gt 0 ]; do
    case $1 in
        --sim) sim=$2; shift 2 ;;
        --out) out=$2; shift 2 ;;
        --design) design=$2; shift 2 ;;
        --rtl) rtl=${2%/}; shift 2 ;;
        --commit) commit=$2; shift 2 ;;
        --platform) platform=$2; shift 2 ;;
        --expect-fail) expect_fail=$2; shift 2 ;;
        *) usage ;;
    esac
done
[ -n "$sim" ] && [ -n "$out" ] || usage

fail() {
    echo "reset-edges: FAIL: $*"
    exit 1
}

# Runs: name and plusargs, each at both clk_div_en phases
runs=(
    "load_edge_p0|+test=load_edge +phase=0"
    "load_edge_p1|+test=load_edge +phase=1"
    "load_edge_late_p0|+test=load_edge +phase=0 +reset_delay=1"
    "load_edge_late_p1|+test=load_edge +phase=1 +reset_delay=1"
    "reset_start_p0|+test=reset_start +phase=0"
    "reset_start_p1|+test=reset_start +phase=1"
)

sram_model=$platform/verilog/fakeram_256x128.v
cell_models=$platform/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
for file in "$sram_model" "$cell_models" "$bench" "$design"; do
    [ -f "$file" ] || fail "missing $file"
done
rm -rf "$out" && mkdir -p "$out" || fail "cannot make $out"

# Take the RTL of another commit, file by file as the design lists it
if [ -n "$commit" ]; then
    rtl=$out/rtl
    mkdir -p "$rtl"
    for name in $(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design"); do
        git show "$commit:$name" > "$rtl/$(basename "$name")" || fail "no $name in $commit"
    done
    echo "reset-edges: RTL of $commit in $rtl"
fi

# The kit's SRAM model ORs each write into the old word; the copy replaces it, as the SRAM does
merged_write='mem[addr_in] <= (wd_in) | (mem[addr_in]);'
[ "$(grep -c -F -- "$merged_write" "$sram_model")" = 1 ] || fail "$sram_model no longer has the write that ORs the old word"
sed 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' "$sram_model" > "$out/fakeram_256x128.v"
grep -q -F 'mem[addr_in] <= wd_in;' "$out/fakeram_256x128.v" || fail "cannot correct the write of $sram_model"

# File list: the design's RTL from one folder, the models, the shard bench's parts and this bench
python3 - "$design" "$rtl" "$out/files.f" "$out/fakeram_256x128.v" "$cell_models" "$bench" <<'EOF' \
    || fail "cannot write the file list"
import json
import os
import sys
design, rtl, listing, sram, cells, bench = sys.argv[1:]
description = json.load(open(design))
lines = [os.path.join(rtl, os.path.basename(name)) for name in description["files"]]
missing = [line for line in lines if not os.path.isfile(line)]
if missing:
    sys.exit(f"reset-edges: no file {missing[0]}")
top_file = "tb/" + description["bench"]["top"] + ".sv"
parts = [name for name in description["bench"]["files"] if name != top_file]
if len(parts) != len(description["bench"]["files"]) - 1:
    sys.exit(f"reset-edges: {top_file} is not among the bench files of {design}")
lines = [sram, "-v " + cells] + lines + parts + [bench]
open(listing, "w").write("\n".join(lines) + "\n")
EOF
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$design") \
    || fail "no clock period in $design"
echo "reset-edges: $top on $rtl, logs in $out"

# Run each, and show its outcome lines and first errors as it finishes
failed=()
passed=()
for entry in "${runs[@]}"; do
    name=${entry%%|*}
    plusargs=${entry#*|}
    log=$out/$name.log
    $sim -f "$out/files.f" --top $top $plusargs "+period_ns=$period" > "$log" 2>&1
    status=$?
    grep -E "^\[[0-9]+\] (load_edge|reset_start):" "$log" | sed "s/^/  $name /"
    grep -m 10 -E "^ERROR" "$log" | sed "s/^/  $name /"
    if [ $status -eq 0 ] && [ "$(tail -n 1 "$log")" = "BENCH PASS" ] && ! grep -q -E "^ERROR|BENCH FAIL" "$log"; then
        echo "reset-edges: $name PASS"
        passed+=("$name")
    else
        echo "reset-edges: $name FAIL (exit $status, $log)"
        failed+=("$name")
    fi
done

# Judge: every run passes, or, with --expect-fail, exactly the listed runs fail
if [ -n "$expect_fail" ]; then
    wanted=$(tr ',' '\n' <<< "$expect_fail" | sort | tr '\n' ' ')
    got=$(printf '%s\n' "${failed[@]}" | sed '/^$/d' | sort | tr '\n' ' ')
    [ "$got" = "$wanted" ] || fail "expected exactly ${wanted}to fail, failed: ${got:-none}"
    echo "reset-edges: PASS: exactly ${wanted}failed, as expected"
    exit 0
fi
[ ${#failed[@]} -eq 0 ] || fail "${#failed[@]} of ${#runs[@]} runs failed: ${failed[*]}"
echo "reset-edges: PASS: ${#passed[@]} of ${#runs[@]} runs"
