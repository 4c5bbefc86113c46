#!/usr/bin/env python3
# ============================================================================
# check_views.py : hand-off views against their databases
# ============================================================================

import argparse
import hashlib
import json
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LEVELS = ("d2drx_chan", "d2drx")
PROCESSES = ("ss", "tt", "ff")
MODES = ("func", "shift")

# Nominal supply of the kit's corners
VOLTAGE = {"ss": 0.63, "tt": 0.70, "ff": 0.77}
CASE_VALUES = {"func": "0", "shift": "1"}

# Block ports of channel N beside partition N lie within this distance of
# the partition pin that they feed (two M4 tracks).
PORT_OFFSET_LIMIT_UM = 0.096

TOLERANCE_UM = 0.0015

results = []


def result(passed, level, item, figure):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'}  {level:<10}  {item:<26}  {figure}")


def listed(names, count=4):
    names = sorted(names)
    more = f" and {len(names) - count} more" if len(names) > count else ""
    return ", ".join(names[:count]) + more


def same_sets(level, item, expected, found, what, source="the database"):
    missing = set(expected) - set(found)
    extra = set(found) - set(expected)
    passed = not missing and not extra
    figure = f"{len(found)} {what}, as in {source}" if passed else \
        f"missing {len(missing)} ({listed(missing)}); not in {source} {len(extra)} ({listed(extra)})"
    result(passed, level, item, figure)
    return passed


# ============================================================================
# Readers
# ============================================================================

def read_lef(path):
    """Macro name, size and pins: {name: (direction, use, [(layer, x0, y0, x1, y1)])}."""
    text = open(path).read()
    macro = re.search(r"^MACRO (\S+)\s*\n(.*?)^END \1", text, re.S | re.M)
    if not macro:
        raise ValueError("no MACRO")
    name, body = macro.groups()
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
    pins = {}
    for match in re.finditer(r"^\s*PIN (\S+)\s*\n(.*?)^\s*END \1\s*$", body, re.S | re.M):
        pin, pin_body = match.groups()
        direction = re.search(r"DIRECTION (\w+)", pin_body)
        use = re.search(r"USE (\w+)", pin_body)
        shapes = []
        layer = None
        for line in pin_body.splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                shapes.append((layer,) + tuple(float(value) for value in words[1:5]))
            elif words[0] == "POLYGON":
                raise ValueError(f"pin {pin} has a polygon")
        pins[pin] = (direction.group(1) if direction else "", use.group(1) if use else "SIGNAL", shapes)
    return name, (float(size.group(1)), float(size.group(2))), pins


GROUP = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*?)"?\s*;')


def read_liberty(path):
    """Cell name, area, nominal voltage and bit pins: {name: direction}."""
    stack = []
    types = {}
    cells = []
    buses = {}
    pins = {}
    library = {}
    current = {}
    for line in open(path):
        line = re.sub(r"/\*.*?\*/", "", line)
        group = GROUP.match(line)
        if group:
            kind, name = group.groups()
            stack.append((kind, name))
            current = {}
            if kind == "cell":
                cells.append({"name": name})
            elif kind == "type":
                types[name] = {}
            elif kind == "bus" and len(stack) >= 2 and stack[-2][0] == "cell":
                buses[name] = {}
            elif kind == "pin" and len(stack) >= 2 and stack[-2][0] in ("cell", "bus"):
                pins[name] = None
            line = line[group.end():]
        attribute = ATTRIBUTE.match(line)
        if attribute and stack:
            key, value = attribute.groups()
            kind, name = stack[-1]
            if kind == "type":
                types[name][key] = value
            elif kind == "bus" and stack[-2][0] == "cell":
                buses[name][key] = value
            elif kind == "pin" and stack[-2][0] in ("cell", "bus") and key == "direction":
                pins[name] = value
            elif kind == "cell" and key == "area":
                cells[-1]["area"] = float(value)
            elif kind == "library" and key == "nom_voltage":
                library["voltage"] = float(value)
        for _ in range(line.count("}") - line.count("{")):
            if stack:
                stack.pop()
    if len(cells) != 1:
        raise ValueError(f"{len(cells)} cells")
    for bus, attributes in buses.items():
        bus_type = types.get(attributes.get("bus_type", ""))
        if bus_type is None:
            raise ValueError(f"bus {bus} has no type")
        low, high = sorted((int(bus_type["bit_from"]), int(bus_type["bit_to"])))
        for bit in range(low, high + 1):
            if pins.get(f"{bus}[{bit}]") is None:
                pins[f"{bus}[{bit}]"] = attributes.get("direction")
    return cells[0]["name"], cells[0].get("area"), library.get("voltage"), pins


def read_verilog(path):
    """Module name, bit ports {name: direction} and instance count of the only module."""
    text = open(path).read()
    modules = re.findall(r"^\s*module\s+(\S+)", text, re.M)
    if len(modules) != 1:
        raise ValueError(f"{len(modules)} modules")
    ports = {}
    for direction, width, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:logic\s+|wire\s+)?(\[\d+:\d+\]\s*)?([^;]+?)\s*[;,]?\s*$", text, re.M):
        for name in names.split(","):
            name = name.strip()
            if not name:
                continue
            if width:
                high, low = sorted(int(value) for value in re.findall(r"\d+", width))[::-1]
                for bit in range(low, high + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    instances = len(re.findall(r"^\s+[A-Za-z_][\w$]*\s+(?:\\\S+ |[A-Za-z_][\w$\[\].]*)\s*\(", text, re.M))
    return modules[0], ports, instances


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_spef(path):
    """Design name and the nets that carry parasitics."""
    names = {}
    nets = []
    design = None
    in_map = False
    with open(path) as stream:
        for line in stream:
            if line.startswith("*DESIGN "):
                design = line.split(None, 1)[1].strip().strip('"')
            elif line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and not line.startswith(("*NAME_MAP", "*PORTS", "*D_NET")) \
                    and re.match(r"^\*\d+ ", line):
                index, name = line.split(None, 1)
                names[index] = unescape(name.strip())
            elif line.startswith("*D_NET "):
                in_map = False
                token = line.split()[1]
                nets.append(names.get(token, unescape(token)))
            elif in_map and line.startswith("*PORTS"):
                in_map = False
    return design, nets


def read_gds(path):
    import klayout.db as kdb
    layout = kdb.Layout()
    layout.read(path)
    tops = [cell.name for cell in layout.top_cells()]
    if len(tops) != 1:
        return tops, None, {}
    top = layout.top_cell()
    box = top.dbbox()
    placed = {}
    for instance in top.each_inst():
        name = layout.cell(instance.cell_index).name
        placed[name] = placed.get(name, 0) + instance.size()
    return tops, (box.left, box.bottom, box.right, box.top), placed


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# ============================================================================
# Checks of one level
# ============================================================================

def signal_ports(facts):
    return {name: port for name, port in facts["ports"].items() if port["use"] not in ("POWER", "GROUND")}


def check_record(level, signoff, odb):
    path = os.path.join(signoff, "report.json")
    report = json.load(open(path))
    digest = sha256(odb)
    # The report of an ECO also lists the database that it started from, so
    # the input must be this database by path as well as by content.
    used = [name for name, value in report.get("inputs", {}).items()
            if name.endswith("6_final.odb") and value == digest
            and os.path.realpath(os.path.join(ROOT, name)) == os.path.realpath(odb)]
    result(bool(used), level, "sign-off record",
           f"{report.get('name')} {report.get('verdict')}, database "
           f"{'is' if used else 'is not'} the one signed off ({digest[:12]})")


def check_lef(level, facts, path):
    name, size, pins = read_lef(path)
    die = facts["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    result(name == level, level, "LEF macro name", name)
    result(abs(size[0] - width) < TOLERANCE_UM and abs(size[1] - height) < TOLERANCE_UM, level,
           "LEF size", f"{size[0]:.3f} x {size[1]:.3f} um, die {width:.3f} x {height:.3f} um")
    ports = facts["ports"]
    same_sets(level, "LEF pins", ports, pins, "pins")
    wrong = [pin for pin in set(pins) & set(ports) if pins[pin][0] != ports[pin]["direction"]]
    result(not wrong, level, "LEF directions",
           f"{len(wrong)} differ ({listed(wrong)})" if wrong else "every pin as in the database")

    # Shapes relative to the die's lower left corner
    moved = []
    for pin in set(pins) & set(ports):
        expected = sorted((layer, round(x0 - die[0], 3), round(y0 - die[1], 3), round(x1 - die[0], 3),
                           round(y1 - die[1], 3)) for layer, x0, y0, x1, y1 in ports[pin]["shapes"])
        found = sorted((layer, round(x0, 3), round(y0, 3), round(x1, 3), round(y1, 3))
                       for layer, x0, y0, x1, y1 in pins[pin][2])
        if expected != found:
            moved.append(pin)
    result(not moved, level, "LEF pin shapes",
           f"{len(moved)} pins differ ({listed(moved)})" if moved else "every shape as in the database")


def check_liberty(level, facts, process, path):
    name, area, voltage, pins = read_liberty(path)
    result(name == level and voltage is not None and abs(voltage - VOLTAGE[process]) < 1e-3, level,
           f"Liberty {process.upper()} cell", f"{name} at {voltage} V")
    ports = signal_ports(facts)
    signal = {pin: direction for pin, direction in pins.items() if pin not in facts["ports"] or pin in ports}
    same_sets(level, f"Liberty {process.upper()} pins", ports, signal, "signal pins")
    wrong = [pin for pin in set(signal) & set(ports) if (signal[pin] or "").upper() != ports[pin]["direction"]]
    result(not wrong, level, f"Liberty {process.upper()} directions",
           f"{len(wrong)} differ ({listed(wrong)})" if wrong else "every signal pin as in the database")


def check_netlist(level, facts, path):
    name, ports, instances = read_verilog(path)
    result(name == level, level, "netlist module", name)
    same_sets(level, "netlist ports", signal_ports(facts), ports, "ports")
    logic = facts["instances"] - facts["physical_only"]
    result(instances == logic, level, "netlist instances",
           f"{instances}, database {logic} besides {facts['physical_only']} fill, tap and decap cells")


def check_spef(level, facts, process, path):
    design, nets = read_spef(path)
    # Nets with a single pin have no wire to extract.
    database = {unescape(net): pins for net, pins in facts["nets"].items()}
    routed = {net for net, pins in database.items() if pins > 1}
    duplicates = len(nets) - len(set(nets))
    unknown = set(nets) - set(database)
    missing = routed - set(nets)
    passed = design == level and not duplicates and not unknown and not missing
    result(passed, level, f"SPEF {process.upper()} nets",
           f"design {design}, {len(nets)} nets; not in the database {len(unknown)} ({listed(unknown)}), "
           f"database nets of two or more pins without parasitics {len(missing)} ({listed(missing)}), "
           f"repeated {duplicates}")


def check_gds(level, facts, path):
    tops, box, placed = read_gds(path)
    result(tops == [level], level, "GDS top cell", ", ".join(tops))
    if box is None:
        return
    die = facts["die"]
    result(all(abs(a - b) < TOLERANCE_UM for a, b in zip(box, die)), level, "GDS bounding box",
           f"({box[0]:.3f}, {box[1]:.3f}) to ({box[2]:.3f}, {box[3]:.3f}) um, die "
           f"({die[0]:.3f}, {die[1]:.3f}) to ({die[2]:.3f}, {die[3]:.3f})")
    masters = {}
    for block in facts.get("blocks", {}).values():
        masters[block["master"]] = masters.get(block["master"], 0) + 1
    if masters:
        found = {master: placed.get(master, 0) for master in masters}
        result(found == masters, level, "GDS blocks",
               ", ".join(f"{master} {found[master]} of {count}" for master, count in sorted(masters.items())))


def check_sdc(level, facts, mode, path):
    text = open(path).read()
    named = set(re.findall(r"get_ports \{([^}]+)\}", text)) | set(re.findall(r"get_ports ([^\s\]{}]+)\]", text))
    unknown = {name for name in named if name not in facts["ports"]}
    clocks = re.findall(r"create_clock -name (\S+)", text)
    cases = {port: value for value, port in re.findall(r"set_case_analysis (\S+) \[get_ports \{?(test_mode|scan_en)\}?\]", text)}
    expected = {"test_mode": CASE_VALUES[mode], "scan_en": CASE_VALUES[mode]}
    result(not unknown and clocks and cases == expected, level, f"SDC {mode}",
           f"clocks {' '.join(clocks) or 'none'}; case analysis {cases}; "
           f"ports not in the database {len(unknown)} ({listed(unknown)})")


# ============================================================================
# Front-end views against the partition's west pins
# ============================================================================

def west_pins(facts):
    """Partition ports on the west edge: {name: (direction, layer, y0, y1)}."""
    die = facts["die"]
    pins = {}
    for name, port in facts["ports"].items():
        for layer, x0, y0, x1, y1 in port["shapes"]:
            if abs(x0 - die[0]) < TOLERANCE_UM:
                pins[name] = (port["direction"], layer, round(y0 - die[1], 3), round(y1 - die[1], 3))
    return pins


def check_afe(facts, folder):
    level = "d2drx_afe"
    partition = west_pins(facts)
    expected = {name: pin for name, pin in partition.items() if name != "rx_wrst_n"}
    flip = {"INPUT": "OUTPUT", "OUTPUT": "INPUT"}
    die = facts["die"]

    name, size, pins = read_lef(os.path.join(folder, "d2drx_afe.lef"))
    signal = {pin: value for pin, value in pins.items() if value[1] not in ("POWER", "GROUND")}
    result(name == level and abs(size[1] - (die[3] - die[1])) < TOLERANCE_UM, level, "LEF size",
           f"{name} {size[0]:.3f} x {size[1]:.3f} um, partition height {die[3] - die[1]:.3f} um")
    same_sets(level, "LEF pins", expected, signal, "pins", "the partition's west edge")
    wrong = [pin for pin in set(signal) & set(expected) if signal[pin][0] != flip[expected[pin][0]]]
    result(not wrong, level, "LEF directions",
           f"{len(wrong)} not opposite to the partition's ({listed(wrong)})" if wrong
           else "every pin opposite to the partition's")
    moved = []
    for pin in set(signal) & set(expected):
        shapes = signal[pin][2]
        direction, layer, y0, y1 = expected[pin]
        if len(shapes) != 1 or shapes[0][0] != layer or abs(shapes[0][3] - size[0]) > TOLERANCE_UM \
                or abs(shapes[0][2] - y0) > TOLERANCE_UM or abs(shapes[0][4] - y1) > TOLERANCE_UM:
            moved.append(pin)
    order = [pin for _, pin in sorted((value[2][0][2], pin) for pin, value in signal.items() if value[2])]
    partition_order = [pin for _, pin in sorted((value[2], pin) for pin, value in expected.items())]
    result(not moved and order == partition_order, level, "LEF pin order and pitch",
           f"{len(moved)} pins off their partition pin's layer and track ({listed(moved)})" if moved else
           "every pin on the east edge, on the layer and track of its partition pin")

    for process in PROCESSES:
        path = os.path.join(folder, f"d2drx_afe_{process}.lib")
        name, area, voltage, lib_pins = read_liberty(path)
        # rx_wclk is inout in the Liberty views, because OpenSTA drops timing
        # groups whose related pin is an output.
        wrong = [pin for pin in set(lib_pins) & set(expected)
                 if (lib_pins[pin] or "").upper() != flip[expected[pin][0]]
                 and not (pin == "rx_wclk" and (lib_pins[pin] or "").upper() == "INOUT")]
        missing = set(expected) - set(lib_pins)
        extra = set(lib_pins) - set(expected)
        band_area = size[0] * (die[3] - die[1])
        passed = name == level and not wrong and not missing and not extra and area is not None \
            and abs(area - band_area) < 0.01 and abs(voltage - VOLTAGE[process]) < 1e-3
        result(passed, level, f"Liberty {process.upper()}",
               f"{name} at {voltage} V, area {area} um2 (LEF width by band {band_area:.1f}); missing {len(missing)} "
               f"({listed(missing)}), extra {len(extra)} ({listed(extra)}), direction {len(wrong)} ({listed(wrong)})")

    name, ports, instances = read_verilog(os.path.join(folder, "d2drx_afe.v"))
    wrong = [pin for pin in set(ports) & set(expected) if ports[pin].upper() != flip[expected[pin][0]]]
    missing = set(expected) - set(ports)
    extra = set(ports) - set(expected)
    result(name == level and not wrong and not missing and not extra, level, "Verilog stub",
           f"{name}, {len(ports)} ports; missing {len(missing)} ({listed(missing)}), extra {len(extra)} "
           f"({listed(extra)}), direction {len(wrong)} ({listed(wrong)})")


def check_block_ports(chan_facts, top_facts):
    """Block west ports of channel N against the pins of partition N."""
    partition = west_pins(chan_facts)
    worst = 0.0
    worst_pin = ""
    missing = []
    for instance, block in sorted(top_facts.get("blocks", {}).items()):
        if block["master"] != "d2drx_chan":
            continue
        channel = instance[-1]
        origin_y = block["origin"][1]
        for pin, (direction, layer, y0, y1) in partition.items():
            port = re.sub(r"^afe_", f"afe{channel}_", pin)
            port = {"rx_wclk": f"rx_wclk{channel}", "rx_wrst_n": f"rx_wrst{channel}_n"}.get(port, port)
            shapes = top_facts["ports"].get(port, {}).get("shapes", [])
            if not shapes:
                missing.append(port)
                continue
            offset = abs((shapes[0][2] + shapes[0][4]) / 2 - (origin_y + (y0 + y1) / 2))
            if offset > worst:
                worst, worst_pin = offset, port
    passed = not missing and worst <= PORT_OFFSET_LIMIT_UM
    result(passed, "d2drx", "west ports at partitions",
           f"largest offset {worst:.3f} um ({worst_pin or 'none'}), limit {PORT_OFFSET_LIMIT_UM}; "
           f"ports missing {len(missing)} ({listed(missing)})")


# ============================================================================
# Main
# ============================================================================

def guarded(level, item, check, *arguments):
    """A check that cannot read its view fails."""
    try:
        check(*arguments)
    except Exception as error:
        result(False, level, item, f"could not be checked: {type(error).__name__}: {error}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True, help="hand-off folder written by make views")
    parser.add_argument("--facts", help="database facts (default VIEWS/facts)")
    parser.add_argument("--chan-signoff")
    parser.add_argument("--top-signoff")
    parser.add_argument("--chan-odb")
    parser.add_argument("--top-odb")
    args = parser.parse_args()
    facts_folder = args.facts or os.path.join(args.views, "facts")

    facts = {}
    for level in LEVELS:
        path = os.path.join(facts_folder, f"{level}.json")
        try:
            facts[level] = json.load(open(path))
        except (OSError, ValueError) as error:
            result(False, level, "database facts", f"{path}: {error}")

    records = {"d2drx_chan": (args.chan_signoff, args.chan_odb), "d2drx": (args.top_signoff, args.top_odb)}
    for level in LEVELS:
        if level not in facts:
            continue
        level_facts = facts[level]
        folder = os.path.join(args.views, level)
        signoff, odb = records[level]
        if signoff and odb:
            guarded(level, "sign-off record", check_record, level, signoff, odb)
        else:
            result(False, level, "sign-off record", "no sign-off folder or database given")
        guarded(level, "LEF", check_lef, level, level_facts, os.path.join(folder, f"{level}.lef"))
        for process in PROCESSES:
            guarded(level, f"Liberty {process.upper()}", check_liberty, level, level_facts, process,
                    os.path.join(folder, f"{level}_{process}.lib"))
            guarded(level, f"SPEF {process.upper()}", check_spef, level, level_facts, process,
                    os.path.join(folder, f"{level}_{process}.spef"))
        guarded(level, "netlist", check_netlist, level, level_facts, os.path.join(folder, f"{level}.v"))
        for mode in MODES:
            guarded(level, f"SDC {mode}", check_sdc, level, level_facts, mode,
                    os.path.join(folder, f"{level}.{mode}.sdc"))
        guarded(level, "GDS", check_gds, level, level_facts, os.path.join(folder, f"{level}.gds"))

    if "d2drx_chan" in facts:
        guarded("d2drx_afe", "front-end views", check_afe, facts["d2drx_chan"], os.path.join(args.views, "d2drx_afe"))
        if "d2drx" in facts:
            guarded("d2drx", "west ports at partitions", check_block_ports, facts["d2drx_chan"], facts["d2drx"])

    passed = sum(results)
    failed = len(results) - passed
    print(f"check_views: {passed} passed, {failed} failed")
    return 1 if failed or not passed else 0


if __name__ == "__main__":
    sys.exit(main())
