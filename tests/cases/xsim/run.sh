#!/usr/bin/env bash
# ============================================================================
# run.sh : xsim must fail on a loop without its reset
# ============================================================================

set -uo pipefail
cd "$(dirname "$0")/../../.."

work=build/xsim/case
rm -rf "$work"
mkdir -p "$work"

# Broken copy of the wire loop
cp rtl/wire_loop.sv "$work/wire_loop.sv"
if ! patch -s "$work/wire_loop.sv" < tests/cases/xsim/no_integrator_reset.patch; then
    echo "xsim case: the patch does not apply to rtl/wire_loop.sv"
    exit 1
fi

# Both levels must report X on the phase codes and nothing else may fail
python3 scripts/xsim.py --out "$work" --replace "rtl/wire_loop.sv=$work/wire_loop.sv" \
    > "$work/xsim.log" 2>&1
status=$?
sed -n '/FAIL/p' "$work/xsim.log"

failed=0
for expected in "FAIL afe0_pi_code: X or Z" "FAIL afe3_pi_code: X or Z" "FAIL afe_pi_code: X or Z" \
                "xsim: 0 passed, 2 failed"; do
    if ! grep -q -F "$expected" "$work/xsim.log"; then
        echo "xsim case: '$expected' missing, see $work/xsim.log"
        failed=1
    fi
done
if grep -q -E "FAIL (compile|missing|unexpected|the bench)" "$work/xsim.log"; then
    echo "xsim case: the run failed for another reason, see $work/xsim.log"
    failed=1
fi

if [ $status -eq 0 ] || [ $failed -ne 0 ]; then
    echo "xsim case: the loop without its reset was not rejected as expected"
    exit 1
fi
echo "xsim case: rejected as expected"
