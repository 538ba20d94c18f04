#!/usr/bin/env bash
# ------------------------------------------------------------------
# normalizer_gate.sh
# Bench runs with the tiles' normalizer gate check
# ------------------------------------------------------------------
# Usage: normalizer_gate.sh OUT [RTL [RUN...]]
#        normalizer_gate.sh --selftest OUT
# COLUMNS=8 builds with ATTN_COLUMNS defined as 8.

set -euo pipefail
columns=${COLUMNS:-16}

# ------------------------------------------------------------------
# Self-test
# ------------------------------------------------------------------
# The workload run must fail on a copy of the RTL whose u_tile0 has
# first_acc stuck at 0 in the normalizer gate's enable. That fault
# changes no port and no result, only eight openings of the gate.
if [ "${1:-}" = "--selftest" ]; then
    out=$2
    broken=$out/rtl
    rm -rf "$out" && mkdir -p "$broken"
    cp rtl/*.sv "$broken"/
    sed -e 's/^module attn_tile$/module attn_tile_first_stuck/' \
        -e 's/(last_acc | normalizer_busy | first_acc | ~rst_q)/(last_acc | normalizer_busy | 1'"'"'b0 | ~rst_q)/' \
        rtl/attn_tile.sv >"$broken/attn_tile_first_stuck.sv"
    sed -i 's/^  attn_tile u_tile0 (/  attn_tile_first_stuck u_tile0 (/' "$broken/fascia_attn.sv"
    grep -q "1'b0 | ~rst_q" "$broken/attn_tile_first_stuck.sv"
    grep -q "attn_tile_first_stuck u_tile0" "$broken/fascia_attn.sv"
    if bash "$0" "$out/check" "$broken" workload; then
        echo "normalizer gate self-test FAIL: the stuck first_acc passed"
        exit 1
    fi
    grep -q "ERROR .*u_tile0 normalizer gate: closed in a cycle with a first slot at the copy stage" \
        "$out/check/workload.log"
    grep -m1 "ERROR" "$out/check/workload.log"
    echo "normalizer gate self-test: the stuck first_acc failed"
    exit 0
fi

out=$1
rtl=${2:-rtl}
shift $(( $# < 2 ? $# : 2 ))
mkdir -p "$out"

# ------------------------------------------------------------------
# Build
# ------------------------------------------------------------------
design=$(python3 -c 'import glob, json, sys
rtl = sys.argv[1]
files = []
for pattern in json.load(open("design.json"))["files"]:
    found = sorted(glob.glob(rtl + pattern[len("rtl"):] if pattern.startswith("rtl/") else pattern))
    if not found:
        sys.exit("no file for " + pattern)
    files += [f for f in found if f not in files]
print(" ".join(files))' "$rtl")

verilator --binary --timing --timescale 1ns/1ps -j 4 \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
    --x-initial unique --x-assign unique -DATTN_COLUMNS="$columns" \
    --top-module fascia_attn_gates -o gates_bench --Mdir "$out/obj" \
    scripts/latency/sram_model.sv scripts/latency/icg_cell.sv scripts/latency/reset_flop_cell.sv \
    $design tb/fascia_attn_tb_pkg.sv tb/fascia_attn_tb.sv tb/fascia_attn_gates.sv \
    >"$out/verilate.log" 2>&1 || { tail -20 "$out/verilate.log"; exit 1; }

# ------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------
# Every run of design.json, or those named, with the sign-off's seed
mapfile -t runs < <(python3 -c 'import json, sys
runs = json.load(open("design.json"))["bench"]["plusargs"]
names = sys.argv[1:]
chosen = [p for p in runs if not names or p.split()[0][len("+test="):] in names]
if len(chosen) < len(names):
    sys.exit("unknown run in " + " ".join(names))
print("\n".join(chosen))' "$@")

failed=0
for plusargs in "${runs[@]}"; do
    name=${plusargs%% *}
    name=${name#+test=}
    log=$out/$name.log
    "$out/obj/gates_bench" +verilator+seed+1 $plusargs +period_ns=1.111 >"$log" 2>&1 || true
    openings=$(grep -c "^NOTE u_tile[0-7] normalizer gate: " "$log" || true)
    if [ "$(grep -v '^NOTE u_tile\|^- ' "$log" | tail -n 1)" = "BENCH PASS" ] && [ "$openings" -eq 8 ] \
        && ! grep -q "^ERROR\|BENCH FAIL\|Assertion failed\|%Error" "$log"; then
        echo "pass  $plusargs: $(grep "^NOTE u_tile0 normalizer gate" "$log" | cut -d: -f2-)"
    else
        failed=$((failed + 1))
        echo "FAIL  $plusargs: $(grep -m1 "^ERROR\|BENCH FAIL\|%Error" "$log" || echo "no verdict, see $log")"
    fi
done

echo "normalizer gate: $(( ${#runs[@]} - failed )) runs passed, $failed failed, COLUMNS = $columns"
[ "$failed" -eq 0 ]
