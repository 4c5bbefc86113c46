#!/usr/bin/env bash
# ============================================================================
# signoff_all.sh : build both levels to GDS, then sign off
# ============================================================================

set -u
cd "$(dirname "$0")/.."

threads=${THREADS:-8}
# The partition's layout runs alone, so it takes every thread. Its results
# repeat exactly only at one count, so the count is pinned.
chan_threads=${CHAN_THREADS:-$threads}
# RELEASE=1 adds a run with --release at each level. At the top it runs
# beside the --record run, so its record check compares with runs/signoff.csv
# as it stands then: the committed figures, or those just recorded.
release=${RELEASE:-0}
half=$(( threads > 1 ? threads / 2 : 1 ))

# A run that was stopped is continued by running this script again at the
# same commit: make skips the layout stages that are up to date, and the
# logs of the earlier part are kept beside the new ones.
logs=build/signoff_all
if [ -d "$logs" ]; then
    mv "$logs" "$logs.$(date -u -r "$logs" +%Y%m%d-%H%M%S)"
fi
mkdir -p "$logs"

source scripts/steps.sh

# ============================================================================
# Layout
# ============================================================================

# The partition's sign-off runs beside the top's build, on the other half of
# the cores; the top's sign-off waits for both, since --record rewrites one
# file.
step build_chan make --no-print-directory chan-abstract CHAN_CORES="$chan_threads"
chan_signoff() {
    step signoff_chan signoff run signoff/d2drx_chan.toml -j "$threads" \
        --out build/signoff/d2drx_chan --record
    if [ "$release" = 1 ]; then
        step release_chan signoff run signoff/d2drx_chan.toml -j "$threads" \
            --out build/signoff/d2drx_chan_release --release
    fi
}
chan_signoff &
chan_signoff=$!
step build_top make --no-print-directory top-final TOP_CORES="$threads"
step top_eco make --no-print-directory top-eco TOP_CORES="$threads"
wait "$chan_signoff"

# ============================================================================
# Sign-off of the top
# ============================================================================

# The top's sign-off and its release run go side by side on half the cores
# each, with the checks that read only the layout. The checks that read the
# sign-off's netlist, parasitics or report follow the sign-off.
step sram_view make --no-print-directory sram-view

top_jobs=$threads
if [ "$release" = 1 ]; then
    top_jobs=$half
    step release_top signoff run signoff/d2drx.toml -j "$half" \
        --out build/signoff/d2drx_release --release &
fi
step signoff_top signoff run signoff/d2drx.toml -j "$top_jobs" --out build/signoff/d2drx --record &
signoff_top=$!

# ============================================================================
# The project's own checks
# ============================================================================

checks=()
step scan_shift make --no-print-directory scan-shift & checks+=($!)
step xsim make --no-print-directory xsim & checks+=($!)
wait "$signoff_top"
step flat_timing make --no-print-directory flat-timing & checks+=($!)
step layout_checks make --no-print-directory layout-checks & checks+=($!)
step views make --no-print-directory views & checks+=($!)
step schedule make --no-print-directory schedule & checks+=($!)
wait "${checks[@]}"

# The cases follow the checks that they break.
step flat_timing_case make --no-print-directory flat-timing-case &
step views_case make --no-print-directory views-case &
step schedule_case make --no-print-directory schedule-case &
wait

# ============================================================================
# Summary
# ============================================================================
summarize signoff 5
