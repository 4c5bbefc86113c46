#!/usr/bin/env bash
# ============================================================================
# signoff_all.sh : build both levels to GDS, then sign off
# ============================================================================

set -u
cd "$(dirname "$0")/.."

threads=${THREADS:-8}
# The partition's layout is pinned to its own thread count, since a run
# repeats exactly only at a fixed count.
chan_threads=${CHAN_THREADS:-$threads}
# RELEASE=1 runs the sign-off at each level once more with --release, after
# the recorded run, since the release's record check compares the figures
# with the runs/signoff.csv that --record has just written.
release=${RELEASE:-0}
logs=build/signoff_all
rm -rf "$logs"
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

step sram_view make --no-print-directory sram-view
step signoff_top signoff run signoff/d2drx.toml -j "$threads" --out build/signoff/d2drx --record

# ============================================================================
# The project's own checks
# ============================================================================

# The release run of the top goes beside them.
if [ "$release" = 1 ]; then
    step release_top signoff run signoff/d2drx.toml -j "$threads" \
        --out build/signoff/d2drx_release --release &
fi

# Each reads the signed-off databases and writes a folder of its own, so they
# run side by side; the cases follow the checks that they break.
checks=()
step scan_shift make --no-print-directory scan-shift & checks+=($!)
step xsim make --no-print-directory xsim & checks+=($!)
step flat_timing make --no-print-directory flat-timing & checks+=($!)
step layout_checks make --no-print-directory layout-checks & checks+=($!)
step views make --no-print-directory views & checks+=($!)
step schedule make --no-print-directory schedule & checks+=($!)
wait "${checks[@]}"
step flat_timing_case make --no-print-directory flat-timing-case &
step views_case make --no-print-directory views-case &
step schedule_case make --no-print-directory schedule-case &
wait

# ============================================================================
# Summary
# ============================================================================
summarize signoff 5
