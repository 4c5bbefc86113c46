#!/usr/bin/env python3
# ============================================================================
# floorplan.py : d2drx_chan core size and pin placement
# ============================================================================

import argparse
import math
import pathlib
import re
import sys

ROW_UM = 0.27
SITE_UM = 0.054

# Horizontal pin layers: track offset and pitch from the die origin, width
TRACKS = {
    "M4": (0.012, 0.048, 0.024),
    "M6": (0.016, 0.064, 0.032),
}
PIN_LENGTH_UM = 0.2
WEST_TRACK_SHARE = 0.5


# ============================================================================
# Inputs
# ============================================================================

def read_settings(config):
    """Plain 'export NAME = value' lines of a config.mk."""
    settings = {}
    for line in pathlib.Path(config).read_text().splitlines():
        found = re.match(r"\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if found:
            settings[found.group(1)] = found.group(2)
    return settings


def read_ports(netlist, design):
    """Ports of the top module as (name, direction, msb, lsb)."""
    text = pathlib.Path(netlist).read_text()
    start = re.search(r"^module\s+\\?%s\s*\(" % re.escape(design), text, re.M)
    if not start:
        sys.exit(f"floorplan: module {design} not found in {netlist}")
    body = text[start.end():text.index("endmodule", start.end())]
    ports = []
    for match in re.finditer(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?\\?(\S+)\s*;", body, re.M):
        direction, msb, lsb, name = match.groups()
        if msb is None:
            ports.append((name, direction, None, None))
        else:
            ports.append((name, direction, int(msb), int(lsb)))
    return ports


def read_area(stat):
    """Chip area of the whole hierarchy from Yosys stat."""
    text = pathlib.Path(stat).read_text()
    found = re.search(r"Chip area for top module '[^']+':\s*([\d.]+)", text)
    if not found:
        sys.exit(f"floorplan: no chip area in {stat}")
    return float(found.group(1))


def read_cell_counts(netlist, design):
    """Kit cells of the design by type, each module counted once per instance."""
    modules = {}
    name = None
    for line in pathlib.Path(netlist).read_text().splitlines():
        found = re.match(r"^module\s+\\?(\S+?)\s*\(", line)
        if found:
            name = found.group(1)
            modules[name] = {}
            continue
        found = re.match(r"^\s+\\?([\w$.\[\]]+)\s+\\?\S+\s*\($", line)
        if name and found:
            cell = found.group(1)
            modules[name][cell] = modules[name].get(cell, 0) + 1

    def expand(module):
        total = {}
        for cell, count in modules[module].items():
            inner = expand(cell) if cell in modules else {cell: 1}
            for kit_cell, number in inner.items():
                total[kit_cell] = total.get(kit_cell, 0) + count * number
        return total

    return expand(design)


# ============================================================================
# Geometry
# ============================================================================

def snap(value, step):
    return math.ceil(value / step - 1e-9) * step


def snap_down(value, step):
    return math.floor(value / step + 1e-9) * step


def outline(settings, core_area, margin_x, margin_y):
    """Core height that makes the block BLOCK_ASPECT times taller than wide."""
    # P (h + 2 my) + (P - 1) c + 2 m = a (s + w + 2 mx + t) with w h = core area.
    # Rounding the height down widens the channels a little rather than
    # narrowing them below BLOCK_CHANNEL_UM.
    aspect = float(settings["BLOCK_ASPECT"])
    count = int(settings["BLOCK_PARTITIONS"])
    channel = float(settings["BLOCK_CHANNEL_UM"])
    margin = float(settings["BLOCK_MARGIN_UM"])
    across = float(settings["BLOCK_STRIP_UM"]) + float(settings["BLOCK_TOP_REGION_UM"]) + 2 * margin_x
    slope = aspect / count
    offset = (aspect * across - (count - 1) * channel - 2 * margin) / count - 2 * margin_y
    width = (-offset + math.sqrt(offset ** 2 + 4 * slope * core_area)) / (2 * slope)
    return snap_down(offset + slope * width, ROW_UM)


def block_size(settings, die):
    """Block outline around a column of partitions of the given die size."""
    aspect = float(settings["BLOCK_ASPECT"])
    count = int(settings["BLOCK_PARTITIONS"])
    margin = float(settings["BLOCK_MARGIN_UM"])
    width = float(settings["BLOCK_STRIP_UM"]) + die[0] + float(settings["BLOCK_TOP_REGION_UM"])
    height = aspect * width
    channel = (height - count * die[1] - 2 * margin) / (count - 1)
    return {"width": round(width, 3), "height": round(height, 3), "channel": round(channel, 3)}


def strap_bands(core_low, core_high, strap):
    """y ranges of the M6 supply straps, widened by one spacing."""
    width, spacing, pitch, offset = strap
    bands = []
    y = core_low + offset
    while y < core_high:
        bands.append((y - spacing, y + 2 * width + spacing + spacing))
        y += pitch
    return bands


def pin_slots(low, high, bands):
    """Track positions on M4 and M6 between low and high, sorted by y."""
    slots = []
    for layer, (offset, pitch, width) in TRACKS.items():
        first = math.ceil((low - offset) / pitch)
        y = offset + first * pitch
        while y <= high:
            clear = layer != "M6" or all(not (a - width / 2 < y < b + width / 2) for a, b in bands)
            if clear:
                slots.append((round(y, 4), layer))
            y += pitch
    return sorted(slots)


def track_count(low, high):
    return sum(int((high - low) / pitch) for _, pitch, _ in TRACKS.values())


def spread(pins, slots):
    """Pins in order over evenly spaced slots."""
    if len(pins) > len(slots):
        sys.exit(f"floorplan: {len(pins)} pins for {len(slots)} slots")
    step = len(slots) / max(len(pins), 1)
    return [(pin,) + slots[int(index * step + step / 2)] for index, pin in enumerate(pins)]


def place_edge(lower, clock, upper, slots, middle):
    """Clock on the slot nearest the middle, the lower and upper lists around it."""
    centre = min(range(len(slots)), key=lambda index: abs(slots[index][0] - middle))
    placed = [(clock,) + slots[centre]]
    placed += spread(lower, slots[:centre])
    placed += spread(upper, slots[centre + 1:])
    return placed


# ============================================================================
# Pin order
# ============================================================================

def bits(ports, name, indices=None):
    port = ports[name]
    if port[2] is None:
        return [name]
    low, high = sorted((port[2], port[3]))
    indices = range(low, high + 1) if indices is None else indices
    return [f"{name}[{index}]" for index in indices]


def west_pins(ports):
    """AFE pins in wire order from the south, clock and monitor pins in the middle."""
    wires = (ports["afe_data"][2] + 1) // 16
    per_wire = []
    for wire in range(wires):
        group = []
        for bus in ("afe_data", "afe_edge", "afe_mon"):
            group += bits(ports, bus, range(16 * wire, 16 * wire + 16))
        group += bits(ports, "afe_pi_code", range(7 * wire, 7 * wire + 7))
        per_wire.append(group)
    half = wires // 2
    lower = sum(per_wire[:half], []) + bits(ports, "afe_mon_phase")
    upper = bits(ports, "rx_wrst_n") + bits(ports, "afe_mon_volt") + sum(per_wire[half:], [])
    return lower, "rx_wclk", upper


def east_pins(ports, west):
    """Lanes 0 to 7 south of core_clk, 8 to 15 north of it, test ports last."""
    lanes = (ports["ch_data"][2] + 1) // 16
    data = [bits(ports, "ch_data", range(16 * lane, 16 * lane + 16)) for lane in range(lanes)]
    test = ["scan_clk", "test_mode", "scan_en", "scan_in", "scan_out"]
    named = set(west) | {"core_clk", "core_rst_n", "ch_data"} | set(test)
    control = sorted(name for name in ports if name not in named)
    control_bits = sum((bits(ports, name) for name in control), [])
    half = len(control_bits) // 2
    lower = sum(data[:lanes // 2], []) + control_bits[:half]
    upper = ["core_rst_n"] + control_bits[half:] + sum(data[lanes // 2:], [])
    for name in test:
        upper += bits(ports, name)
    return lower, "core_clk", upper


# ============================================================================
# Main
# ============================================================================

def write_if_changed(path, text):
    """Leave an equal file alone, so that the flow does not redo the floorplan."""
    if not path.exists() or path.read_text() != text:
        path.write_text(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", required=True, help="the partition's config.mk")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stat", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    settings = read_settings(args.config)
    design = settings["DESIGN_NAME"]
    utilization = float(settings["CHAN_UTILIZATION"])

    ports = {name: (name, direction, msb, lsb) for name, direction, msb, lsb in read_ports(args.netlist, design)}
    area = read_area(args.stat)
    counts = read_cell_counts(args.netlist, design)

    # Synthesis has already mapped the flops onto scan flops
    flops = sum(count for cell, count in counts.items() if re.match(r"(SDF|DFF)", cell))
    scan_flops = sum(count for cell, count in counts.items() if cell.startswith("SDF"))
    cell_area = area

    # Core from the scan-inserted area at the target utilization
    core_area = cell_area / (utilization / 100.0)
    margin_x = snap(float(settings["CHAN_MARGIN_UM"]), SITE_UM)
    margin_y = snap(float(settings["CHAN_MARGIN_UM"]), ROW_UM)
    height = outline(settings, core_area, margin_x, margin_y)
    width = snap(core_area / height, SITE_UM)
    die = (round(width + 2 * margin_x, 3), round(height + 2 * margin_y, 3))
    core = (margin_x, margin_y, round(margin_x + width, 3), round(margin_y + height, 3))
    block = block_size(settings, die)

    # Pins on M4 and M6, clear of the M6 straps
    strap = [float(value) for value in settings["PDN_M6_STRAP"].split()]
    bands = strap_bands(core[1], core[3], strap)
    slots = pin_slots(core[1], core[3], bands)
    middle = (core[1] + core[3]) / 2

    lower, clock, upper = west_pins(ports)
    west = place_edge(lower, clock, upper, slots, middle)
    west_names = {name for name, *_ in ports.values() if name.startswith("afe_") or name.startswith("rx_")}
    lower, clock, upper = east_pins(ports, west_names)
    east = place_edge(lower, clock, upper, slots, middle)

    if not 0 < block["channel"] <= float(settings["BLOCK_CHANNEL_MAX_UM"]):
        sys.exit(f"floorplan: channel of {block['channel']} um between partitions, "
                 f"limit {settings['BLOCK_CHANNEL_MAX_UM']} um")

    share = len(west) / track_count(core[1], core[3])
    if share > WEST_TRACK_SHARE:
        sys.exit(f"floorplan: west pins take {share:.0%} of the M4 and M6 tracks, above {WEST_TRACK_SHARE:.0%}")

    placed = {pin for pin, *_ in west + east}
    expected = sum((bits(ports, name) for name in ports), [])
    missing = [pin for pin in expected if pin not in placed]
    if missing:
        sys.exit(f"floorplan: no place for {', '.join(missing[:8])}")

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    write_if_changed(out / "floorplan.mk",
        "# ============================================================================\n"
        "# floorplan.mk : die and core written by floorplan.py\n"
        "# ============================================================================\n"
        f"export DIE_AREA  = 0 0 {die[0]} {die[1]}\n"
        f"export CORE_AREA = {core[0]} {core[1]} {core[2]} {core[3]}\n")

    # The top flow reads the block outline from here
    write_if_changed(out / "block.mk",
        "# ============================================================================\n"
        "# block.mk : block outline written by floorplan.py\n"
        "# ============================================================================\n"
        f"export BLOCK_WIDTH_UM       = {block['width']}\n"
        f"export BLOCK_HEIGHT_UM      = {block['height']}\n"
        f"export BLOCK_CHANNEL_UM     = {block['channel']}\n"
        f"export BLOCK_CHANNEL_MAX_UM = {settings['BLOCK_CHANNEL_MAX_UM']}\n"
        f"export BLOCK_MARGIN_UM      = {settings['BLOCK_MARGIN_UM']}\n"
        f"export BLOCK_STRIP_UM       = {settings['BLOCK_STRIP_UM']}\n"
        f"export BLOCK_TOP_REGION_UM  = {settings['BLOCK_TOP_REGION_UM']}\n"
        f"export PARTITION_SIZE_UM    = {die[0]} {die[1]}\n")

    lines = [
        "# ============================================================================",
        "# pins.tcl : d2drx_chan pins written by floorplan.py",
        "# ============================================================================",
        "",
    ]
    for side, x, pins in (("west", 0.0, west), ("east", die[0], east)):
        lines.append(f"# {side} edge")
        for pin, y, layer in sorted(pins, key=lambda item: item[1]):
            pin_width = TRACKS[layer][2]
            lines.append(f"place_pin -pin_name {{{pin}}} -layer {layer} -location {{{x} {y}}} "
                         f"-pin_size {{{PIN_LENGTH_UM} {pin_width}}} -force_to_die_boundary")
        lines.append("")
    write_if_changed(out / "pins.tcl", "\n".join(lines))

    print(f"floorplan: scan-inserted area {area:.1f} um2, flops {flops}, scan flops {scan_flops}")
    print(f"floorplan: core {width:.3f} x {height:.3f} um at {100 * cell_area / (width * height):.1f}%, "
          f"die {die[0]} x {die[1]} um")
    print(f"floorplan: block {block['width']} x {block['height']} um, "
          f"channels {block['channel']} um, top region {settings['BLOCK_TOP_REGION_UM']} um")
    print(f"floorplan: {len(west)} west pins on {share:.0%} of the M4 and M6 tracks, {len(east)} east pins")


if __name__ == "__main__":
    main()
