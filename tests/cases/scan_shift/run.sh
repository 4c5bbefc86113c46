#!/usr/bin/env bash
# ============================================================================
# run.sh : scan shift check must fail on broken chains
# ============================================================================

set -uo pipefail
cd "$(dirname "$0")/../../.."

placed=${1:-build/flow/d2drx_chan/results/asap7/d2drx_chan/base/3_3_place_gp.odb}
work=${SCAN_SHIFT_CASE_DIR:-build/scan_shift/case}
rm -rf "$work"
mkdir -p "$work"

if [ ! -f "$placed" ]; then
    echo "scan_shift case: no partition database at $placed, run make chan-gpl first"
    exit 1
fi

# ============================================================================
# Broken netlist
# ============================================================================

netlist=$placed
if [[ "$placed" == *.odb ]]; then
    netlist=$work/d2drx_chan.v
    if ! SCAN_ODB="$placed" SCAN_NETLIST="$netlist" \
        openroad -no_splash -exit tests/scan/scan_netlist.tcl > "$work/netlist.log" 2>&1; then
        echo "scan_shift case: no netlist from $placed (see $work/netlist.log)"
        exit 1
    fi
fi
if ! python3 tests/cases/scan_shift/break_chains.py "$netlist" "$work/broken.v"; then
    echo "scan_shift case: the netlist could not be broken"
    exit 1
fi

# ============================================================================
# Check runs
# ============================================================================

python3 scripts/scan_shift.py --level chan --chan "$work/broken.v" --out "$work/broken" \
    > "$work/broken.log" 2>&1
broken_rc=$?
python3 scripts/scan_shift.py --level chan --chan "$work/missing.odb" --out "$work/missing" \
    > "$work/missing.log" 2>&1
missing_rc=$?
cat "$work/broken.log" "$work/missing.log"

# ============================================================================
# Expected failures
# ============================================================================

passed=0
failed=0
expect() {
    local name=$1
    shift
    if "$@"; then
        passed=$((passed + 1))
        echo "PASS  $name"
    else
        failed=$((failed + 1))
        echo "FAIL  $name"
    fi
}

chain_line() {
    grep -E "^d2drx_chan +chain +$1 " "$work/broken.log"
}
# Here-strings, since under pipefail an early-exiting grep -q can end the
# writer with SIGPIPE and fail the pipe though the line is there.
chain_fails() {
    grep -q "FAIL.*$2" <<< "$(chain_line "$1")"
}
chain_passes() {
    grep -q " pass$" <<< "$(chain_line "$1")"
}
trace_intact() {
    ! grep -q "traced chain" <<< "$(chain_line "$1")"
}

expect "broken netlist exits non-zero" test "$broken_rc" -ne 0
expect "chain 3 fails on the moved SI" chain_fails 3 "does not follow.*no scan load"
expect "chain 5 fails on the tied SE" chain_fails 5 ""
expect "chain 5 fails in simulation alone" trace_intact 5
expect "chain 0 fails on its length" chain_fails 0 "measured length"
expect "chain 7 fails on its clock select" chain_fails 7 "does not follow"
expect "chain 7 fails in simulation alone" trace_intact 7
for chain in 1 2 4 6; do
    expect "chain $chain passes" chain_passes "$chain"
done
expect "missing database exits non-zero" test "$missing_rc" -ne 0
expect "missing database is named" grep -q "FAIL no database or netlist" "$work/missing.log"

echo "scan_shift case: $passed passed, $failed failed"
[ "$failed" = 0 ]
