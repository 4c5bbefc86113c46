# ============================================================================
# bump_sources.py : assumed M9 bump feed points for signoff
# ============================================================================

# openroad -python -no_splash -exit flow/d2drx/bump_sources.py DB.odb
#
# Prints the [power] sources of signoff/d2drx.toml for the bump array that the
# specification assumes (section 11): a 36 um grid from the block's
# south-west corner, VDD at (18 + 72i, 18 + 72j) um and VSS at
# (54 + 72i, 54 + 72j) um. Each bump feeds the M9 strap of its net nearest
# to the bump's centre, at the bump's height.

import sys

import odb

BUMP_PITCH = 72.0
FIRST = {"VDD": 18.0, "VSS": 54.0}

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
width = die.xMax() / dbu
height = die.yMax() / dbu

for name, first in FIRST.items():
    net = block.findNet(name)
    straps = []
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia() or box.getTechLayer().getName() != "M9":
                continue
            straps.append(((box.xMin() + box.xMax()) / 2 / dbu, box.yMin() / dbu, box.yMax() / dbu))
    if not straps:
        sys.exit(f"bump_sources.py: {name} has no M9 strap")

    points = []
    x = first
    while x < width:
        y = first
        while y < height:
            strap = min(straps, key=lambda s: abs(s[0] - x) if s[1] <= y <= s[2] else 1e9)
            if not strap[1] <= y <= strap[2]:
                sys.exit(f"bump_sources.py: no {name} strap at y = {y}")
            points.append(f'["M9", {strap[0]:.3f}, {y:.1f}]')
            y += BUMP_PITCH
        x += BUMP_PITCH
    print(f"# {len(points)} {name} bumps")
    print(f"sources.{name} = [")
    for index in range(0, len(points), 3):
        print("    " + ", ".join(points[index:index + 3]) + ",")
    print("]")
