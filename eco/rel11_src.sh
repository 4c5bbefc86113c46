#!/usr/bin/env bash
# ============================================================================
# rel11_src.sh : patched source copy of release 1.1
# ============================================================================

set -euo pipefail
cd "$(dirname "$0")/.."

DEST=${1:?usage: rel11_src.sh DEST [--without PATCH]}
WITHOUT=""
if [ "${2:-}" = "--without" ]; then
  WITHOUT=${3:?}
fi
WORK=$DEST.tmp

# ============================================================================
# Copy
# ============================================================================
rm -rf "$DEST" "$WORK"
mkdir -p "$WORK/doc" "$WORK/scripts" "$WORK/tests"
cp -r rtl tb model models "$WORK/"
cp -r tests/model tests/xsim "$WORK/tests/"
cp doc/spec.rst "$WORK/doc/"
cp scripts/run_bench.sh "$WORK/scripts/"
cp design.json "$WORK/"
find "$WORK" -name __pycache__ -prune -exec rm -rf {} +

# ============================================================================
# Patches
# ============================================================================
# fuzz 0 and no reversed patches, so that a patch that no longer fits the
# sources stops the build instead of landing in the wrong place
for patch_file in eco/*.patch; do
  if [ "$patch_file" = "$WITHOUT" ]; then
    echo "rel11_src: $patch_file left out"
    continue
  fi
  if ! patch -p1 --fuzz=0 --forward --no-backup-if-mismatch --reject-file=- -s \
       -d "$WORK" -i "$PWD/$patch_file"; then
    echo "rel11_src: $patch_file does not apply exactly" >&2
    exit 1
  fi
  echo "rel11_src: $patch_file applied"
done

# ============================================================================
# Vectors from the patched model
# ============================================================================
python3 "$WORK/model/gen_vectors.py" --out "$WORK/tb/vectors" > /dev/null
find "$WORK" -name __pycache__ -prune -exec rm -rf {} +

# ============================================================================
# Design description
# ============================================================================
# Sign-off reads every path from the project's root, so each one that names
# a copied file gets the copy's folder in front.
python3 - "$WORK" "$DEST" <<'EOF'
import json
import sys
from pathlib import Path

work = Path(sys.argv[1])
prefix = sys.argv[2].rstrip("/") + "/"
design = json.loads((work / "design.json").read_text())


def moved(path):
    if not (work / path).exists():
        sys.exit(f"rel11_src: {path} is not in the copy")
    return prefix + path


design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
bench = design["bench"]
for key in ("files", "inc", "data"):
    bench[key] = [moved(path) for path in bench[key]]
design["spec"] = moved(design["spec"])
design["model"] = moved(design["model"])
for macro in design["macros"]:
    if "model" in macro:
        macro["model"] = moved(macro["model"])
(work / "design.json").write_text(json.dumps(design, indent=2) + "\n")
EOF

mv "$WORK" "$DEST"
echo "rel11_src: $DEST/design.json written"
