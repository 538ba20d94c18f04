#!/usr/bin/env bash
# ------------------------------------------------------------------
# trace_run.sh
# One bench run into a trace file
# ------------------------------------------------------------------
# Usage: trace_run.sh BENCH RUN TRACE

set -euo pipefail
bench=$1
run=$2
trace=$3
log=${trace%.vcd}.log

# plusargs as sign-off runs the bench
plusargs=$(python3 -c 'import json, sys
runs = json.load(open("design.json"))["bench"]["plusargs"]
print(next(p for p in runs if p.split()[0] == "+test=" + sys.argv[1]))' "$run") \
  || { echo "no bench run $run in design.json"; exit 1; }

# run, then require the bench's own verdict
mkdir -p "$(dirname "$trace")"
rm -f "$trace"
echo "trace $plusargs -> $trace"
"$bench" +verilator+seed+1 $plusargs +period_ns=1.111 +trace="$trace" >"$log" 2>&1 || true
grep -qx "BENCH PASS" "$log" || { echo "bench run $run failed, see $log"; exit 1; }
[ -s "$trace" ] || { echo "no trace written for $run"; exit 1; }
