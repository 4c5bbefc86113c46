#!/usr/bin/env bash
# ============================================================================
# run.sh : ECO script case, MARGIN register renamed
# ============================================================================

set -uo pipefail
cd "$(dirname "$0")/../../.."

start=${REL11_START:-build/flow_top/results/asap7/d2drx/eco/6_final.odb}
variant=rel11_case
input=build/flow_top/results/asap7/d2drx/$variant
work=build/rel11/query_case
rm -rf "$input" "$work"
mkdir -p "$input" "$work"

if [ ! -f "$start" ]; then
    echo "rel11 query case: no start database at $start"
    exit 1
fi

# Copy of the start with margin[1] renamed, as a netlist with another
# register name would have it
cat > "$work/rename.py" <<'PY'
import re
import sys

import odb

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
pattern = re.compile(r"^u_mgmt_decoder/margin\\?\[1\\?\](\$.*)?$")
found = [inst for inst in block.getInsts() if pattern.match(inst.getName())]
if len(found) != 1:
    sys.exit(f"{len(found)} instances match margin[1], 1 expected")
original = found[0].getName()
found[0].rename("u_mgmt_decoder/margin_renamed_1")
odb.write_db(db, sys.argv[2])
print(f"renamed {original} to {found[0].getName()}")
PY
if ! openroad -python -no_splash -exit "$work/rename.py" "$start" "$input/6_final.odb" \
        > "$work/rename.log" 2>&1; then
    echo "rel11 query case: the renamed copy was not written, see $work/rename.log"
    exit 1
fi

# The ECO script must stop at the query with FLW-0960 and write nothing
make --no-print-directory top-rel11-script REL11_FROM=$variant REL11_TO="$work/out" \
    > "$work/eco.log" 2>&1
status=$?
grep -m 3 'ERROR' "$work/eco.log"
if [ $status -eq 0 ] || ! grep -q 'FLW-0960.*margin\[1\]' "$work/eco.log" || [ -e "$work/out/6_1_fill.odb" ]; then
    echo "rel11 query case: FAIL, the ECO script did not stop at the MARGIN query (exit $status)"
    exit 1
fi
echo "rel11 query case: PASS, the ECO script stops with FLW-0960 on the renamed register"
rm -rf "$input"
