#!/usr/bin/env bash
# ------------------------------------------------------------------
# ci.sh
# Continuous-integration checks of every landing
# ------------------------------------------------------------------
# The tile flow and the top's synthesis run in the background while the
# function checks run, so the whole takes about twenty minutes.

set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
missed=()

# step NAME COMMAND...: run one check, log it, count it
step() {
    local name=$1
    shift
    local log=build/ci/$name.log
    local start=$SECONDS
    if "$@" >"$log" 2>&1; then
        passed=$((passed + 1))
        echo "pass  $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        missed+=("$name")
        echo "FAIL  $name ($((SECONDS - start)) s), last lines of $log:"
        tail -n 25 "$log" | sed 's/^/      /'
    fi
}

# ------------------------------------------------------------------
# Background: tile through placement, then the top
# ------------------------------------------------------------------
# The top reads the tile's abstract views, so it follows the tile. The
# placements run at the release's fixed thread counts, so that CI checks
# the placed databases that the release builds.
(
    make --no-print-directory tile-place >build/ci/tile-place.log 2>&1
    echo $? >build/ci/tile-place.rc
    make --no-print-directory tile-views top-place >build/ci/top-place.log 2>&1
    echo $? >build/ci/top-place.rc
) &
flow_job=$!

# ------------------------------------------------------------------
# Foreground: model, cases, function
# ------------------------------------------------------------------
step model-test make --no-print-directory model-test
step cases-check make --no-print-directory cases-check
step function make --no-print-directory JOBS=6 function
step assertions make --no-print-directory assertions
step gate-selftest make --no-print-directory gate-selftest
step retry-selftest python3 -B -m pytest -p no:cacheprovider -q flow/fascia_attn/test_local_retry.py

# ------------------------------------------------------------------
# Placed tile and top
# ------------------------------------------------------------------
wait "$flow_job"
step tile-place test "$(cat build/ci/tile-place.rc 2>/dev/null)" = 0
step tile-gate make --no-print-directory tile-gate
step tile-early make --no-print-directory tile-early-ci
step floorplan-check make --no-print-directory floorplan-check
step floorplan-check-selftest make --no-print-directory floorplan-check-selftest
step top-place test "$(cat build/ci/top-place.rc 2>/dev/null)" = 0
step top-gate make --no-print-directory top-gate
step top-early make --no-print-directory top-early-ci
step top-floorplan-check make --no-print-directory top-floorplan-check

if [ "$failed" -gt 0 ]; then
    echo "missed: ${missed[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
