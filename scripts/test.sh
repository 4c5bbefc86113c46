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

source scripts/steps.sh

# ============================================================================
# Sources, model and bench
# ============================================================================

# The function checks build their own simulators and run beside the flow.
step sram_view make --no-print-directory sram-view
step function_top signoff run signoff/d2drx.toml --only lock,design,bench,mutants,coverage \
    --out "$logs/function_top" &
step function_chan signoff run signoff/d2drx_chan.toml --only lock,design,bench,coverage \
    --out "$logs/function_chan" &
step lint make --no-print-directory lint
step model python3 -m pytest -q -p no:cacheprovider tests/model
step xsim make --no-print-directory xsim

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
step case_xsim make --no-print-directory xsim-case
step case_layout make --no-print-directory layout-checks-case

# The scan case breaks chains in the partition placed by flow_chan
step case_scan_shift make --no-print-directory scan-shift-case

wait

# ============================================================================
# Summary
# ============================================================================
summarize test 15
