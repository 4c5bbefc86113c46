#!/usr/bin/env bash
# ============================================================================
# run.sh : layout_checks must reject each broken layout
# ============================================================================

set -uo pipefail
cd "$(dirname "$0")/../../.."

work=${LAYOUT_CHECKS_CASE_DIR:-build/layout_checks/cases}
checker=${LAYOUT_CHECKS:-scripts/layout_checks.py}
rm -rf "$work"
mkdir -p "$work"

openroad -python -no_splash -exit tests/cases/layout_checks/make_cases.py "$work" > "$work/make_cases.log" 2>&1
if [ ! -f "$work/top_m7_wire.odb" ]; then
    echo "layout_checks case: the case databases were not written, see $work/make_cases.log"
    exit 1
fi

# Runs the checks on one case and keeps the output in its log
checks() {
    local name=$1
    shift
    openroad -python -no_splash -exit "$checker" "$@" > "$work/$name.log" 2>&1
}

chan_good=(--level chan --odb "$work/chan_good.odb" --floorplan-mk "$work/good.floorplan.mk"
           --synth-stat "$work/good.synth_stat.txt" --chan-report "$work/chan_report.json")
top_good=(--level top --odb "$work/top_good.odb" --chan-report "$work/chan_report.json"
          --top-report "$work/top_report.json" --top-ir-dir "$work/ir_good")

failed=0

# ============================================================================
# Good layouts
# ============================================================================

# The broken cases differ from these in one thing each, so every check must
# pass here first.
for level in chan top; do
    if [ "$level" = chan ]; then
        checks "good_$level" "${chan_good[@]}"
    else
        checks "good_$level" "${top_good[@]}"
    fi
    status=$?
    if [ $status -eq 0 ] && ! grep -q " FAIL " "$work/good_$level.log"; then
        echo "layout_checks case: good $level layout passes"
    else
        echo "layout_checks case: good $level layout did not pass (exit $status), see $work/good_$level.log"
        failed=1
    fi
done

# ============================================================================
# Broken layouts and reports
# ============================================================================

# Each case: its log name, the check that must fail, then the arguments.
expect_fail() {
    local name=$1 check=$2
    shift 2
    checks "$name" "$@"
    local status=$?
    local line
    line=$(grep -E "^${check}[[:space:]].*[[:space:]]FAIL([[:space:]]|$)" "$work/$name.log" | head -1)
    if [ $status -ne 0 ] && [ -n "$line" ]; then
        echo "layout_checks case: $name rejected: $line"
    else
        echo "layout_checks case: $name not rejected by $check (exit $status), see $work/$name.log"
        failed=1
    fi
}

expect_fail start start_utilization_pct "${chan_good[@]}" \
    --floorplan-mk "$work/start.floorplan.mk" --synth-stat "$work/start.synth_stat.txt"
expect_fail chan_slvt slvt_share_pct "${chan_good[@]}" --odb "$work/chan_slvt.odb"
expect_fail chan_hold hold_buffer_area_pct "${chan_good[@]}" --odb "$work/chan_hold.odb"
expect_fail chan_ir ir_drop_chan_worst_pct "${chan_good[@]}" --chan-report "$work/chan_report_high.json"
expect_fail chan_no_database database "${chan_good[@]}" --odb "$work/missing.odb"

expect_fail channel channel_width_um "${top_good[@]}" --odb "$work/top_channel.odb"
expect_fail m7_blockage m7_reserved_tracks "${top_good[@]}" --odb "$work/top_m7_blockage.odb"
expect_fail m7_wire m7_wires_in_reservation "${top_good[@]}" --odb "$work/top_m7_wire.odb"
expect_fail top_placed m7_wires_in_reservation "${top_good[@]}" --odb "$work/top_placed.odb"
expect_fail top_ir ir_drop_top_worst_pct "${top_good[@]}" --top-report "$work/top_report_high.json"
expect_fail top_ir_sum ir_drop_sum_worst_pct "${top_good[@]}" --top-report "$work/top_report_high.json"
expect_fail top_ir_missing ir_drop_top_pct "${top_good[@]}" --top-report "$work/missing.json"
expect_fail top_ir_early ir_drop_top_pct "${top_good[@]}" --top-report "$work/top_report_early.json"
expect_fail top_ir_no_figure ir_drop_top_pct "${top_good[@]}" --top-report "$work/top_report_no_figure.json"
expect_fail top_cells_ir ir_drop_top_cells_VDD_pct "${top_good[@]}" --top-ir-dir "$work/ir_high"
expect_fail top_cells_ir_missing ir_drop_top_cells_VDD_pct "${top_good[@]}" --top-ir-dir "$work/missing_ir"

if [ $failed -ne 0 ]; then
    echo "layout_checks case: not every broken input was rejected"
    exit 1
fi
echo "layout_checks case: every broken input rejected as expected"
