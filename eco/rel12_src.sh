#!/usr/bin/env bash
# ============================================================================
# rel12_src.sh : patched source copy of release 1.2
# ============================================================================

set -euo pipefail
cd "$(dirname "$0")/.."

DEST=${1:?usage: rel12_src.sh DEST [--without PATCH]}
WITHOUT=""
if [ "${2:-}" = "--without" ]; then
  WITHOUT=${3:?}
fi
WORK=$DEST.tmp

# ============================================================================
# Release 1.1 copy
# ============================================================================
rm -rf "$DEST" "$WORK"
bash eco/rel11_src.sh "$WORK"
mkdir -p "$WORK/designs"
cp designs/d2drx_chan.json "$WORK/designs/"

# ============================================================================
# Patches of release 1.2
# ============================================================================
for patch_file in eco/rel12/*.patch; do
  if [ "$patch_file" = "$WITHOUT" ]; then
    echo "rel12_src: $patch_file left out"
    continue
  fi
  if ! patch -p1 --fuzz=0 --forward --no-backup-if-mismatch --reject-file=- -s \
       -d "$WORK" -i "$PWD/$patch_file"; then
    echo "rel12_src: $patch_file does not apply exactly" >&2
    exit 1
  fi
  echo "rel12_src: $patch_file applied"
done

# ============================================================================
# Vectors from the patched model
# ============================================================================
python3 "$WORK/model/gen_vectors.py" --out "$WORK/tb/vectors" > /dev/null
find "$WORK" -name __pycache__ -prune -exec rm -rf {} +

# ============================================================================
# Design descriptions
# ============================================================================
# The copy of release 1.1 names its files under WORK, and the partition's
# description still names the project's own, so both are moved to DEST.
# The runs of eco/rel12/random_start start from random power-on values
# (Verilator's +verilator+rand+reset+2), because a word clock that first
# starts after core_rst_n meets the power-on values of its pointers only
# then.
python3 - "$WORK" "$DEST" eco/rel12/random_start <<'PYEOF'
import json
import sys
from pathlib import Path

work = Path(sys.argv[1])
prefix = sys.argv[2].rstrip("/") + "/"
work_prefix = sys.argv[1].rstrip("/") + "/"
random_start = [line.strip() for line in Path(sys.argv[3]).read_text().splitlines()
                if line.strip() and not line.startswith("#")]


def moved(path):
    if path.startswith(work_prefix):
        path = path[len(work_prefix):]
    if not (work / path).exists():
        sys.exit(f"rel12_src: {path} is not in the copy")
    return prefix + path


for name in ("design.json", "designs/d2drx_chan.json"):
    design = json.loads((work / name).read_text())
    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design["inc"]]
    bench = design["bench"]
    for key in ("files", "inc", "data"):
        bench[key] = [moved(path) for path in bench[key]]
    for run in random_start:
        if run not in bench["plusargs"]:
            sys.exit(f"rel12_src: {run} is not a run of {name}")
        bench["plusargs"][bench["plusargs"].index(run)] = run + " +verilator+rand+reset+2"
    design["spec"] = moved(design["spec"])
    design["model"] = moved(design["model"])
    for macro in design["macros"]:
        if "model" in macro:
            macro["model"] = moved(macro["model"])
    (work / name).write_text(json.dumps(design, indent=2) + "\n")
PYEOF

mv "$WORK" "$DEST"
echo "rel12_src: $DEST/design.json and $DEST/designs/d2drx_chan.json written"
