#!/usr/bin/env bash
# ============================================================================
# run.sh : partition ECO script case, fill register renamed
# ============================================================================

set -uo pipefail
cd "$(dirname "$0")/../../.."

start=${REL12_START:-build/flow/d2drx_chan/results/asap7/d2drx_chan/base/6_final.odb}
variant=rel12_case
input=build/flow/d2drx_chan/results/asap7/d2drx_chan/$variant
work=build/rel12/query_case
rm -rf "$input" "$work"
mkdir -p "$input" "$work"

if [ ! -f "$start" ]; then
    echo "rel12 query case: no start database at $start"
    exit 1
fi

# Copy of the start with lane 9's fill[2] renamed, as a netlist with another
# register name would have it
cat > "$work/rename.py" <<'PY'
import re
import sys

import odb

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
pattern = re.compile(r"^lane\\?\[9\\?\]\.u_buf/fill\\?\[2\\?\](\$.*)?$")
found = [inst for inst in block.getInsts() if pattern.match(inst.getName())]
if len(found) != 1:
    sys.exit(f"{len(found)} instances match lane 9's fill[2], 1 expected")
original = found[0].getName()
found[0].rename("lane_9_fill_renamed_2")
odb.write_db(db, sys.argv[2])
print(f"renamed {original} to {found[0].getName()}")
PY
if ! openroad -python -no_splash -exit "$work/rename.py" "$start" "$input/6_final.odb" \
        > "$work/rename.log" 2>&1; then
    echo "rel12 query case: the renamed copy was not written, see $work/rename.log"
    exit 1
fi

# The ECO script must stop at the query with FLW-0970 and write nothing
make --no-print-directory chan-rel12-script REL12_FROM=$variant REL12_TO="$work/out" \
    > "$work/eco.log" 2>&1
status=$?
grep -m 3 'ERROR' "$work/eco.log"
if [ $status -eq 0 ] || ! grep -q 'FLW-0970.*lane\[9\]\.u_buf/fill\[2\]' "$work/eco.log" \
        || [ -e "$work/out/6_1_fill.odb" ]; then
    echo "rel12 query case: FAIL, the ECO script did not stop at the fill query (exit $status)"
    exit 1
fi
echo "rel12 query case: PASS, the ECO script stops with FLW-0970 on the renamed register"
rm -rf "$input"
