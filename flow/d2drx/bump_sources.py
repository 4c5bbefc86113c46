# ============================================================================
# bump_sources.py : assumed bump feed points for signoff
# ============================================================================

# openroad -python -no_splash -exit flow/d2drx/bump_sources.py DB.odb
#
# Prints the [power] sources of signoff/d2drx.common.toml. The bump array splits the
# outline into square cells, one bump in the middle of each, with VDD and VSS
# on alternate sites in both directions. Each bump's pad lands on every M8 and
# M9 crossing of its net under the pad, and each crossing is one feed point.

import sys

import odb

COLUMNS = 6
ROWS    = 12
PAD     = 16.0

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
width = die.xMax() / dbu
height = die.yMax() / dbu

pitch = width / COLUMNS
if abs(height / ROWS - pitch) > 0.01:
    sys.exit(f"bump_sources.py: {width} x {height} um is not {COLUMNS} x {ROWS} square cells")


def strap_centres(net, layer, vertical):
    centres = set()
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia() or box.getTechLayer().getName() != layer:
                continue
            low, high = (box.xMin(), box.xMax()) if vertical else (box.yMin(), box.yMax())
            centres.add(round((low + high) / 2 / dbu, 3))
    return sorted(centres)


# Sites and their feed points
print(f"# {COLUMNS} x {ROWS} sites at {pitch:.3f} um, {PAD:.0f} um pads")
for name, parity in (("VDD", 0), ("VSS", 1)):
    net = block.findNet(name)
    columns = strap_centres(net, "M9", True)
    rows = strap_centres(net, "M8", False)
    if not columns or not rows:
        sys.exit(f"bump_sources.py: {name} has no M8 or M9 straps")

    sites, points = 0, []
    for column in range(COLUMNS):
        for row in range(ROWS):
            if (column + row) % 2 != parity:
                continue
            x = (column + 0.5) * pitch
            y = (row + 0.5) * pitch
            under = [(strap_x, strap_y)
                     for strap_x in columns if abs(strap_x - x) <= PAD / 2
                     for strap_y in rows if abs(strap_y - y) <= PAD / 2]
            if not under:
                sys.exit(f"bump_sources.py: no {name} crossing under the pad at ({x:.1f}, {y:.1f})")
            sites += 1
            points += [f'["M9", {strap_x:.3f}, {strap_y:.3f}]' for strap_x, strap_y in under]

    print(f"# {sites} {name} bumps, {len(points)} points")
    print(f"sources.{name} = [")
    for index in range(0, len(points), 3):
        print("    " + ", ".join(points[index:index + 3]) + ",")
    print("]")
