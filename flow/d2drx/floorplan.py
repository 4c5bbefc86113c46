# ============================================================================
# floorplan.py : top macro, pin, region and blockage plan
# ============================================================================

import os
import re
import sys

import odb

# ============================================================================
# Plan values (um)
# ============================================================================

# The partition's floorplan.py derives the outline, the channels, the strip
# and the top region, and the top's config.mk exports them from block.mk.
BLOCK_WIDTH    = float(os.environ["BLOCK_WIDTH_UM"])
BLOCK_HEIGHT   = float(os.environ["BLOCK_HEIGHT_UM"])
CHANNEL        = float(os.environ["BLOCK_CHANNEL_UM"])
MAX_CHANNEL    = float(os.environ["BLOCK_CHANNEL_MAX_UM"])
MARGIN         = float(os.environ["BLOCK_MARGIN_UM"])
STRIP_WIDTH    = float(os.environ["BLOCK_STRIP_UM"])
TOP_REGION     = float(os.environ["BLOCK_TOP_REGION_UM"])
PARTITION_SIZE = [float(value) for value in os.environ["PARTITION_SIZE_UM"].split()]

# Partition origins sit on the common pitch of the M4 and M6 tracks (0.192 um
# in y), so that their west pins and the top's ports share tracks, and on the
# site grid in x. EAST_ROOM keeps rows between the SRAMs and the east edge for
# the output registers.
EAST_ROOM      = 14.0
Y_GRID         = 0.192
X_GRID         = 0.054
PIN_LENGTH     = 0.24
EAST_PIN_GAP   = 2
RESERVED_RUN   = 8
RESERVED_CYCLE = 24
TOLERANCE      = 0.01

PARTITION_MASTER = "d2drx_chan"
SRAM_MASTER      = "fakeregfile_128x64"

MIDDLE_PORTS = ["core_clk", "core_rst_n", "fa_valid", "fa_link_up", "fa_retrain"]


def snap(value, grid):
    return round(value / grid) * grid


def snap_down(value, grid):
    return int(value / grid + 1e-9) * grid


def bus_base(name):
    return name.split("[")[0]


def bus_bit(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else 0


class Plan:
    def __init__(self, block):
        self.block = block
        self.tech = block.getDb().getTech()
        self.dbu = block.getDbUnitsPerMicron()
        die = block.getDieArea()
        self.die_width = die.xMax() / self.dbu
        self.die_height = die.yMax() / self.dbu
        self.lines = []
        self.used_tracks = {}

    def um(self, value):
        return value / self.dbu

    def emit(self, line=""):
        self.lines.append(line)

    def title(self, text):
        self.emit()
        self.emit("# " + "=" * 76)
        self.emit("# " + text)
        self.emit("# " + "=" * 76)

    # ------------------------------------------------------------------------
    # Queries
    # ------------------------------------------------------------------------

    def instances_of(self, master_name):
        return [inst for inst in self.block.getInsts() if inst.getMaster().getName() == master_name]

    def partitions(self):
        found = {}
        for inst in self.instances_of(PARTITION_MASTER):
            match = re.search(r"u_chan(\d+)", inst.getName())
            if not match:
                sys.exit(f"floorplan.py: partition {inst.getName()} has no channel number")
            found[int(match.group(1))] = inst
        if sorted(found) != [0, 1, 2, 3]:
            sys.exit(f"floorplan.py: expected u_chan0 to u_chan3, found {sorted(found)}")
        return found

    def srams(self):
        found = {}
        for inst in self.instances_of(SRAM_MASTER):
            match = re.search(r"slice(\d+)\D+hist(\d+)", inst.getName())
            if not match:
                sys.exit(f"floorplan.py: SRAM {inst.getName()} has no slice and bank number")
            found[(int(match.group(1)), int(match.group(2)))] = inst
        return found

    def pin_boxes(self, master):
        boxes = {}
        for mterm in master.getMTerms():
            if mterm.getSigType() in ("POWER", "GROUND"):
                continue
            for mpin in mterm.getMPins():
                for box in mpin.getGeometry():
                    boxes[mterm.getName()] = (box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
        return boxes

    def pins_face_west(self, master, prefix):
        boxes = [box for name, box in self.pin_boxes(master).items() if name.startswith(prefix)]
        if not boxes:
            sys.exit(f"floorplan.py: {master.getName()} has no pins named {prefix}*")
        mean_x = sum((box[1] + box[3]) / 2 for box in boxes) / len(boxes)
        return mean_x < master.getWidth() / 2

    # ------------------------------------------------------------------------
    # Tracks of the block edges
    # ------------------------------------------------------------------------

    def track_grid(self, layer_name):
        grid = self.block.findTrackGrid(self.tech.findLayer(layer_name))
        origin, count, step = grid.getGridPatternY(0)
        return origin, step

    def claim_track(self, side, layer_name, y_dbu, gap=1):
        origin, step = self.track_grid(layer_name)
        index = round((y_dbu - origin) / step)
        taken = self.used_tracks.setdefault((side, layer_name), set())
        offset = 0
        while True:
            for candidate in (index + offset, index - offset):
                if all(candidate + near not in taken for near in range(-gap + 1, gap)):
                    taken.add(candidate)
                    return origin + candidate * step
            offset += 1

    def place_pin(self, name, side, layer_name, y_dbu, gap=1):
        y = self.claim_track(side, layer_name, y_dbu, gap)
        width = self.um(self.tech.findLayer(layer_name).getWidth())
        x = PIN_LENGTH / 2 if side == "west" else self.die_width - PIN_LENGTH / 2
        self.emit(f"place_pin -pin_name {{{name}}} -layer {layer_name} "
                  f"-location {{{x:.3f} {self.um(y):.3f}}} -pin_size {{{PIN_LENGTH:.3f} {width:.3f}}}")


# ============================================================================
# Partition column
# ============================================================================

def place_partitions(plan):
    partitions = plan.partitions()
    master = partitions[0].getMaster()
    width = plan.um(master.getWidth())
    height = plan.um(master.getHeight())

    if abs(width - PARTITION_SIZE[0]) > TOLERANCE or abs(height - PARTITION_SIZE[1]) > TOLERANCE:
        sys.exit(f"floorplan.py: abstract is {width:.3f} x {height:.3f} um, the outline was derived "
                 f"for {PARTITION_SIZE[0]:.3f} x {PARTITION_SIZE[1]:.3f} um")
    if abs(plan.die_width - BLOCK_WIDTH) > TOLERANCE or abs(plan.die_height - BLOCK_HEIGHT) > TOLERANCE:
        sys.exit(f"floorplan.py: die {plan.die_width:.3f} x {plan.die_height:.3f} um is not the "
                 f"derived {BLOCK_WIDTH:.3f} x {BLOCK_HEIGHT:.3f} um")

    orientation = "R0" if plan.pins_face_west(master, "afe_") else "MY"
    x = snap(STRIP_WIDTH, X_GRID)
    origins = {}
    plan.title("Partition column, u_chan0 at the south")
    for channel in range(4):
        y = snap_down(MARGIN + channel * (height + CHANNEL), Y_GRID)
        origins[channel] = (x, y)
        name = partitions[channel].getName()
        plan.emit(f"place_macro -macro_name {{{name}}} -location {{{x:.3f} {y:.3f}}} -orientation {orientation} -exact")
        plan.emit(f"[[ord::get_db_block] findInst {{{name}}}] setPlacementStatus FIRM")

    gaps = [origins[c + 1][1] - origins[c][1] - height for c in range(3)]
    top_margin = plan.die_height - origins[3][1] - height
    top_region = plan.die_width - x - width
    if max(gaps) > MAX_CHANNEL or top_margin < 0:
        sys.exit(f"floorplan.py: channels {', '.join(f'{gap:.3f}' for gap in gaps)} um and a north margin "
                 f"of {top_margin:.3f} um do not fit the {MAX_CHANNEL} um limit")
    if abs(top_region - TOP_REGION) > X_GRID:
        sys.exit(f"floorplan.py: top region {top_region:.3f} um, derived {TOP_REGION} um")
    print(f"floorplan.py: strip {x:.3f} um, top region {top_region:.3f} um, "
          f"channels {', '.join(f'{gap:.3f}' for gap in gaps)} um, margins {origins[0][1]:.3f} and {top_margin:.3f} um")
    return partitions, origins, width, height, orientation


# ============================================================================
# Histogram SRAMs, two stacked per channel band
# ============================================================================

def place_srams(plan, origins, height):
    srams = plan.srams()
    if not srams:
        return
    master = next(iter(srams.values())).getMaster()
    sram_width = plan.um(master.getWidth())
    sram_height = plan.um(master.getHeight())
    west = plan.pins_face_west(master, "rdata_out")

    # The lower bank is R0 and the upper one mirrored, so that both banks'
    # clock pins meet at the seam and share one short branch.
    lower, upper = ("R0", "MX") if west else ("MY", "R180")
    x = snap_down(plan.die_width - EAST_ROOM - sram_width, X_GRID)

    # place_macro moves each SRAM by less than a track so that its pins lie
    # on the routing tracks. With -exact the mirrored bank's pins were all
    # off the M4 grid, and detailed routing left a tie net open (DRT-0206).
    plan.title("Histogram SRAMs, pins facing west")
    for (channel, bank), inst in sorted(srams.items()):
        middle = origins[channel][1] + height / 2
        y = snap(middle - sram_height, Y_GRID) if bank == 0 else snap(middle, Y_GRID)
        orientation = lower if bank == 0 else upper
        plan.emit(f"place_macro -macro_name {{{inst.getName()}}} -location {{{x:.3f} {y:.3f}}} "
                  f"-orientation {orientation}")
        plan.emit(f"[[ord::get_db_block] findInst {{{inst.getName()}}}] setPlacementStatus FIRM")


# ============================================================================
# Pins
# ============================================================================

def partition_port(top_name):
    match = re.match(r"(afe|rx_wclk|rx_wrst)(\d)(.*)$", top_name)
    if not match:
        return None, None
    prefix, channel, rest = match.groups()
    if prefix == "afe":
        return int(channel), "afe" + rest
    return int(channel), prefix + rest


def place_pins(plan, partitions, origins):
    boxes = plan.pin_boxes(partitions[0].getMaster())
    ports = [bterm.getName() for bterm in plan.block.getBTerms()]
    dbu = plan.dbu

    def partition_pin_y(channel, pin):
        layer, x0, y0, x1, y1 = boxes[pin]
        return layer, int(origins[channel][1] * dbu) + (y0 + y1) // 2

    plan.title("West edge: front-end ports beside their partition pins")
    west = [port for port in ports if partition_port(port)[0] is not None]
    for port in sorted(west, key=lambda p: (partition_port(p)[0], partition_pin_y(*partition_port(p))[1])):
        channel, pin = partition_port(port)
        if pin not in boxes:
            sys.exit(f"floorplan.py: {PARTITION_MASTER} has no pin {pin} for port {port}")
        layer, y = partition_pin_y(channel, pin)
        plan.place_pin(port, "west", layer, y)

    plan.title("East edge: flit data in each channel band")
    lanes = sorted((p for p in ports if bus_base(p) == "fa_data"), key=bus_bit)
    for port in lanes:
        channel, bit = divmod(bus_bit(port), 256)
        pin = f"ch_data[{bit}]"
        if pin not in boxes:
            sys.exit(f"floorplan.py: {PARTITION_MASTER} has no pin {pin} for port {port}")
        layer, y = partition_pin_y(channel, pin)
        plan.place_pin(port, "east", layer, y)

    plan.title("East edge: clock, reset and management at the middle")
    middle = [p for p in MIDDLE_PORTS if p in ports]
    middle += sorted((p for p in ports if p.startswith("mgmt_")), key=lambda p: (bus_base(p), bus_bit(p)))
    centre = int(plan.die_height / 2 * dbu)
    step = int(Y_GRID * dbu)
    for index, port in enumerate(middle):
        offset = (index + 1) // 2 * step * (1 if index % 2 else -1)
        plan.place_pin(port, "east", "M6", centre + offset, EAST_PIN_GAP)

    plan.title("East edge: scan ports at the north end")
    scan = ["scan_clk", "test_mode", "scan_en"]
    scan += sorted((p for p in ports if bus_base(p) in ("scan_in", "scan_out")), key=lambda p: (bus_base(p), bus_bit(p)))
    top = int((plan.die_height - 1.0) * dbu)
    for index, port in enumerate(p for p in scan if p in ports):
        plan.place_pin(port, "east", "M4", top - index * step, EAST_PIN_GAP)

    placed = set(west) | set(lanes) | set(middle) | set(scan)
    missing = [p for p in ports if p not in placed]
    if missing:
        sys.exit(f"floorplan.py: no side planned for ports {missing[:8]}")


# ============================================================================
# Port-buffer strip and plain channels
# ============================================================================

def place_regions(plan, origins, width, height):
    dbu = plan.dbu
    strip_east = origins[0][0]

    plan.title("Port-buffer strip, filled after global placement")
    plan.emit("set block [ord::get_db_block]")
    plan.emit("set strip [odb::dbRegion_create $block port_strip]")
    plan.emit("$strip setRegionType EXCLUSIVE")
    plan.emit(f"odb::dbBox_create $strip 0 0 {int(strip_east * dbu)} {int(plan.die_height * dbu)}")

    # Rows across the plain channels and the column's margins are cut back to
    # the strip and the top region, so that neither taps nor logic land there.
    plan.title("Plain channels and margins of the column")
    keep_out = [(0.0, origins[0][1])]
    keep_out += [(origins[c][1] + height, origins[c + 1][1]) for c in range(3)]
    keep_out.append((origins[3][1] + height, plan.die_height))
    x0, x1 = int(strip_east * dbu), int((strip_east + width) * dbu)
    for bottom, top in keep_out:
        plan.emit(f"cut_rows_between $block {x0} {x1} {int(bottom * dbu)} {int(top * dbu)}")


# ============================================================================
# M7 reservation for the neighbouring link's bump-field routes
# ============================================================================

def reserve_m7(plan):
    layer = plan.tech.findLayer("M7")
    grid = plan.block.findTrackGrid(layer)
    origin, count, step = grid.getGridPatternX(0)
    half = layer.getWidth() // 2
    top = int(plan.die_height * plan.dbu)

    plan.title(f"M7 reservation, {RESERVED_RUN} tracks in every {RESERVED_CYCLE}")
    plan.emit("set m7 [[ord::get_db_tech] findLayer M7]")
    stripes = 0
    for first in range(RESERVED_CYCLE - RESERVED_RUN, count - RESERVED_RUN + 1, RESERVED_CYCLE):
        left = origin + first * step - half
        right = origin + (first + RESERVED_RUN - 1) * step + half
        plan.emit(f"odb::dbObstruction_create $block $m7 {left} 0 {right} {top}")
        stripes += 1
    reserved = stripes * RESERVED_RUN
    print(f"floorplan.py: M7 tracks {count}, reserved {reserved} ({100.0 * reserved / count:.1f}%)")


# ============================================================================
# Main
# ============================================================================

def main():
    database_path, plan_path = sys.argv[1], sys.argv[2]
    db = odb.dbDatabase.create()
    odb.read_db(db, database_path)
    plan = Plan(db.getChip().getBlock())

    plan.emit("# " + "=" * 76)
    plan.emit("# floorplan_plan.tcl : written by floorplan.py")
    plan.emit("# " + "=" * 76)

    partitions, origins, width, height, orientation = place_partitions(plan)
    place_srams(plan, origins, height)
    place_pins(plan, partitions, origins)
    place_regions(plan, origins, width, height)
    reserve_m7(plan)

    with open(plan_path, "w") as plan_file:
        plan_file.write("\n".join(plan.lines) + "\n")
    print(f"floorplan.py: partitions {orientation} at x {origins[0][0]:.3f}, "
          f"y {', '.join(f'{origins[c][1]:.3f}' for c in range(4))}")


main()
