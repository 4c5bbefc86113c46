#!/usr/bin/env bash
# ============================================================================
# run.sh : check_floorplan must reject the broken floorplan
# ============================================================================

set -uo pipefail
cd "$(dirname "$0")"

output=$(openroad -python -no_splash -exit ../../../scripts/check_floorplan.py \
    --config config.mk --floorplan broken.def --odb broken.def 2>&1)
status=$?
echo "$output" | grep -E "^(PASS|FAIL)|^check_floorplan"

missing=0
for check in "routing layers" "utilization" "keep-outs" "pin sides" "pin layers" "pin order" \
             "clock pins" "supply pins" "supplies" "scan enable" "scan chains"; do
    # A here-string, since under pipefail an early-exiting grep -q can end
    # echo with SIGPIPE and fail the pipe though the line is there.
    if ! grep -q "^FAIL  $check" <<< "$output"; then
        echo "check_floorplan case: '$check' did not fail"
        missing=1
    fi
done

if [ $status -eq 0 ] || [ $missing -ne 0 ]; then
    echo "check_floorplan case: the broken floorplan was not rejected as expected"
    exit 1
fi
echo "check_floorplan case: rejected as expected"
