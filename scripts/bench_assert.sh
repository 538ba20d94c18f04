#!/usr/bin/env bash
# ------------------------------------------------------------------
# bench_assert.sh
# Runs every bench run with the RTL assertions compiled in
# ------------------------------------------------------------------
# The sign-off bench builds without --assert. Verilator 5.046 compiles
# immediate and concurrent assertions in without that flag too (a
# one-module probe with a failing assert property stopped with
# 'Assertion failed' both with and without it), so the RTL's SVA
# (operand hold, result SRAM ports, group latency) is evaluated in the
# sign-off bench as well. This script rebuilds the same bench, from the
# build command that a signoff function run left in FOLDER, with
# --assert named, so that the result does not rest on that default. It
# builds it at COLUMNS = 16 and with ATTN_COLUMNS defined as 8, and runs
# each plusargs entry of design.json on both.
# Usage: bench_assert.sh FOLDER OUT

set -euo pipefail
source_folder=$1
out=$2
command_file=$source_folder/bench/build.log.cmd
[ -f "$command_file" ] || { echo "missing $command_file"; exit 1; }
mkdir -p "$out"

# runs
python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' >"$out/runs.txt"

failed=0
passed=0
for columns in 16 8; do
    obj=$out/c$columns

    # build with assertions
    defines=""
    [ "$columns" = 16 ] || defines="-DATTN_COLUMNS=$columns"
    sed -n 1p "$command_file" | sed "s#--Mdir [^ ]*#--Mdir $obj/obj --assert $defines#; s#^cd [^&]*&& ##" >"$out/build_c$columns.sh"
    grep -q -- "--assert" "$out/build_c$columns.sh"
    mkdir -p "$obj"
    bash "$out/build_c$columns.sh" >"$obj/verilate.log" 2>&1
    make -s -C "$obj/obj" -f Vbench.mk -j 4 OPT_FAST=-O1 >"$obj/make.log" 2>&1

    # every run
    while read -r plusargs; do
        name=$(echo "$plusargs" | tr -d '+' | tr ' =' '_-')
        log=$obj/$name.log
        "$obj/obj/bench" +verilator+seed+1 $plusargs +period_ns=1.111 >"$log" 2>&1 || true
        if grep -q "Assertion failed\|BENCH FAIL" "$log" || ! grep -qx "BENCH PASS" "$log"; then
            failed=$((failed + 1))
            echo "FAIL  c$columns $plusargs: $(grep -m1 'Assertion failed\|BENCH FAIL\|Error' "$log")"
        else
            passed=$((passed + 1))
            echo "pass  c$columns $plusargs"
        fi
    done <"$out/runs.txt"
done

echo "assertions: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
