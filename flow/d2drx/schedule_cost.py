# ============================================================================
# schedule_cost.py : hold cells behind the scheduled SRAM pins
# ============================================================================

# openroad -python -no_splash -exit flow/d2drx/schedule_cost.py DB.odb
#
# Counts the hold cells that repair inserted on the paths into the SRAMs'
# inputs (the cells met walking back from each input through buffers whose
# name starts with "hold"), against all hold cells of the level.

import re
import sys

import odb

HOLD = re.compile(r"(^|/)hold\d+$")

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()


def area(inst):
    master = inst.getMaster()
    return master.getWidth() * master.getHeight() / dbu / dbu


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm.getInst()
    return None


all_hold = [inst for inst in block.getInsts() if HOLD.search(inst.getName())]
behind = set()
for inst in block.getInsts():
    if inst.getMaster().getName() != "fakeregfile_128x64":
        continue
    for iterm in inst.getITerms():
        if not iterm.isInputSignal() or iterm.getNet() is None:
            continue
        source = driver(iterm.getNet())
        while source is not None and HOLD.search(source.getName()):
            behind.add(source.getName())
            source = driver(source.findITerm("A").getNet())

cells = [inst for inst in block.getInsts() if inst.getMaster().getType() == "CORE"]
total = sum(area(inst) for inst in cells)
sram_area = sum(area(block.findInst(name)) for name in behind)
print(f"schedule_cost: {len(behind)} hold cells ({sram_area:.2f} um2) behind SRAM inputs; "
      f"{len(all_hold)} hold cells ({sum(area(i) for i in all_hold):.2f} um2) at the level, "
      f"standard-cell area {total:.1f} um2")
