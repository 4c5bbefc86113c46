# ============================================================================
# layout_checks.py : layout targets that the sign-off command does not measure
# ============================================================================

# Run under OpenROAD's Python: openroad -python -no_splash -exit
# scripts/layout_checks.py --level chan|top [--odb PATH] [--top-config TOML] [--json OUT]

import argparse
import json
import os
import re
import sys
import tomllib

import odb

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))

# ============================================================================
# Targets
# ============================================================================

# Section "Targets" of the requirements and sections 7 to 9 of the D2DRX
# Specification. The IR shares of each level are the locked limits.
START_UTILIZATION_PCT = 57.0
START_TOLERANCE_PCT   = 0.5
CHANNEL_MAX_UM        = 12.0
PARTITIONS            = 4
SLVT_MAX_PCT          = 32.0
HOLD_AREA_MAX_PCT     = 8.0
M7_PART               = 3
IR_TOTAL_MAX_PCT      = 3.0
SUPPLY_TT_V           = 0.70

LEVELS = {
    "chan": {
        "design": "d2drx_chan",
        "odb": "build/flow/d2drx_chan/results/asap7/d2drx_chan/base/6_final.odb",
        "limits": "signoff/d2drx_chan.limits.toml",
    },
    "top": {
        "design": "d2drx",
        "odb": "build/flow_top/results/asap7/d2drx/eco/6_final.odb",
        "limits": "signoff/d2drx.limits.toml",
    },
}

PARTITION_MASTER = "d2drx_chan"
FLOORPLAN_MK     = "build/flow/d2drx_chan/floorplan/floorplan.mk"
SYNTH_STAT       = "build/flow/d2drx_chan/reports/asap7/d2drx_chan/base/synth_stat.txt"
CHAN_REPORT      = "build/signoff/d2drx_chan/report.json"
TOP_REPORT       = "build/signoff/d2drx/report.json"
TOP_IR_DIR       = "build/signoff/d2drx/ir"
TOP_CONFIG       = "signoff/d2drx.toml"
CHAN_CONFIG      = "signoff/d2drx_chan.toml"

# Taps, fill and decap carry no logic, so they count in neither the cell
# share nor the cell area. Tie cells drive constants of the netlist and are
# counted.
PHYSICAL_PREFIXES = ("TAPCELL", "FILLER", "DECAP")
PHYSICAL_TYPES    = ("CORE_WELLTAP", "CORE_SPACER", "CORE_ANTENNACELL", "ENDCAP")

# repair_timing -hold names each cell it inserts holdN (netN for its output),
# with the parent's path in front when the hierarchy is kept.
HOLD_NAME = re.compile(r"(^|/)hold\d+$")

results = []


def record(name, figure, limit, ok, unit="", detail=""):
    if isinstance(figure, float):
        figure = round(figure, 4)
    results.append({"name": name, "figure": figure, "unit": unit, "limit": limit,
                    "status": "INFO" if ok is None else ("PASS" if ok else "FAIL"), "detail": detail})
    shown = "-" if figure is None else (f"{figure:.2f}" if isinstance(figure, float) else str(figure))
    print(f"{name:<28} {shown + (' ' + unit if unit and figure is not None else ''):>14}  "
          f"{limit:<22} {results[-1]['status']:<5} {detail}")


def fail(name, limit, reason, unit=""):
    record(name, None, limit, False, unit, reason)


def path_of(given, default):
    """A path given on the command line, else the default in the checkout."""
    return os.path.abspath(given) if given else os.path.join(ROOT, default)


# ============================================================================
# Cells
# ============================================================================

def is_physical(master):
    return master.getName().startswith(PHYSICAL_PREFIXES) or master.getType() in PHYSICAL_TYPES


def cell_area(master, micron):
    return master.getWidth() * master.getHeight() / micron ** 2


def logic_cells(block):
    return [inst for inst in block.getInsts()
            if not inst.getMaster().isBlock() and not is_physical(inst.getMaster())]


def clipped_area(box, core):
    width = min(box.xMax(), core.xMax()) - max(box.xMin(), core.xMin())
    height = min(box.yMax(), core.yMax()) - max(box.yMin(), core.yMin())
    return max(width, 0) * max(height, 0)


def check_final_utilization(block, cells):
    micron = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    macros = sum(clipped_area(inst.getBBox(), core)
                 for inst in block.getInsts() if inst.getMaster().isBlock())
    free = (core.dx() * core.dy() - macros) / micron ** 2
    if free <= 0:
        fail("final_utilization_pct", "none", "no core area outside the macros", "%")
        return
    area = sum(cell_area(inst.getMaster(), micron) for inst in cells)
    record("final_utilization_pct", 100.0 * area / free, "none", None, "%",
           f"{area:.1f} um2 of cells in {free:.1f} um2 of core less macros")


def check_slvt(cells):
    if not cells:
        fail("slvt_share_pct", f"<= {SLVT_MAX_PCT:.0f}%", "no standard cells in the database", "%")
        return
    slvt = sum(1 for inst in cells if inst.getMaster().getName().endswith("_SL"))
    share = 100.0 * slvt / len(cells)
    record("slvt_share_pct", share, f"<= {SLVT_MAX_PCT:.0f}%", share <= SLVT_MAX_PCT, "%",
           f"{slvt} of {len(cells)} cells")


def check_hold_area(block, cells):
    micron = block.getDbUnitsPerMicron()
    total = sum(cell_area(inst.getMaster(), micron) for inst in cells)
    if total <= 0:
        fail("hold_buffer_area_pct", f"< {HOLD_AREA_MAX_PCT:.0f}%", "no standard-cell area in the database", "%")
        return
    hold = [inst for inst in cells if HOLD_NAME.search(inst.getName())]
    area = sum(cell_area(inst.getMaster(), micron) for inst in hold)
    masters = {}
    for inst in hold:
        masters[inst.getMaster().getName()] = masters.get(inst.getMaster().getName(), 0) + 1
    kinds = ", ".join(f"{count} {name}" for name, count in sorted(masters.items(), key=lambda item: -item[1])[:3])
    share = 100.0 * area / total
    record("hold_buffer_area_pct", share, f"< {HOLD_AREA_MAX_PCT:.0f}%", share < HOLD_AREA_MAX_PCT, "%",
           f"{len(hold)} hold cells, {area:.1f} of {total:.1f} um2" + (f" ({kinds})" if kinds else ""))


# ============================================================================
# Partition starting utilization
# ============================================================================

def check_start_utilization(floorplan_mk, synth_stat):
    limit = f"{START_UTILIZATION_PCT:.0f}% +/- {START_TOLERANCE_PCT}"
    try:
        with open(floorplan_mk) as handle:
            found = re.search(r"^export\s+CORE_AREA\s*=\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*$", handle.read(), re.M)
        with open(synth_stat) as handle:
            area = re.search(r"Chip area for top module '[^']+':\s*([\d.]+)", handle.read())
    except OSError as error:
        fail("start_utilization_pct", limit, f"cannot read {error.filename}", "%")
        return
    if not found or not area:
        fail("start_utilization_pct", limit,
             f"no {'CORE_AREA' if not found else 'chip area'} in {floorplan_mk if not found else synth_stat}", "%")
        return

    # The same ratio that floorplan.py sizes the core by
    x0, y0, x1, y1 = (float(value) for value in found.groups())
    core = (x1 - x0) * (y1 - y0)
    value = 100.0 * float(area.group(1)) / core
    record("start_utilization_pct", value, limit, abs(value - START_UTILIZATION_PCT) <= START_TOLERANCE_PCT, "%",
           f"{float(area.group(1)):.1f} um2 scan-inserted in a {x1 - x0:.3f} x {y1 - y0:.3f} um core")


# ============================================================================
# Channels between the partitions
# ============================================================================

def check_channels(block):
    micron = block.getDbUnitsPerMicron()
    limit = f"<= {CHANNEL_MAX_UM:.0f} um"
    column = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == PARTITION_MASTER),
                    key=lambda inst: inst.getBBox().yMin())
    if len(column) != PARTITIONS:
        fail("channel_width_um", limit, f"{len(column)} {PARTITION_MASTER} instances, expected {PARTITIONS}", "um")
        return

    gaps, problems = [], []
    for lower, upper in zip(column, column[1:]):
        low, high = lower.getBBox(), upper.getBBox()
        gaps.append((high.yMin() - low.yMax()) / micron)
        if high.xMin() >= low.xMax() or low.xMin() >= high.xMax():
            problems.append(f"{lower.getName()} and {upper.getName()} are not in one column")
    problems += [f"partitions overlap by {-gap:.3f} um" for gap in gaps if gap < 0]
    widest = max(gaps)
    record("channel_width_um", widest, limit, widest <= CHANNEL_MAX_UM and not problems, "um",
           "; ".join([", ".join(f"{gap:.3f}" for gap in gaps) + " um from the south"] + problems))


# ============================================================================
# M7 reservation at the top
# ============================================================================

def obstruction_boxes(block, layer):
    return [obstruction.getBBox() for obstruction in block.getObstructions()
            if obstruction.getBBox().getTechLayer() is not None
            and obstruction.getBBox().getTechLayer().getName() == layer.getName()]


def covered_length(intervals, low, high):
    """Length of [low, high] covered by the union of the intervals."""
    total, reach = 0, low
    for start, end in sorted(intervals):
        start, end = max(start, reach), min(end, high)
        if end > start:
            total += end - start
            reach = end
    return total


def check_m7_reservation(block):
    tech = block.getDataBase().getTech()
    layer = tech.findLayer("M7")
    limit = "a third of each cycle"
    grid = block.findTrackGrid(layer) if layer is not None else None
    if grid is None:
        fail("m7_reserved_tracks", limit, "no M7 track grid in the database")
        return
    vertical = layer.getDirection() == "VERTICAL"
    patterns = grid.getNumGridPatternsX() if vertical else grid.getNumGridPatternsY()
    if patterns != 1:
        fail("m7_reserved_tracks", limit, f"{patterns} M7 track patterns, expected one")
        return
    origin, count, step = grid.getGridPatternX(0) if vertical else grid.getGridPatternY(0)

    die = block.getDieArea()
    low, high = (die.yMin(), die.yMax()) if vertical else (die.xMin(), die.xMax())
    half = layer.getWidth() // 2
    boxes = obstruction_boxes(block, layer)
    across = [(box.xMin(), box.xMax(), box.yMin(), box.yMax()) if vertical
              else (box.yMin(), box.yMax(), box.xMin(), box.xMax()) for box in boxes]

    # A track counts as reserved when blockages cover its full width over the
    # whole die.
    reserved, blocked_length = [], 0
    for index in range(count):
        centre = origin + index * step
        spans = [(start, end) for left, right, start, end in across if left <= centre - half and right >= centre + half]
        length = covered_length(spans, low, high)
        blocked_length += length
        if length >= high - low:
            reserved.append(index)
    share = 100.0 * blocked_length / (count * (high - low))

    # Runs of reserved tracks, which must repeat at one pitch and width
    runs = []
    for index in reserved:
        if runs and index == runs[-1][1] + 1:
            runs[-1][1] = index
        else:
            runs.append([index, index])
    if len(runs) < 2:
        record("m7_reserved_tracks", len(reserved), limit, False, "",
               f"{len(runs)} runs of reserved tracks of {count}, no pattern to measure")
        return
    pitches = {second[0] - first[0] for first, second in zip(runs, runs[1:])}
    widths = {last - first + 1 for first, last in runs}
    cycle, run = min(pitches), min(widths)

    # A third is counted over whole cycles, because the tracks beyond the
    # last whole cycle (4 of 3004 at the east edge) cannot hold a full run.
    needed = -(-cycle // M7_PART) * (count // cycle)
    problems = []
    if len(pitches) > 1 or len(widths) > 1:
        problems.append(f"irregular pattern: pitches {sorted(pitches)}, runs {sorted(widths)} tracks")
    if run * M7_PART < cycle:
        problems.append(f"{run} of every {cycle} tracks")
    if len(reserved) < needed:
        problems.append(f"{len(reserved)} reserved, {needed} needed")
    record("m7_reserved_tracks", len(reserved), f">= {needed} of {count}", not problems, "",
           f"{run} in every {cycle} tracks, {len(runs)} runs, {share:.1f}% of the track length blocked"
           + (": " + "; ".join(problems) if problems else ""))


def wire_boxes(wire, layer):
    """Boxes on one layer of a routed wire, segments and via ends alike."""
    boxes = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    step = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(step):
            shape = step.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                x, y = shape.getViaXY()
                boxes += [(x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax())
                          for box in via.getBoxes()
                          if box.getTechLayer() is not None and box.getTechLayer().getName() == layer]
            elif shape.getTechLayer() is not None and shape.getTechLayer().getName() == layer:
                boxes.append((shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
    return boxes


def check_m7_wires(block):
    layer = block.getDataBase().getTech().findLayer("M7")
    limit = "0 in blockages"
    signal = [net for net in block.getNets() if net.getSigType() not in ("POWER", "GROUND")]
    routed = [net for net in signal if net.getWire() is not None]
    if not routed:
        fail("m7_wires_in_reservation", limit, f"none of {len(signal)} signal nets is routed in this database")
        return
    blockages = [(box.xMin(), box.yMin(), box.xMax(), box.yMax()) for box in obstruction_boxes(block, layer)]
    intruders, m7_nets = [], 0
    for net in routed:
        boxes = wire_boxes(net.getWire(), "M7")
        if boxes:
            m7_nets += 1
        if any(wire[0] < area[2] and area[0] < wire[2] and wire[1] < area[3] and area[1] < wire[3]
               for wire in boxes for area in blockages):
            intruders.append(net.getName())
    record("m7_wires_in_reservation", len(intruders), limit, not intruders, "nets",
           f"{len(routed)} routed signal nets, {m7_nets} on M7" + (f": {intruders[:3]}" if intruders else ""))


# ============================================================================
# IR drop shares
# ============================================================================

def read_drops(path, design):
    """Drop in percent of the supply per rail, or a reason why there is none."""
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        return None, f"cannot read {path}: {error.__class__.__name__}"
    if report.get("name") != design:
        return None, f"{path} is the report of {report.get('name')}, not {design}"
    if report.get("early"):
        return None, f"{path} is an early run, which has no IR analysis"
    check = report.get("checks", {}).get("ir")
    # An open check (its misses on the pending list) has run and has figures.
    if check is None or check.get("status") not in ("pass", "fail", "open"):
        state = "not run" if check is None else check.get("status")
        return None, f"ir check {state} in {path}"

    # Per rail where the report names rails, else its worst rail for all
    # A check's own figures are records with the number under "value"
    figures = dict(report.get("figures", {}))
    for key, value in check.get("figures", {}).items():
        figures[key] = value.get("value") if isinstance(value, dict) else value
    rails = {}
    for key, value in figures.items():
        found = re.match(r"ir_drop_pct[_:/](\w+)$", key)
        if found and isinstance(value, (int, float)):
            rails[found.group(1)] = float(value)
    if rails:
        return rails, ""
    if isinstance(figures.get("ir_drop_pct"), (int, float)):
        return {"worst": float(figures["ir_drop_pct"])}, ""
    return None, f"no ir_drop_pct figure in {path}"


def signoff_name(path):
    """The name that the sign-off command gives a configuration's report."""
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    stem = os.path.splitext(os.path.basename(path))[0]
    name = str(config.get("name", "main" if stem == "signoff" else stem))
    variables = config.get("vars", {})
    name = re.sub(r"\$\{?(\w+)\}?", lambda found: str(variables.get(found.group(1), found.group(0))), name)
    if "$" in name:
        raise ValueError(f"name {name} holds a variable that the file does not set")
    return name


def ir_limit(level):
    """The level's share of the drop from its locked limits, or None."""
    path = os.path.join(ROOT, LEVELS[level]["limits"])
    try:
        with open(path, "rb") as handle:
            return float(tomllib.load(handle)["limits"]["ir_drop_pct"])
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"layout_checks: no ir_drop_pct limit in {path}: {error.__class__.__name__}")
        return None


def rail_note(rail):
    return "worst rail, the report gives no figure per rail" if rail == "worst" else ""


def check_ir(level, chan_report, top_report, top_config, chan_config):
    chan_limit, top_limit = ir_limit("chan"), ir_limit("top")
    if chan_limit is None or top_limit is None:
        fail("ir_drop_pct", "locked limits", "the IR shares of the levels cannot be read", "%")
        return
    # Both reports carry the name of their sign-off configuration, which need
    # not be the design's (d2drx_chan-rel12, d2drx-rel11).
    try:
        chan, chan_reason = read_drops(chan_report, signoff_name(chan_config))
    except (OSError, ValueError) as error:
        chan, chan_reason = None, f"cannot read the name in {chan_config}: {error}"
    if level == "chan":
        if chan is None:
            fail("ir_drop_chan_pct", f"<= {chan_limit:.1f}%", chan_reason, "%")
            return
        for rail, value in sorted(chan.items()):
            record(f"ir_drop_chan_{rail}_pct", value, f"<= {chan_limit:.1f}%", value <= chan_limit, "%",
                   rail_note(rail))
        return

    try:
        top, top_reason = read_drops(top_report, signoff_name(top_config))
    except (OSError, ValueError) as error:
        top, top_reason = None, f"cannot read the name in {top_config}: {error}"
    if top is None:
        fail("ir_drop_top_pct", f"<= {top_limit:.1f}%", top_reason, "%")
    else:
        for rail, value in sorted(top.items()):
            record(f"ir_drop_top_{rail}_pct", value, f"<= {top_limit:.1f}%", value <= top_limit, "%",
                   rail_note(rail))

    # Drops add down the hierarchy. A worst-rail figure stands in for every
    # rail, which can only overstate the sum.
    total_limit = f"<= {IR_TOTAL_MAX_PCT:.1f}%"
    if chan is None or top is None:
        fail("ir_drop_sum_pct", total_limit, "; ".join(reason for reason in (chan_reason, top_reason) if reason), "%")
        return
    rails = sorted((set(chan) | set(top)) - {"worst"}) or ["worst"]
    for rail in rails:
        if (rail not in chan and "worst" not in chan) or (rail not in top and "worst" not in top):
            fail(f"ir_drop_sum_{rail}_pct", total_limit, f"rail {rail} is missing at one level", "%")
            continue
        value = chan.get(rail, chan.get("worst")) + top.get(rail, top.get("worst"))
        record(f"ir_drop_sum_{rail}_pct", value, total_limit, value <= IR_TOTAL_MAX_PCT, "%",
               f"partition {chan.get(rail, chan.get('worst')):.2f}% and top {top.get(rail, top.get('worst')):.2f}%")


# ============================================================================
# Top drop over the top's own cells
# ============================================================================

# The sign-off's ir check reports each hardened partition as one row, the
# node where its M6 pins meet, and the worst drop of the level may lie there.
# This check reads the same analysis (NET.voltage.csv, one row a supply
# terminal) and takes the worst drop over the top's own cells and SRAMs,
# with the partitions' rows left out, against the top's share.
# D2DRX Specification, section 11: 0.70 V at the typical corner.
def check_top_cells_ir(block, ir_dir):
    limit = ir_limit("top")
    if limit is None:
        fail("ir_drop_top_cells_pct", "locked limits", "the top's IR share cannot be read", "%")
        return
    partitions = {inst.getName() for inst in block.getInsts() if inst.getMaster().getName() == PARTITION_MASTER}
    for rail in ("VDD", "VSS"):
        name = f"ir_drop_top_cells_{rail}_pct"
        path = os.path.join(ir_dir, f"{rail}.voltage.csv")
        try:
            with open(path) as handle:
                lines = handle.read().splitlines()
        except OSError as error:
            fail(name, f"<= {limit:.1f}%", f"cannot read {path}: {error.__class__.__name__}", "%")
            continue
        if not lines or lines[0].split(",")[:1] != ["Instance"] or lines[0].split(",")[-1] != "Voltage":
            fail(name, f"<= {limit:.1f}%", f"{path} has no header Instance,...,Voltage", "%")
            continue
        worst, where, partition_worst, unread = None, "", None, 0
        for line in lines[1:]:
            fields = line.split(",")
            try:
                volts = float(fields[-1])
            except (ValueError, IndexError):
                unread += 1
                continue
            drop = (SUPPLY_TT_V - volts) if rail == "VDD" else volts
            percent = 100.0 * drop / SUPPLY_TT_V
            if fields[0] in partitions:
                partition_worst = percent if partition_worst is None else max(partition_worst, percent)
            elif worst is None or percent > worst:
                worst, where = percent, f"{fields[0]} ({fields[3]}, {fields[4]})"
        if unread or worst is None:
            fail(name, f"<= {limit:.1f}%", f"{path}: {unread} lines not understood, {0 if worst is None else 1} cells read", "%")
            continue
        partition_text = "none" if partition_worst is None else f"{partition_worst:.2f}%"
        record(name, worst, f"<= {limit:.1f}%", worst <= limit, "%",
               f"at {where}; the partitions' pin nodes, left out: {partition_text}")


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    parser.add_argument("--odb", help="routed database (default: the level's 6_final.odb)")
    parser.add_argument("--floorplan-mk", help=f"default: {FLOORPLAN_MK}")
    parser.add_argument("--synth-stat", help=f"default: {SYNTH_STAT}")
    parser.add_argument("--chan-report", help=f"sign-off report of the partition (default: {CHAN_REPORT})")
    parser.add_argument("--top-report", help=f"sign-off report of the top (default: {TOP_REPORT})")
    parser.add_argument("--top-ir-dir", help=f"the top's sign-off ir folder (default: {TOP_IR_DIR})")
    parser.add_argument("--top-config", help=f"the top's sign-off configuration (default: {TOP_CONFIG})")
    parser.add_argument("--chan-config", help=f"the partition's sign-off configuration (default: {CHAN_CONFIG})")
    parser.add_argument("--json", help="write the figures here")
    args = parser.parse_args()

    level = LEVELS[args.level]
    database = path_of(args.odb, level["odb"])
    print(f"layout_checks: {level['design']} from {database}")

    block = None
    if os.path.isfile(database):
        db = odb.dbDatabase.create()
        odb.read_db(db, database)
        chip = db.getChip()
        block = chip.getBlock() if chip is not None else None
    if block is None or block.getName() != level["design"]:
        found = "no file" if not os.path.isfile(database) else ("no block" if block is None else block.getName())
        fail("database", level["design"], f"cannot use {database}: {found}")
    else:
        cells = logic_cells(block)
        if args.level == "chan":
            check_start_utilization(path_of(args.floorplan_mk, FLOORPLAN_MK), path_of(args.synth_stat, SYNTH_STAT))
        check_final_utilization(block, cells)
        if args.level == "top":
            check_channels(block)
        check_slvt(cells)
        check_hold_area(block, cells)
        if args.level == "top":
            check_m7_reservation(block)
            check_m7_wires(block)
            check_top_cells_ir(block, path_of(args.top_ir_dir, TOP_IR_DIR))

    check_ir(args.level, path_of(args.chan_report, CHAN_REPORT), path_of(args.top_report, TOP_REPORT),
             path_of(args.top_config, TOP_CONFIG), path_of(args.chan_config, CHAN_CONFIG))

    failed = [result["name"] for result in results if result["status"] == "FAIL"]
    verdict = "FAIL" if failed else "PASS"
    if args.json:
        with open(args.json, "w") as handle:
            json.dump({"design": level["design"], "database": database, "verdict": verdict,
                       "figures": {result["name"]: result["figure"] for result in results},
                       "checks": results}, handle, indent=2)
            handle.write("\n")
    print(f"layout_checks: {verdict} ({len(failed)} failed{': ' + ', '.join(failed) if failed else ''})")
    sys.exit(1 if failed else 0)


main()
