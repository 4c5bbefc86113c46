#!/usr/bin/env bash
# ============================================================================
# rel12_bench_1v1.sh : release 1.2 testbench on release 1.1's RTL
# ============================================================================

set -u
cd "$(dirname "$0")/.."

OUT=${1:?usage: rel12_bench_1v1.sh OUT [JOBS]}
JOBS=${2:-2}

# The sign-off command builds and runs the bench as it does for sign-off.
# Its verdict here must be a bench failure, so its exit status is not used.
signoff run eco/rel11_bench.toml --only design,bench -j "$JOBS" --out "$OUT"
echo "signoff exit status $?"

# Only a build that runs every run counts, with each run of
# eco/rel12/bench_runs failing and every other run passing.
python3 - "$OUT/report.json" eco/rel12/bench_runs <<'PY'
import json
import sys
from pathlib import Path

path, runs_file = sys.argv[1], sys.argv[2]
wanted = set()
for line in Path(runs_file).read_text().splitlines():
    line = line.strip()
    if line and not line.startswith("#"):
        wanted.add("run/" + ",".join(word.lstrip("+") for word in line.split()))
if not wanted:
    sys.exit(f"FAIL: {runs_file} lists no run")
try:
    checks = json.load(open(path))["checks"]
except (OSError, KeyError, json.JSONDecodeError) as error:
    sys.exit(f"FAIL: no sign-off report at {path} ({error})")
if checks.get("design", {}).get("status") != "pass":
    sys.exit("FAIL: the design check did not pass, so the bench says nothing")
runs = {item["name"]: item for item in checks.get("bench", {}).get("items", [])
        if item["name"].startswith("run/")}
failed = []
for name in sorted(wanted - runs.keys()):
    failed.append(f"the report has no item {name}")
for name, item in sorted(runs.items()):
    print(f"{item['status']:5s} {name:36s} {item['text'][:100]}")
    expected = "fail" if name in wanted else "pass"
    if item["status"] != expected:
        failed.append(f"{name} is {item['status']}, {expected} expected on release 1.1's RTL")
if failed:
    sys.exit("FAIL: " + "; ".join(failed))
print(f"PASS: the {len(wanted)} runs of release 1.2 fail on release 1.1's RTL, the rest pass")
PY
