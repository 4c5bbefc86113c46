#!/usr/bin/env bash
# ============================================================================
# test.sh : project test suite, as run by CI
# ============================================================================

set -u
cd "$(dirname "$0")/.."

threads=${THREADS:-8}
logs=build/test
rm -rf "$logs"
mkdir -p "$logs"

# Each step writes its log and exit code under build/test
step() {
    local name=$1
    shift
    "$@" > "$logs/$name.log" 2>&1
    echo $? > "$logs/$name.rc"
}

# ============================================================================
# Sources, model and bench
# ============================================================================

# The function checks build their own simulators and run beside the flow.
step function_top signoff run signoff/d2drx.toml --only lock,design,bench,mutants \
    --out "$logs/function_top" &
step function_chan signoff run signoff/d2drx_chan.toml --only lock,design,bench \
    --out "$logs/function_chan" &
step lint make --no-print-directory lint
step model python3 -m pytest -q -p no:cacheprovider tests/model

# ============================================================================
# Flow
# ============================================================================

# The partition through global placement, its CI checks and early sign-off
step flow_chan env CI_CORES="$threads" bash scripts/ci_flow.sh

# The top from its synthesized netlist, the partition as a black box
step flow_top make --no-print-directory top-early-ci THREADS=4

# Each check of the project's own is seen to fail on a broken input
step case_floorplan make --no-print-directory chan-check-case
step case_ci make --no-print-directory chan-ci-case

wait

# ============================================================================
# Summary
# ============================================================================
passed=0
failed=0
for rc in "$logs"/*.rc; do
    name=$(basename "$rc" .rc)
    if [ "$(cat "$rc")" = 0 ]; then
        passed=$((passed + 1))
        echo "PASS  $name"
    else
        failed=$((failed + 1))
        echo "FAIL  $name (see $logs/$name.log)"
        tail -n 15 "$logs/$name.log" | sed 's/^/      /'
    fi
done
echo "test: $passed passed, $failed failed"
[ "$failed" = 0 ]
