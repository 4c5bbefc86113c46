#!/usr/bin/env bash
# ============================================================================
# run.sh : xsim must fail on a loop without its reset
# ============================================================================

set -uo pipefail
cd "$(dirname "$0")/../../.."

design=${TOP_DESIGN:-design.json}
bench=${TOP_XSIM_BENCH:-tests/xsim/d2drx_xsim_tb.sv}
work=${XSIM_CASE_DIR:-build/xsim/case}
rm -rf "$work"
mkdir -p "$work"

# Broken copies of the wire loop: the partition's, and the top's where the
# top's design reads a patched copy of the sources
top_loop=$(python3 -c 'import json, sys
print(*[path for path in json.load(open(sys.argv[1]))["files"] if path.endswith("/wire_loop.sv")])' "$design")
if [ "$(wc -w <<< "$top_loop")" != 1 ]; then
    echo "xsim case: $design does not list exactly one wire_loop.sv"
    exit 1
fi
sources=(rtl/wire_loop.sv)
copies=("$work/wire_loop.sv")
if [ "$top_loop" != rtl/wire_loop.sv ]; then
    sources+=("$top_loop")
    copies+=("$work/top/wire_loop.sv")
fi

replace=()
for index in "${!sources[@]}"; do
    mkdir -p "$(dirname "${copies[$index]}")"
    cp "${sources[$index]}" "${copies[$index]}"
    if ! patch -s "${copies[$index]}" < tests/cases/xsim/no_integrator_reset.patch; then
        echo "xsim case: the patch does not apply to ${sources[$index]}"
        exit 1
    fi
    replace+=(--replace "${sources[$index]}=${copies[$index]}")
done

# Both levels must report X on the phase codes and nothing else may fail
python3 scripts/xsim.py --out "$work" --top-design "$design" --top-bench "$bench" "${replace[@]}" \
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
