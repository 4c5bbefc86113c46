#!/usr/bin/env bash
# ============================================================================
# run.sh : the flat timing check must fail on broken inputs
# ============================================================================

set -uo pipefail
cd "$(dirname "$0")/../../.."

# Final views of both levels, unless the environment names others
top=build/flow_top/results/asap7/d2drx/${TOP_VARIANT:-eco}
chan=build/flow/d2drx_chan/results/asap7/d2drx_chan/${CHAN_VARIANT:-base}
top_netlist=${TOP_NETLIST:-$top/6_final.v}
top_spef=${TOP_SPEF:-$top/6_final.spef}
chan_netlist=${CHAN_NETLIST:-$chan/6_final.v}
chan_spef=${CHAN_SPEF:-$chan/6_final.spef}
work=${FLAT_TIMING_CASE_DIR:-build/flat_timing/case}
cases=tests/cases/flat_timing

for path in "$top_netlist" "$top_spef" "$chan_netlist" "$chan_spef"; do
    if [ ! -f "$path" ]; then
        echo "flat_timing case: no $path, build both levels to their final stage first"
        exit 1
    fi
done
rm -rf "$work"
mkdir -p "$work"

# ============================================================================
# Broken inputs
# ============================================================================

# Constraints: a 300 ps period on every functional clock and a 500 ps hold
# uncertainty
mkdir -p "$work/constraints"
sed -e 's/^set core_period .*/set core_period 300.0/' \
    -e 's/^set word_period .*/set word_period 300.0/' \
    constraints/d2drx.func.sdc > "$work/constraints/d2drx.func.sdc"
echo 'set_clock_uncertainty -hold 500.0 [all_clocks]' >> "$work/constraints/d2drx.func.sdc"
if [ "$(grep -c -E '^set (core|word)_period 300.0$' "$work/constraints/d2drx.func.sdc")" != 2 ]; then
    echo "flat_timing case: the periods in constraints/d2drx.func.sdc were not found"
    exit 1
fi

# Views: a partition net without parasitics and a cell without a Liberty view
mkdir -p "$work/views"
python3 $cases/break_views.py drop-net "$chan_spef" "$work/views/chan.spef" || exit 1
python3 $cases/break_views.py unknown-cell "$chan_netlist" "$work/views/chan.v" || exit 1

# Tree: the partition's busiest leaf clock buffer and the buffer that feeds
# it become delay cells. The schedule case declares the leaf's sinks
# scheduled, with one pattern that matches nothing.
mkdir -p "$work/tree"
python3 $cases/break_views.py weak-buffer "$chan_netlist" "$work/tree/chan.v" \
    --patterns "$work/tree/scheduled.txt" || exit 1

# Crash: the top netlist cut off in the middle of the file
mkdir -p "$work/crash"
head -c $(( $(stat -c %s "$top_netlist") / 2 )) "$top_netlist" > "$work/crash/top.v"

# ============================================================================
# Checks
# ============================================================================

# One functional session at the slow corner each
check() {
    local fault=$1
    shift
    mkdir -p "$work/$fault"
    python3 scripts/flat_timing.py --modes func --corners slow --threads 1 \
        --top-netlist "$top_netlist" --top-spef "$top_spef" \
        --chan-netlist "$chan_netlist" --chan-spef "$chan_spef" \
        --out "$work/$fault/reports" "$@" > "$work/$fault/check.log" 2>&1
    echo $? > "$work/$fault/check.rc"
}

check baseline &
check missing     --chan-spef "$work/missing/chan.spef" &
check crash       --top-netlist "$work/crash/top.v" &
check constraints --sdc "$work/constraints/d2drx.func.sdc" &
wait
check views       --chan-netlist "$work/views/chan.v" --chan-spef "$work/views/chan.spef" &
check tree        --chan-netlist "$work/tree/chan.v" &
check schedule    --chan-netlist "$work/tree/chan.v" --scheduled "$work/tree/scheduled.txt" &
wait

baseline=$work/baseline/check.log
if grep -q -E "^FAIL  func/slow +session" "$baseline"; then
    echo "flat_timing case: the run on the unbroken inputs did not finish, see $baseline"
    exit 1
fi

# A fault is shown by a failed target whose line, figure included, the run
# on the unbroken inputs does not print.
declare -A expected=(
    [missing]="input files .*missing: .*missing/chan.spef"
    [crash]="session ended with code"
    [constraints]="setup slack;hold slack"
    [views]="netlist .*without a view: .*AND2x2_NO_VIEW;parasitic annotation .*with loads [1-9]"
    [tree]="skew \S+ in u_chan[0-3]"
    [schedule]="offset u_chan;scheduled pattern u_chan\*/no_such_register/CLK"
)

failed=0
for fault in missing crash constraints views tree schedule; do
    log=$work/$fault/check.log
    missing=""
    shown=""
    IFS=';' read -r -a patterns <<< "${expected[$fault]}"
    for pattern in "${patterns[@]}"; do
        line=""
        while IFS= read -r candidate; do
            if ! grep -q -F -x -- "$candidate" "$baseline"; then
                line=$candidate
                break
            fi
        done < <(grep -E "^FAIL  func/slow +$pattern" "$log")
        if [ -z "$line" ]; then
            missing+=" '$pattern'"
        elif [ -z "$shown" ]; then
            shown=$(echo "$line" | tr -s ' ')
        fi
    done
    if [ "$(cat "$work/$fault/check.rc")" = 0 ]; then
        echo "FAIL  $fault: the check passed, see $log"
        failed=$((failed + 1))
    elif [ -n "$missing" ]; then
        echo "FAIL  $fault: the check failed without$missing, see $log"
        failed=$((failed + 1))
    else
        echo "PASS  $fault: $shown"
    fi
done

echo "flat_timing case: $((6 - failed)) passed, $failed failed"
[ "$failed" = 0 ]
