#!/usr/bin/env bash
# ============================================================================
# schedule.sh : the schedule table must fail on a late SRAM branch
# ============================================================================

set -uo pipefail
cd "$(dirname "$0")/../../.."

chan_results=${VIEWS_CHAN_RESULTS:-build/flow/d2drx_chan/results/asap7/d2drx_chan/base}
chan_signoff=${VIEWS_CHAN_SIGNOFF:-build/signoff/d2drx_chan}
top_signoff=${VIEWS_TOP_SIGNOFF:-build/signoff/d2drx}
work=${SCHEDULE_CASE_DIR:-build/schedule_case}
band=core_clk_sram_band0

for path in "$chan_signoff/layout/final.v" "$top_signoff/layout/final.v" "$chan_results/d2drx_chan_slow.lib"; do
    if [ ! -f "$path" ]; then
        echo "schedule case: no $path, build and sign off both levels first"
        exit 1
    fi
done
rm -rf "$work"
mkdir -p "$work/constraints"

# ============================================================================
# Broken inputs
# ============================================================================

# The buffer that drives channel 0's four SRAM clock pins is derated twelve
# times, which puts those pins far behind the top's mean.
if ! grep -q -E "^ \S+ $band " "$top_signoff/layout/final.v"; then
    echo "schedule case: no $band in the top netlist"
    exit 1
fi
cp constraints/d2drx_chan.func.sdc "$work/constraints/"
cp constraints/d2drx.func.sdc "$work/constraints/"
printf 'set_timing_derate -early 12.0 -cell_delay [get_cells %s]\nset_timing_derate -late 12.0 -cell_delay [get_cells %s]\n' \
    "$band" "$band" >> "$work/constraints/d2drx.func.sdc"

# ============================================================================
# Checks
# ============================================================================

python3 scripts/schedule_table.py --chan "$chan_results" --chan-signoff "$chan_signoff" \
    --top-signoff "$top_signoff" --sdc-dir "$work/constraints" --out "$work/late" \
    --table "$work/late/schedule.rst" --run "a broken input" --threads 2 > "$work/late.log" 2>&1
late_rc=$?
python3 scripts/schedule_table.py --chan "$chan_results" --chan-signoff "$work/no_such_signoff" \
    --top-signoff "$top_signoff" --out "$work/missing" --table "$work/missing/schedule.rst" \
    --run "a broken input" --threads 2 > "$work/missing.log" 2>&1
missing_rc=$?

failed=0
expect() {
    local name=$1 rc=$2 pattern=$3 log=$work/$1.log
    line=$(grep -E "^FAIL  $pattern" "$log" | head -1)
    if [ "$rc" = 0 ] || [ -z "$line" ]; then
        echo "FAIL  $name: no failure '$pattern' (exit code $rc), see $log"
        failed=$((failed + 1))
    else
        echo "PASS  $name: $line"
    fi
}
expect late "$late_rc" "(SS|FF)  SRAM clock pin .* limit 110"
expect missing "$missing_rc" "d2drx_chan/(SS|FF)  .*missing"

echo "schedule case: $((2 - failed)) passed, $failed failed"
[ "$failed" = 0 ]
