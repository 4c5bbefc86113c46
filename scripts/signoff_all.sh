#!/usr/bin/env bash
# ============================================================================
# signoff_all.sh : build both levels to GDS, then sign off
# ============================================================================

set -u
cd "$(dirname "$0")/.."

threads=${THREADS:-8}
logs=build/signoff_all
rm -rf "$logs"
mkdir -p "$logs"

source scripts/steps.sh

# ============================================================================
# Layout
# ============================================================================

step build_chan make --no-print-directory chan-abstract CHAN_CORES="$threads"
step build_top make --no-print-directory top-final TOP_CORES="$threads"

# ============================================================================
# Sign-off of each level, the partition first
# ============================================================================

step signoff_chan signoff run signoff/d2drx_chan.toml --out build/signoff/d2drx_chan --record
step signoff_top signoff run signoff/d2drx.toml --out build/signoff/d2drx --record

# ============================================================================
# The project's own checks
# ============================================================================

step scan_shift make --no-print-directory scan-shift
step xsim make --no-print-directory xsim
step flat_timing make --no-print-directory flat-timing
step layout_checks make --no-print-directory layout-checks
step flat_timing_case make --no-print-directory flat-timing-case

# ============================================================================
# Summary
# ============================================================================
summarize signoff 5
