#!/usr/bin/env bash
# ============================================================================
# run.sh : the view check must fail on broken views
# ============================================================================

set -uo pipefail
cd "$(dirname "$0")/../../.."

# Views written by make views, and the databases and sign-off outputs that
# they came from
views=${VIEWS_DIR:-build/handoff}
chan_signoff=${VIEWS_CHAN_SIGNOFF:-build/signoff/d2drx_chan}
top_signoff=${VIEWS_TOP_SIGNOFF:-build/signoff/d2drx}
chan_odb=${VIEWS_CHAN_ODB:-build/flow/d2drx_chan/results/asap7/d2drx_chan/base/6_final.odb}
top_odb=${VIEWS_TOP_ODB:-build/flow_top/results/asap7/d2drx/eco/6_final.odb}
work=${VIEWS_CASE_DIR:-build/views_case}
python=${PYTHON_EXE:-python3}

for path in "$views/facts/d2drx_chan.json" "$views/facts/d2drx.json" "$chan_odb" "$top_odb"; do
    if [ ! -f "$path" ]; then
        echo "views case: no $path, run make views first"
        exit 1
    fi
done
rm -rf "$work"
mkdir -p "$work"

# ============================================================================
# Broken views
# ============================================================================

# Links to every view, then one fault in each of eight files
mkdir -p "$work/broken"
for folder in d2drx_chan d2drx d2drx_afe facts; do
    cp -rs "$(realpath "$views/$folder")" "$work/broken/"
done
if ! $python tests/cases/views/break_views.py "$views" "$work/broken"; then
    echo "views case: the views could not be broken"
    exit 1
fi

# ============================================================================
# Checks
# ============================================================================

check() {
    local name=$1 folder=$2 chan=$3
    $python scripts/check_views.py --views "$folder" --chan-signoff "$chan_signoff" \
        --top-signoff "$top_signoff" --chan-odb "$chan" --top-odb "$top_odb" > "$work/$name.log" 2>&1
    echo $? > "$work/$name.rc"
}

# The broken run also gives the partition's record the top's database.
check baseline "$views" "$chan_odb" &
check broken "$work/broken" "$top_odb" &
wait

if [ "$(cat "$work/baseline.rc")" != 0 ]; then
    echo "views case: the check fails on the unbroken views, see $work/baseline.log"
    exit 1
fi

expected=(
    "d2drx_chan +sign-off record +.*is not the one signed off"
    "d2drx_chan +LEF pins +missing 1 \(ch_error\)"
    "d2drx_chan +LEF pin shapes +1 pins differ \(afe_data\[0\]\)"
    "d2drx_chan +Liberty SS directions +1 differ \(ch_ready\)"
    "d2drx_chan +netlist instances +[0-9]+, database"
    "d2drx +SPEF FF nets +.*without parasitics 1 "
    "d2drx +SDC func +.*'scan_en': '1'"
    "d2drx +GDS top cell +d2drx_old"
    "d2drx +GDS bounding box +.*144.000, 288.000"
    "d2drx_afe +LEF size +d2drx_afe 40.000 x 62.000"
    "d2drx_afe +LEF pin order and pitch +2 pins off"
    "d2drx_afe +Liberty FF +.*area 2480"
)

failed=0
for pattern in "${expected[@]}"; do
    line=$(grep -E "^FAIL  ($pattern)" "$work/broken.log" | head -1)
    if [ -z "$line" ]; then
        echo "FAIL  no failure '$pattern', see $work/broken.log"
        failed=$((failed + 1))
    else
        echo "PASS  $(echo "$line" | tr -s ' ' | cut -c6-150)"
    fi
done
if [ "$(cat "$work/broken.rc")" = 0 ]; then
    echo "FAIL  the check passed on the broken views, see $work/broken.log"
    failed=$((failed + 1))
fi

echo "views case: $(( ${#expected[@]} + 1 - failed )) passed, $failed failed"
[ "$failed" = 0 ]
