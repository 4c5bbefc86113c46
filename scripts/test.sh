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

step sram_view make --no-print-directory sram-view

# ============================================================================
# Checks beside the partition flow
# ============================================================================

# Steps off the partition's long path run at a lower priority and take the
# cores that the flow leaves idle. Proofs and mutant runs are limited in CPU
# time rather than wall time, which keeps their verdicts independent of the
# priority.
background="nice -n 10"

step function_top $background signoff run signoff/d2drx.toml --only lock,design,bench,mutants,coverage \
    --out "$logs/function_top" &
step function_chan $background signoff run signoff/d2drx_chan.toml --only lock,design,bench,coverage \
    --out "$logs/function_chan" &

# Release 1.1: the patched sources, their bench and model, and the 1.1
# bench on release 1.0's RTL, whose revision run must fail
{
    step rel11_src $background make --no-print-directory rel11-src
    step function_rel11 $background signoff run signoff/d2drx_rel11.toml --only lock,design,bench \
        --out "$logs/function_rel11"
    step rel11_model $background make --no-print-directory rel11-model
} &
step rel11_bench_1v0 $background make --no-print-directory rel11-bench-1v0 &

# Release 1.2: the patched sources, their bench and the partition's design
# description, and the 1.2 bench on release 1.1's RTL, whose runs with the
# new cases must fail
{
    step rel12_src $background make --no-print-directory rel12-src
    step function_rel12 $background signoff run signoff/d2drx_rel12.toml --only lock,design,bench \
        --out "$logs/function_rel12"
    step design_chan_rel12 $background signoff run signoff/d2drx_chan_rel12.toml --only lock,design \
        --out "$logs/design_chan_rel12"
} &
step rel12_bench_1v1 $background make --no-print-directory rel12-bench-1v1 &

# The top from its synthesized netlist, the partition as a black box
step flow_top $background make --no-print-directory top-early-ci THREADS=4 &

# Sources, model, four-state reset and the cases that need no flow
{
    step lint $background make --no-print-directory lint
    step model $background python3 -m pytest -q -p no:cacheprovider tests/model
    step xsim $background make --no-print-directory xsim
    step case_floorplan $background make --no-print-directory chan-check-case
    step case_xsim $background make --no-print-directory xsim-case
    step case_layout $background make --no-print-directory layout-checks-case
} &

# ============================================================================
# Partition flow
# ============================================================================

# The partition through global placement
step chan_place make --no-print-directory chan-gpl CHAN_CORES="$threads" SKIP_REPORT_METRICS=1

# Its CI checks and early sign-off, and the cases that break its placed
# database, all side by side
step flow_chan env CI_BUILT=1 CI_CORES="$threads" bash scripts/ci_flow.sh &
step case_ci make --no-print-directory chan-ci-case &
step case_scan_shift make --no-print-directory scan-shift-case &

wait

# ============================================================================
# Summary
# ============================================================================
summarize test 15
