# ============================================================================
# view_facts.py : ports, die, cells and nets of a database
# ============================================================================

# openroad -python -no_splash -exit scripts/view_facts.py DB.odb OUT.json

import json
import sys

import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
chip = database.getChip()
if chip is None or chip.getBlock() is None:
    print(f"view_facts: no block in {sys.argv[1]}")
    sys.exit(1)
block = chip.getBlock()
dbu = block.getDbUnitsPerMicron()


def microns(value):
    return round(value / dbu, 4)


# Ports and their shapes
ports = {}
for bterm in block.getBTerms():
    shapes = []
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            shapes.append([box.getTechLayer().getName(), microns(box.xMin()), microns(box.yMin()),
                           microns(box.xMax()), microns(box.yMax())])
    ports[bterm.getName()] = {"direction": bterm.getIoType(), "use": bterm.getSigType(),
                              "shapes": sorted(shapes)}

# Cells by master type; physical-only cells have no signal pin
masters = {}
physical = 0
for inst in block.getInsts():
    master = inst.getMaster()
    masters[master.getName()] = masters.get(master.getName(), 0) + 1
    if not any(mterm.getSigType() not in ("POWER", "GROUND") for mterm in master.getMTerms()):
        physical += 1

# Placed blocks, for the top's partitions
blocks = {}
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        x, y = inst.getLocation()
        blocks[inst.getName()] = {"master": inst.getMaster().getName(), "origin": [microns(x), microns(y)],
                                  "orient": inst.getOrient()}

# Signal nets with the number of instance pins and ports on each
nets = {}
for net in block.getNets():
    if net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
        continue
    nets[net.getName()] = len(net.getITerms()) + len(net.getBTerms())

die = block.getDieArea()
facts = {
    "database": sys.argv[1],
    "name": block.getName(),
    "die": [microns(die.xMin()), microns(die.yMin()), microns(die.xMax()), microns(die.yMax())],
    "ports": ports,
    "instances": len(block.getInsts()),
    "physical_only": physical,
    "masters": masters,
    "blocks": blocks,
    "nets": nets,
}
with open(sys.argv[2], "w") as stream:
    json.dump(facts, stream)
print(f"view_facts: {facts['name']}, {len(ports)} ports, {facts['instances']} instances "
      f"({physical} without signal pins), {len(nets)} signal nets")
