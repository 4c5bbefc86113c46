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
# The release is 1.2, the ECO on release 1.0's routed partition inside
# release 1.1's top, unless TOP_RELEASE asks for 1.1 (the ECO on release
# 1.0's routed top) or 1.0. Each builds release 1.0 first.
top_release=${TOP_RELEASE:-1.2}
chan_config=signoff/d2drx_chan.toml
chan_out=build/signoff/d2drx_chan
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
    1.2)
        chan_config=signoff/d2drx_chan_rel12.toml
        chan_out=build/signoff/d2drx_chan_rel12
        top_config=signoff/d2drx_rel12.toml
        top_out=build/signoff/d2drx_rel12
        check_vars=(TOP_VARIANT=rel12 TOP_SIGNOFF="$top_out" TOP_CONFIG="$top_config"
                    TOP_DESIGN=build/rel12/src/design.json
                    TOP_XSIM_BENCH=build/rel12/src/tests/xsim/d2drx_xsim_tb.sv
                    CHAN_VARIANT=rel12 CHAN_SIGNOFF="$chan_out"
                    CHAN_DESIGN=build/rel12/src/designs/d2drx_chan.json CHAN_CONFIG="$chan_config"
                    VIEWS_CHAN_RESULTS=build/flow/d2drx_chan/results/asap7/d2drx_chan/rel12
                    VIEWS_CHAN_SIGNOFF="$chan_out")
        ;;
    *)
        echo "TOP_RELEASE=$top_release: 1.0, 1.1 or 1.2 expected"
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

# Release 1.2's partition is the ECO on release 1.0's, with views of its own.
# The top's layout runs on the other cores meanwhile.
chan_signoff() {
    if [ "$top_release" = 1.2 ]; then
        step chan_rel12 make --no-print-directory chan-rel12-abstract CHAN_CORES="$half"
        step chan_rel12_synth make --no-print-directory chan-rel12-synth CHAN_CORES=1
    fi
    step signoff_chan signoff run "$chan_config" -j "$threads" --out "$chan_out" --record
    if [ "$release" = 1 ]; then
        step release_chan signoff run "$chan_config" -j "$threads" \
            --out "${chan_out}_release" --release
    fi
}
if [ "$top_release" = 1.2 ]; then
    step rel12_src make --no-print-directory rel12-src
fi
chan_signoff &
chan_signoff=$!

# The patched sources of release 1.1 and their synthesis, beside the top's
# layout
rel11_synth=
if [ "$top_release" != 1.0 ]; then
    step rel11_src make --no-print-directory rel11-src
    step rel11_synth make --no-print-directory top-rel11-synth TOP_CORES=1 &
    rel11_synth=$!
fi
step build_top make --no-print-directory top-final TOP_CORES="$threads"
step top_eco make --no-print-directory top-eco TOP_CORES="$threads"
if [ "$top_release" != 1.0 ]; then
    step top_rel11 make --no-print-directory top-rel11 TOP_CORES="$threads"
fi
wait "$chan_signoff" $rel11_synth
if [ "$top_release" = 1.2 ]; then
    step top_rel12 make --no-print-directory top-rel12 TOP_CORES="$threads"
    step top_rel12_synth make --no-print-directory top-rel12-synth TOP_CORES=1
fi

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
if [ "$top_release" != 1.0 ]; then
    step rel11_case make --no-print-directory top-rel11-case &
fi
if [ "$top_release" = 1.2 ]; then
    step rel12_case make --no-print-directory chan-rel12-case &
fi
wait

# ============================================================================
# Summary
# ============================================================================
summarize signoff 5
