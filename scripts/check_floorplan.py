# ============================================================================
# check_floorplan.py : floorplan, pin and scan targets of a placed design
# ============================================================================

# Run under OpenROAD's Python: openroad -python -no_splash -exit
# scripts/check_floorplan.py --config CONFIG --odb PLACED [--floorplan ODB]

import argparse
import fnmatch
import os
import re
import sys

import odb

# ============================================================================
# Targets
# ============================================================================

# The partition targets of the D2DRX Specification, sections 7, 9 and 10.
TARGETS = {
    "d2drx_chan": {
        "utilization_pct": 57.0,
        "utilization_tolerance_pct": 1.5,
        "placed_utilization_max_pct": 68.0,
        "min_layer": "M2",
        "max_layer": "M6",
        "supply_pin_layer": "M6",
        "pin_layers": {"M4", "M6"},
        "west_track_share": 0.5,
        "clock_pins": {"rx_wclk": "west", "core_clk": "east"},
        "clock_centre_tolerance": 0.05,
        "macros": {},
        "chains": 8,
        "chain_flops_max": 1200,
    },
}

PHYSICAL_CELLS = ("TAPCELL", "FILLER", "DECAP")
PASS_THROUGH = ("BUF", "HB", "INV")
TRACK_PITCH = {"M4": 0.048, "M6": 0.064}

failures = []


def report(ok, check, detail):
    print(f"{'PASS' if ok else 'FAIL'}  {check:<18} {detail}")
    if not ok:
        failures.append(check)


# ============================================================================
# Inputs
# ============================================================================

def read_settings(config):
    settings = {}
    with open(config) as handle:
        for line in handle:
            found = re.match(r"\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if found:
                settings[found.group(1)] = found.group(2)
    return settings


def load(path, settings):
    db = odb.dbDatabase.create()
    if path.endswith(".odb"):
        odb.read_db(db, path)
    else:
        lef = os.path.join(os.environ["FLOW_HOME"], "platforms", settings["PLATFORM"], "lef")
        odb.read_lef(db, os.path.join(lef, "asap7_tech_1x_201209.lef"))
        for vt in ("L", "R", "SL"):
            odb.read_lef(db, os.path.join(lef, f"asap7sc7p5t_28_{vt}_1x_220121a.lef"))
        odb.read_def(db.getTech(), path)
    return db, db.getChip().getBlock()


def rect(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def inside(inner, outer):
    return inner[0] >= outer[0] and inner[1] >= outer[1] and inner[2] <= outer[2] and inner[3] <= outer[3]


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def master_name(inst):
    return inst.getMaster().getName()


def is_physical(inst):
    return master_name(inst).startswith(PHYSICAL_CELLS)


def utilization(block):
    micron = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    core_area = core.dx() * core.dy() / micron ** 2
    cells = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight()
                for inst in block.getInsts() if not is_physical(inst) and not inst.getMaster().isBlock())
    return 100.0 * cells / micron ** 2 / core_area


# ============================================================================
# Settings
# ============================================================================

def check_settings(settings, target):
    utilization_setting = float(settings.get("CHAN_UTILIZATION", settings.get("CORE_UTILIZATION", "nan")))
    report(utilization_setting == target["utilization_pct"], "settings",
           f"core utilization {utilization_setting}% (target {target['utilization_pct']}%)")
    layers = (settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER"))
    report(layers == (target["min_layer"], target["max_layer"]), "routing layers",
           f"{layers[0]} to {layers[1]} (target {target['min_layer']} to {target['max_layer']})")


# ============================================================================
# Design
# ============================================================================

def check_utilization(floorplan_block, placed_block, target):
    if floorplan_block is not None:
        value = utilization(floorplan_block)
        ok = abs(value - target["utilization_pct"]) <= target["utilization_tolerance_pct"]
        report(ok, "utilization", f"{value:.1f}% at floorplan (target {target['utilization_pct']}% "
                                  f"+/- {target['utilization_tolerance_pct']})")
    value = utilization(placed_block)
    report(value <= target["placed_utilization_max_pct"], "utilization",
           f"{value:.1f}% placed (at most {target['placed_utilization_max_pct']}%)")


def check_keepouts(block):
    core = rect(block.getCoreArea())
    outside = [inst.getName() for inst in block.getInsts()
               if inst.isPlaced() and not inst.getMaster().isBlock() and not inside(rect(inst.getBBox()), core)]
    report(not outside, "keep-outs", f"{len(outside)} cells outside the core {outside[:3]}")

    halos = []
    for blockage in block.getBlockages():
        if not blockage.isSoft():
            halos.append(rect(blockage.getBBox()))
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            box = rect(inst.getBBox())
            halo = inst.getHalo()
            if halo is not None:
                halos.append((box[0] - halo.xMin(), box[1] - halo.yMin(), box[2] + halo.xMax(), box[3] + halo.yMax()))
    intruders = [inst.getName() for inst in block.getInsts()
                 if inst.isPlaced() and not inst.getMaster().isBlock()
                 and any(overlaps(area, rect(inst.getBBox())) for area in halos)]
    report(not intruders, "keep-outs", f"{len(intruders)} cells in {len(halos)} blockages and halos {intruders[:3]}")


def pin_side(block, box):
    die = block.getDieArea()
    sides = {"west": box.xMin() - die.xMin(), "east": die.xMax() - box.xMax(),
             "south": box.yMin() - die.yMin(), "north": die.yMax() - box.yMax()}
    return min(sides, key=sides.get)


def west_port(name):
    return name.startswith("afe_") or name.startswith("rx_")


def wire_of(name):
    found = re.match(r"afe_(data|edge|mon|pi_code)\[(\d+)\]$", name)
    if not found:
        return None
    return int(found.group(2)) // (7 if found.group(1) == "pi_code" else 16)


def check_pins(block, target):
    micron = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    wrong_side, wrong_layer, west = [], [], []
    places = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        pins = bterm.getBPins()
        if not pins:
            wrong_side.append(bterm.getName())
            continue
        box = pins[0].getBoxes()[0]
        side = pin_side(block, box)
        layer = box.getTechLayer().getName()
        name = bterm.getName()
        places[name] = (side, (box.yMin() + box.yMax()) / 2)
        if side != ("west" if west_port(name) else "east"):
            wrong_side.append(f"{name}:{side}")
        if layer not in target["pin_layers"]:
            wrong_layer.append(f"{name}:{layer}")
        if side == "west":
            west.append(name)
    report(not wrong_side, "pin sides", f"{len(wrong_side)} pins off their edge {wrong_side[:4]}")
    report(not wrong_layer, "pin layers", f"{len(wrong_layer)} pins off {sorted(target['pin_layers'])} {wrong_layer[:4]}")

    order = sorted((places[name][1], wire_of(name), name) for name in west if wire_of(name) is not None)
    backwards = [name for (_, wire, name), (_, before, _) in zip(order[1:], order) if wire < before]
    report(not backwards, "pin order", f"{len(backwards)} AFE pins out of wire order {backwards[:4]}")

    middle = (die.yMin() + die.yMax()) / 2
    for clock, side in target["clock_pins"].items():
        if clock not in places:
            report(False, "clock pins", f"{clock} has no pin")
            continue
        offset = abs(places[clock][1] - middle) / die.dy()
        ok = places[clock][0] == side and offset <= target["clock_centre_tolerance"]
        report(ok, "clock pins", f"{clock} on the {places[clock][0]} edge, {100 * offset:.1f}% of the height from the middle")

    core = block.getCoreArea()
    tracks = sum(core.dy() / micron / pitch for pitch in TRACK_PITCH.values())
    share = len(west) / tracks
    report(share <= target["west_track_share"], "pin density",
           f"west pins use {100 * share:.0f}% of the M4 and M6 tracks (at most {100 * target['west_track_share']:.0f}%)")


def check_macros(block, target):
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    expected = target["macros"]
    count = sum(expected.values()) if expected else 0
    report(len(macros) == count, "macros", f"{len(macros)} placed (expected {count})")
    wrong = [f"{inst.getName()}:{inst.getOrient()}" for inst in macros
             if inst.getOrient() not in expected.get(master_name(inst), ())]
    report(not wrong, "macro orient", f"{len(wrong)} macros in a wrong orientation {wrong[:4]}")


def check_layers(block, target):
    tech = block.getDataBase().getTech()
    top = tech.findLayer(target["max_layer"]).getRoutingLevel()
    high = [bterm.getName() for bterm in block.getBTerms()
            for pin in bterm.getBPins() for box in pin.getBoxes()
            if box.getTechLayer().getRoutingLevel() > top]
    report(not high, "routing layers", f"{len(high)} pins above {target['max_layer']} {high[:4]}")

    supply = [net for net in block.getNets() if net.getSigType() in ("POWER", "GROUND")]
    wrong = [f"{net.getName()}:{box.getTechLayer().getName()}" for net in supply for bterm in net.getBTerms()
             for pin in bterm.getBPins() for box in pin.getBoxes()
             if box.getTechLayer().getName() != target["supply_pin_layer"]]
    pinned = all(net.getBTerms() for net in supply) and supply
    report(bool(pinned) and not wrong, "supply pins",
           f"{len(supply)} supply nets, pins off {target['supply_pin_layer']}: {len(wrong)}")

    open_supply = [inst.getName() for inst in block.getInsts()
                   for term in inst.getITerms()
                   if term.getSigType() in ("POWER", "GROUND") and term.getNet() is None]
    report(not open_supply, "supplies", f"{len(open_supply)} supply pins unconnected {open_supply[:3]}")


# ============================================================================
# Scan chains
# ============================================================================

def net_driver(net):
    for term in net.getITerms():
        if term.isOutputSignal():
            return term
    return None


def clock_roots(net, ignored, seen=None):
    """Clock ports that reach a net, through any cell, ignoring the scan clock and select."""
    seen = set() if seen is None else seen
    if net is None or net.getName() in seen:
        return set()
    seen.add(net.getName())
    roots = {bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"} - ignored
    driver = net_driver(net)
    if driver is not None and not master_name(driver.getInst()).startswith(("SDF", "DFF")):
        for term in driver.getInst().getITerms():
            if term.isInputSignal() and term.getMTerm().getName() not in ("ENA", "SE"):
                roots |= clock_roots(term.getNet(), ignored, seen)
    return roots


def loads_through_buffers(net, depth=0, through=PASS_THROUGH):
    """Input terms on a net, looking through buffers and hold cells."""
    found = []
    if net is None or depth > 20:
        return found
    for term in net.getITerms():
        if not term.isInputSignal():
            continue
        inst = term.getInst()
        name = master_name(inst)
        if name.startswith(through) and len([t for t in inst.getITerms() if t.isOutputSignal()]) == 1:
            output = [t for t in inst.getITerms() if t.isOutputSignal()][0]
            found += loads_through_buffers(output.getNet(), depth + 1, through)
        else:
            found.append(term)
    return found


def ports_through_buffers(net, depth=0):
    if net is None or depth > 20:
        return []
    ports = [bterm.getName() for bterm in net.getBTerms()]
    for term in net.getITerms():
        inst = term.getInst()
        if term.isInputSignal() and master_name(inst).startswith(PASS_THROUGH):
            for output in inst.getITerms():
                if output.isOutputSignal():
                    ports += ports_through_buffers(output.getNet(), depth + 1)
    return ports


def check_scan(block, settings, target):
    enable = block.findBTerm(settings["SCAN_ENABLE_PORT"]).getNet()
    scan_flops = {inst.getName(): inst for inst in block.getInsts() if master_name(inst).startswith("SDF")}
    gates = [inst for inst in block.getInsts() if master_name(inst).startswith("ICG")]
    # The flow buffers scan_en, so SE pins are reached through buffers and
    # hold cells, never through an inverter.
    reached = {(term.getInst().getName(), term.getMTerm().getName())
               for term in loads_through_buffers(enable, through=("BUF", "HB"))}
    free = [inst.getName() for inst in list(scan_flops.values()) + gates
            if (inst.getName(), "SE") not in reached]
    report(not free, "scan enable", f"{len(free)} of {len(scan_flops) + len(gates)} SE pins not driven from {enable.getName()} {free[:3]}")

    ignored = {"scan_clk", "test_mode", settings["SCAN_ENABLE_PORT"]}
    roots = {}

    def domain(inst):
        net = inst.findITerm("CLK").getNet()
        if net.getName() not in roots:
            roots[net.getName()] = frozenset(clock_roots(net, ignored))
        edge = "fall" if master_name(inst).startswith(("SDFL", "DFFL")) else "rise"
        return (tuple(sorted(roots[net.getName()])), edge)

    groups = settings["SCAN_GROUPS"].split()
    expected = []
    for clock, edge, count in zip(groups[0::3], groups[1::3], groups[2::3]):
        expected += [((clock,), edge)] * int(count)
    first = int(settings["SCAN_FIRST_CHAIN"])
    excluded = settings["SCAN_EXCLUDE"].split()
    chained = set()

    for index, domain_expected in enumerate(expected):
        chain = first + index
        start = block.findBTerm(f"{settings['SCAN_IN_PORT']}[{chain}]")
        end = f"{settings['SCAN_OUT_PORT']}[{chain}]"
        net = start.getNet() if start is not None else None
        flops, domains, reached = [], set(), False
        while net is not None and len(flops) <= len(scan_flops):
            if end in ports_through_buffers(net):
                reached = True
                break
            step = [term for term in loads_through_buffers(net)
                    if term.getMTerm().getName() == "SI" and term.getInst().getName() in scan_flops]
            if len(step) != 1:
                break
            inst = step[0].getInst()
            flops.append(inst)
            domains.add(domain(inst))
            net = inst.findITerm("QN").getNet()
        chained |= {inst.getName() for inst in flops}

        problems = []
        if not reached:
            problems.append("does not reach " + end)
        if len(flops) > target["chain_flops_max"]:
            problems.append(f"{len(flops)} flops")
        if domains and domains != {domain_expected}:
            problems.append(f"domains {sorted(domains)}")
        synchronizers = [inst.getName() for inst in flops
                         if any(fnmatch.fnmatchcase(inst.getName(), pattern) for pattern in excluded)]
        if synchronizers:
            problems.append(f"synchronizer first stages {synchronizers[:2]}")
        report(not problems, "scan chains",
               f"chain {chain}: {len(flops)} flops, {domain_expected[0][0]} {domain_expected[1]}"
               + (f": {'; '.join(problems)}" if problems else ""))

    loose = [name for name in scan_flops if name not in chained]
    report(not loose, "scan chains", f"{len(loose)} scan flops in no chain {loose[:3]}")


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", required=True)
    parser.add_argument("--odb", required=True, help="placed database, or a DEF")
    parser.add_argument("--floorplan", help="floorplan database for the starting utilization")
    args = parser.parse_args()

    settings = read_settings(args.config)
    target = TARGETS[settings["DESIGN_NAME"]]
    _, placed = load(args.odb, settings)
    floorplan = load(args.floorplan, settings)[1] if args.floorplan else None

    check_settings(settings, target)
    check_utilization(floorplan, placed, target)
    check_keepouts(placed)
    check_pins(placed, target)
    check_macros(placed, target)
    check_layers(placed, target)
    check_scan(placed, settings, target)

    print(f"check_floorplan: {'FAIL' if failures else 'PASS'} ({len(failures)} failed)")
    sys.exit(1 if failures else 0)


main()
