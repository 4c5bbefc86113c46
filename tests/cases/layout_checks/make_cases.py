# ============================================================================
# make_cases.py : small good and broken layouts for layout_checks
# ============================================================================

# Run under OpenROAD's Python: openroad -python -no_splash -exit
# tests/cases/layout_checks/make_cases.py OUT

import json
import os
import sys

import odb

OUT = sys.argv[1]
LEF = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
MICRON = 1000

# Partition abstract of the top cases, 20 x 10 um
PARTITION_LEF = """VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO d2drx_chan
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 20 BY 10 ;
END d2drx_chan
END LIBRARY
"""

# Column of the top cases (um): margin, partition height, channel
MARGIN = 4.0
PART_HEIGHT = 10.0
CHANNEL = 10.5
TOP_HEIGHT = 2 * MARGIN + 4 * PART_HEIGHT + 3 * CHANNEL
TOP_WIDTH = TOP_HEIGHT / 2

# M7 tracks as the platform lays them, reserved as the top floorplan does
M7_ORIGIN, M7_STEP = 16, 64
RESERVED_RUN, RESERVED_CYCLE = 8, 24


def dbu(value):
    return int(round(value * MICRON))


def new_block(name, width, height, core_inset):
    db = odb.dbDatabase.create()
    odb.read_lef(db, os.path.join(LEF, "asap7_tech_1x_201209.lef"))
    for vt in ("L", "SL"):
        odb.read_lef(db, os.path.join(LEF, f"asap7sc7p5t_28_{vt}_1x_220121a.lef"))
    chip = odb.dbChip_create(db, db.getTech())
    block = odb.dbBlock_create(chip, name)
    block.setDefUnits(MICRON)
    block.setDieArea(odb.Rect(0, 0, dbu(width), dbu(height)))
    inset = dbu(core_inset)
    block.setCoreArea(odb.Rect(inset, inset, dbu(width) - inset, dbu(height) - inset))
    return db, block


def add_cell(db, block, name, master, x, y):
    inst = odb.dbInst_create(block, db.findMaster(master), name)
    inst.setLocation(dbu(x), dbu(y))
    inst.setPlacementStatus("PLACED")
    return inst


def add_cells(db, block, cells):
    for index, (name, master) in enumerate(cells):
        add_cell(db, block, name, master, 2.0 + 1.0 * (index % 12), 2.0 + 0.27 * (index // 12))


def logic(vt):
    """Twenty logic cells, four of them SLVT, and one hold buffer."""
    cells = [(f"u_loop/state_reg_{i}", f"DFFHQNx1_ASAP7_75t_{vt}") for i in range(5)]
    cells += [(f"u_loop/sum_{i}", f"NAND2xp5_ASAP7_75t_{vt}") for i in range(6)]
    cells += [(f"u_repair/mux_{i}", f"INVx1_ASAP7_75t_{vt}") for i in range(4)]
    cells += [(f"u_align/fast_{i}", "NAND2xp5_ASAP7_75t_SL") for i in range(4)]
    cells += [("u_loop/hold1", "HB1xp67_ASAP7_75t_L")]
    return cells


def physical():
    """SLVT taps, fill and decap, which the checks must leave out."""
    cells = [(f"TAP_{i}", "TAPCELL_ASAP7_75t_SL") for i in range(4)]
    cells += [(f"FILLER_{i}", "FILLERxp5_ASAP7_75t_SL") for i in range(10)]
    cells += [(f"DECAP_{i}", "DECAPx1_ASAP7_75t_SL") for i in range(2)]
    return cells


def write_report(path, design, drop, early=False):
    report = {"name": design, "verdict": "PARTIAL" if early else "FAIL", "early": early, "figures": {}, "checks": {}}
    if not early:
        report["checks"]["ir"] = {"status": "fail", "items": [], "notes": [], "figures": {}}
    if not early and drop is not None:
        report["figures"]["ir_drop_pct"] = drop
        report["checks"]["ir"] = {"status": "pass", "items": [], "notes": [],
                                  "figures": {"ir_drop_pct": drop, "ir_drop_mv": round(7.0 * drop, 2)}}
    with open(path, "w") as handle:
        json.dump(report, handle, indent=2)


def save(db, name):
    odb.write_db(db, os.path.join(OUT, name))


# ============================================================================
# Partition
# ============================================================================

def chan_case(variant):
    db, block = new_block("d2drx_chan", 20.0, 20.0, 1.08)
    add_cells(db, block, logic("L") + physical())

    if variant == "slvt":
        for inst in block.getInsts():
            if inst.getName().startswith("u_loop/sum_"):
                inst.swapMaster(db.findMaster("NAND2xp5_ASAP7_75t_SL"))
    if variant == "hold":
        for index in range(2, 12):
            add_cell(db, block, f"u_loop/hold{index}", "HB4xp67_ASAP7_75t_L", 2.0 + index, 10.0)
    save(db, f"chan_{variant}.odb")


def chan_floorplan(name, utilization):
    inset, side = 1.08, 20.0 - 1.08
    with open(os.path.join(OUT, f"{name}.floorplan.mk"), "w") as handle:
        handle.write(f"export CORE_AREA = {inset} {inset} {side} {side}\n")
    with open(os.path.join(OUT, f"{name}.synth_stat.txt"), "w") as handle:
        area = utilization * (side - inset) ** 2
        handle.write(f"   Chip area for top module '\\d2drx_chan': {area:.6f}\n")


# ============================================================================
# Top
# ============================================================================

def reserve_m7(block, layer, count, skip=None):
    half = layer.getWidth() // 2
    stripes = list(range(RESERVED_CYCLE - RESERVED_RUN, count - RESERVED_RUN + 1, RESERVED_CYCLE))
    for number, first in enumerate(stripes):
        if number == skip:
            continue
        left = M7_ORIGIN + first * M7_STEP - half
        right = M7_ORIGIN + (first + RESERVED_RUN - 1) * M7_STEP + half
        odb.dbObstruction_create(block, layer, left, 0, right, dbu(TOP_HEIGHT))
    return stripes


def route(block, tech, name, track, low, high):
    """One net from an M6 stub up to an M7 run on the given track."""
    net = odb.dbNet_create(block, name)
    net.setSigType("SIGNAL")
    wire = odb.dbWire_create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    x = M7_ORIGIN + track * M7_STEP
    encoder.newPath(tech.findLayer("M6"), "ROUTED")
    encoder.addPoint(x - dbu(1.0), dbu(low))
    encoder.addPoint(x, dbu(low))
    encoder.addTechVia(tech.findVia("VIA67"))
    encoder.addPoint(x, dbu(high))
    encoder.end()


def top_case(variant):
    db, block = new_block("d2drx", TOP_WIDTH, TOP_HEIGHT, 0.0)
    tech = db.getTech()
    abstract = os.path.join(OUT, "d2drx_chan.lef")
    with open(abstract, "w") as handle:
        handle.write(PARTITION_LEF)
    odb.read_lef(db, abstract)

    for channel in range(4):
        y = MARGIN + channel * (PART_HEIGHT + CHANNEL)
        if variant == "channel" and channel == 3:
            y += 3.5
        add_cell(db, block, f"u_chan{channel}", "d2drx_chan", 4.0, y)
    add_cells(db, block, logic("L") + physical())

    layer = tech.findLayer("M7")
    count = (dbu(TOP_WIDTH) - M7_ORIGIN) // M7_STEP + 1
    grid = odb.dbTrackGrid_create(block, layer)
    grid.addGridPatternX(M7_ORIGIN, count, M7_STEP)
    grid.addGridPatternY(M7_ORIGIN, (dbu(TOP_HEIGHT) - M7_ORIGIN) // M7_STEP + 1, M7_STEP)
    stripes = reserve_m7(block, layer, count, skip=5 if variant == "m7_blockage" else None)

    if variant != "placed":
        route(block, tech, "u_stream_out/fa_data[0]", 2, 5.0, 30.0)
    if variant == "m7_wire":
        route(block, tech, "u_stream_out/fa_data[1]", stripes[3] + 3, 40.0, 60.0)
    save(db, f"top_{variant}.odb")


# ============================================================================
# Main
# ============================================================================

os.makedirs(OUT, exist_ok=True)
for variant in ("good", "slvt", "hold"):
    chan_case(variant)
chan_floorplan("good", 0.57)
chan_floorplan("start", 0.60)
for variant in ("good", "channel", "m7_blockage", "m7_wire", "placed"):
    top_case(variant)

write_report(os.path.join(OUT, "chan_report.json"), "d2drx_chan", 0.8)
write_report(os.path.join(OUT, "chan_report_high.json"), "d2drx_chan", 1.5)
write_report(os.path.join(OUT, "top_report.json"), "d2drx", 1.6)
write_report(os.path.join(OUT, "top_report_high.json"), "d2drx", 2.5)
write_report(os.path.join(OUT, "top_report_early.json"), "d2drx", 0.0, early=True)
write_report(os.path.join(OUT, "top_report_no_figure.json"), "d2drx", None)

# Supply voltages as the sign-off's ir check writes them: the partitions'
# pin nodes drop far, the top's cells little; in the broken copy one cell
# of the top drops 3% on VDD.
def write_voltages(folder, cell_volts):
    os.makedirs(folder, exist_ok=True)
    for rail, cell, partition in (("VDD", cell_volts, 0.640), ("VSS", 0.005, 0.030)):
        with open(os.path.join(folder, f"{rail}.voltage.csv"), "w") as handle:
            handle.write("Instance,Terminal,Layer,X location,Y location,Voltage\n")
            for channel in range(4):
                handle.write(f"u_chan{channel},{rail},M1,78.1380,{44.0 + 97.0 * channel:.4f},{partition:.6f}\n")
            handle.write(f"FILLER_1_1,{rail},M1,1.0000,1.0000,{cell if rail == 'VDD' else 0.005:.6f}\n")
            handle.write(f"u_logic,{rail},M1,150.0000,200.0000,{0.695 if rail == 'VDD' else 0.004:.6f}\n")


write_voltages(os.path.join(OUT, "ir_good"), 0.690)
write_voltages(os.path.join(OUT, "ir_high"), 0.679)
print(f"make_cases: written to {OUT}")
