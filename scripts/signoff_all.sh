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
# The top is release 1.1, the ECO on release 1.0's routed top, unless
# TOP_RELEASE=1.0 asks for the frozen one. Both build release 1.0 first.
top_release=${TOP_RELEASE:-1.1}
case "$top_release" in
    1.0)
        top_config=signoff/d2drx.toml
        top_out=build/signoff/d2drx
        check_vars=()
        ;;
    1.1)
        top_config=signoff/d2drx_rel11.toml
        top_out=build/signoff/d2drx_rel11
        check_vars=(TOP_VARIANT=rel11 TOP_SIGNOFF="$top_out" TOP_CONFIG="$top_config"
                    TOP_DESIGN=build/rel11/src/design.json
                    TOP_XSIM_BENCH=build/rel11/src/tests/xsim/d2drx_xsim_tb.sv)
        ;;
    *)
        echo "TOP_RELEASE=$top_release: 1.0 or 1.1 expected"
        exit 2
        ;;
esac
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

# The patched sources of release 1.1 and their synthesis, beside the top's
# layout
rel11_synth=
if [ "$top_release" = 1.1 ]; then
    step rel11_src make --no-print-directory rel11-src
    step rel11_synth make --no-print-directory top-rel11-synth TOP_CORES=1 &
    rel11_synth=$!
fi
step build_top make --no-print-directory top-final TOP_CORES="$threads"
step top_eco make --no-print-directory top-eco TOP_CORES="$threads"
if [ "$top_release" = 1.1 ]; then
    step top_rel11 make --no-print-directory top-rel11 TOP_CORES="$threads"
fi
wait "$chan_signoff" $rel11_synth

# ============================================================================
# Sign-off of the top
# ============================================================================

# The top's sign-off runs with the checks that read only the layout. Its
# release run follows it, since its record check compares with the figures
# that the --record run writes: release 1.1's top has no committed row until
# a first --record run. The checks that read the sign-off's netlist,
# parasitics or report run beside the release run.
step sram_view make --no-print-directory sram-view

step signoff_top signoff run "$top_config" -j "$threads" --out "$top_out" --record &
signoff_top=$!

# ============================================================================
# The project's own checks
# ============================================================================

checks=()
step scan_shift make --no-print-directory scan-shift "${check_vars[@]}" & checks+=($!)
step xsim make --no-print-directory xsim "${check_vars[@]}" & checks+=($!)
wait "$signoff_top"
if [ "$release" = 1 ]; then
    step release_top signoff run "$top_config" -j "$half" \
        --out "${top_out}_release" --release & checks+=($!)
fi
step flat_timing make --no-print-directory flat-timing "${check_vars[@]}" & checks+=($!)
step layout_checks make --no-print-directory layout-checks "${check_vars[@]}" & checks+=($!)
step views make --no-print-directory views "${check_vars[@]}" & checks+=($!)
step schedule make --no-print-directory schedule "${check_vars[@]}" & checks+=($!)
wait "${checks[@]}"

# The cases follow the checks that they break.
step flat_timing_case make --no-print-directory flat-timing-case "${check_vars[@]}" &
step views_case make --no-print-directory views-case "${check_vars[@]}" &
step schedule_case make --no-print-directory schedule-case "${check_vars[@]}" &
if [ "$top_release" = 1.1 ]; then
    step rel11_case make --no-print-directory top-rel11-case &
fi
wait

# ============================================================================
# Summary
# ============================================================================
summarize signoff 5
