#!/usr/bin/env bash
# ============================================================================
# rel11_bench_1v0.sh : release 1.1 testbench on release 1.0's RTL
# ============================================================================

set -u
cd "$(dirname "$0")/.."

OUT=${1:?usage: rel11_bench_1v0.sh OUT [JOBS]}
JOBS=${2:-2}
RUN="run/test=revision,seed=3"

# The sign-off command builds and runs the bench as it does for sign-off.
# Its verdict here must be a bench failure, so its exit status is not used.
signoff run eco/rel10_bench.toml --only design,bench -j "$JOBS" --out "$OUT"
echo "signoff exit status $?"

# Only a build that runs every run, with the revision run failing, counts.
# A missing report, a design or build failure, or a passing revision run
# fails this check.
python3 - "$OUT/report.json" "$RUN" <<'PY'
import json
import sys

path, wanted = sys.argv[1], sys.argv[2]
try:
    checks = json.load(open(path))["checks"]
except (OSError, KeyError, json.JSONDecodeError) as error:
    sys.exit(f"FAIL: no sign-off report at {path} ({error})")
if checks.get("design", {}).get("status") != "pass":
    sys.exit("FAIL: the design check did not pass, so the bench says nothing")
runs = {item["name"]: item for item in checks.get("bench", {}).get("items", [])
        if item["name"].startswith("run/")}
if wanted not in runs:
    sys.exit(f"FAIL: the report has no item {wanted}")
for name, item in sorted(runs.items()):
    print(f"{item['status']:5s} {name:32s} {item['text'][:100]}")
if runs[wanted]["status"] != "fail":
    sys.exit(f"FAIL: {wanted} did not fail on release 1.0's RTL")
print(f"PASS: {wanted} fails on release 1.0's RTL")
PY
