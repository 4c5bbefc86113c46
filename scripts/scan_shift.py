#!/usr/bin/env python3
# ============================================================================
# scan_shift.py : scan shift simulation through every chain
# ============================================================================

import argparse
import os
import random
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CHAN_RESULTS = "build/flow/d2drx_chan/results/asap7/d2drx_chan/base"
TOP_RESULTS = "build/flow_top/results/asap7/d2drx/eco"
PARTITION = "d2drx_chan"

SCAN_FLOP = re.compile(r"SDF([HL])x\w+_ASAP7_75t_(L|R|SL)$")
BUFFER = re.compile(r"(BUFx\w+|HB\dxp67)_ASAP7_75t_(L|R|SL)$")
INVERTER = re.compile(r"(INVx\w+|CKINVDCx\w+)_ASAP7_75t_(L|R|SL)$")
CLOCK_GATE = re.compile(r"ICGx\w+_ASAP7_75t_(L|R|SL)$")
RESET = re.compile(r"rst\w*_n$")

# Cells of the kit by group and the release date of each group's Liberty
LIBERTY_GROUPS = {
    "AO": "211120.lib.gz",
    "OA": "211120.lib.gz",
    "INVBUF": "220122.lib.gz",
    "SIMPLE": "211120.lib.gz",
    "SEQ": "220123.lib",
}
VTS = ("LVT", "RVT", "SLVT")

# Chain measurement
MATCH_WINDOW = 64   # shortest stretch of scan_out that must follow scan_in
EXTRA_CYCLES = 256  # shifted beyond the longest traced chain


class CheckError(Exception):
    pass


# ============================================================================
# Netlist reader
# ============================================================================

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


class Instance:
    __slots__ = ("master", "name", "pins")

    def __init__(self, master, name):
        self.master = master
        self.name = name
        self.pins = {}


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.aliases = {}
        self.loads = {}

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = 1 if lsb >= msb else -1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]

    def index(self):
        for instance in self.instances:
            for pin, net in instance.pins.items():
                self.loads.setdefault(net, []).append((instance, pin))


def clean(token):
    return token[1:] if token.startswith("\\") else token


def read_netlist(path):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = TOKEN.findall(text)
    modules = {}
    module = None
    position = 0

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def expect(value):
        token = take()
        if token != value:
            raise CheckError(f"{path}: expected '{value}' but read '{token}' in module {module.name if module else '-'}")

    def read_range():
        expect("[")
        msb = int(take())
        expect(":")
        lsb = int(take())
        expect("]")
        return msb, lsb

    def read_net():
        if tokens[position] == ")":
            return []
        token = take()
        if token == "{":
            nets = []
            while True:
                nets.extend(read_net())
                separator = take()
                if separator == "}":
                    return nets
                if separator != ",":
                    raise CheckError(f"{path}: unexpected '{separator}' in a concatenation")
        if re.match(r"\d+'", token):
            return [token] * int(token.split("'")[0])
        name = clean(token)
        if tokens[position] == "[":
            take()
            bit = int(take())
            if tokens[position] == ":":
                raise CheckError(f"{path}: part-select of {name} is not read")
            expect("]")
            return [f"{name}[{bit}]"]
        return module.bits(name)

    while position < len(tokens):
        token = take()
        if token == "module":
            module = Module(clean(take()))
            while tokens[position] != ";":
                item = take()
                if item not in "(),":
                    module.ports.append(clean(item))
            take()
        elif token == "endmodule":
            module.index()
            modules[module.name] = module
            module = None
        elif token in ("input", "output", "inout", "wire"):
            width = read_range() if tokens[position] == "[" else None
            while True:
                name = clean(take())
                if width:
                    module.ranges[name] = width
                if token != "wire":
                    module.directions[name] = token
                separator = take()
                if separator == ";":
                    break
        elif token == "assign":
            left = read_net()
            expect("=")
            right = read_net()
            expect(";")
            if len(left) != len(right):
                raise CheckError(f"{path}: assign of unequal widths in {module.name}")
            for target, source in zip(left, right):
                module.aliases.setdefault(source, []).append(target)
        else:
            instance = Instance(clean(token), clean(take()))
            expect("(")
            while tokens[position] != ")":
                expect(".")
                pin = clean(take())
                expect("(")
                nets = read_net()
                expect(")")
                if len(nets) == 1:
                    instance.pins[pin] = nets[0]
                else:
                    for offset, net in enumerate(nets):
                        instance.pins[f"{pin}[{len(nets) - 1 - offset}]"] = net
                if tokens[position] == ",":
                    take()
            expect(")")
            expect(";")
            module.instances.append(instance)
    return modules


# ============================================================================
# Chain tracing
# ============================================================================

class Chain:
    def __init__(self, index):
        self.index = index
        self.flops = []
        self.edges = set()
        self.parity = 0
        self.end = None
        self.error = None
        self.length = None
        self.polarity = None
        self.failure = None


def scan_stops(module, start, blocks):
    """Scan loads reachable from a net through buffers and inverters."""
    stops = []
    seen = set()
    queue = [(start, 0)]
    while queue:
        net, parity = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        if module.directions.get(net.split("[")[0]) == "output" and net.startswith("scan_out"):
            stops.append(("port", net, parity))
        for target in module.aliases.get(net, ()):
            queue.append((target, parity))
        for instance, pin in module.loads.get(net, ()):
            master = instance.master
            if pin == "SI" and SCAN_FLOP.match(master):
                stops.append(("flop", instance, parity))
            elif pin == "A" and BUFFER.match(master) and "Y" in instance.pins:
                queue.append((instance.pins["Y"], parity))
            elif pin == "A" and INVERTER.match(master) and "Y" in instance.pins:
                queue.append((instance.pins["Y"], parity ^ 1))
            elif master in blocks and pin.startswith("scan_in["):
                stops.append(("block", (instance, pin), parity))
    return stops


def trace_chain(module, index, blocks):
    chain = Chain(index)
    net = f"scan_in[{index}]"
    visited = set()
    while True:
        stops = scan_stops(module, net, blocks)
        if not stops:
            last = chain.flops[-1] if chain.flops else f"scan_in[{index}]"
            chain.error = f"no scan load after {len(chain.flops)} flops (last {last})"
            return chain
        if len(stops) > 1:
            chain.error = f"forks after {len(chain.flops)} flops into {len(stops)} scan loads"
            return chain
        kind, item, parity = stops[0]
        chain.parity ^= parity
        if kind == "port":
            chain.end = item
            if item != f"scan_out[{index}]":
                chain.error = f"ends at {item}"
            return chain
        if kind == "flop":
            if item.name in visited:
                chain.error = f"loops back to {item.name}"
                return chain
            visited.add(item.name)
            chain.flops.append(item.name)
            chain.edges.add("rise" if SCAN_FLOP.match(item.master).group(1) == "H" else "fall")
            chain.parity ^= 1
            if "QN" not in item.pins:
                chain.error = f"{item.name} has no QN net"
                return chain
            net = item.pins["QN"]
            continue

        # Partition instance: its own chain, then out of its scan_out pin
        instance, pin = item
        inner = blocks[instance.master][int(pin[len("scan_in["):-1])]
        if inner.error:
            chain.error = f"{instance.name} chain {inner.index} {inner.error}"
            return chain
        chain.flops.extend(f"{instance.name}/{flop}" for flop in inner.flops)
        chain.edges |= inner.edges
        chain.parity ^= inner.parity
        if inner.end not in instance.pins:
            chain.error = f"{instance.name}/{inner.end} is not connected"
            return chain
        net = instance.pins[inner.end]


def chain_count(module):
    for port in ("scan_in", "scan_out"):
        if port not in module.ranges or module.directions.get(port) not in ("input", "output"):
            raise CheckError(f"{module.name} has no {port} bus")
    count = len(module.bits("scan_in"))
    if len(module.bits("scan_out")) != count:
        raise CheckError(f"{module.name}: scan_in and scan_out differ in width")
    return count


def scan_flop_count(module, blocks):
    count = 0
    for instance in module.instances:
        if SCAN_FLOP.match(instance.master):
            count += 1
        elif instance.master in blocks:
            count += blocks[instance.master].scan_flops
    return count


class Traced(list):
    scan_flops = 0


def trace_level(module, blocks):
    chains = Traced(trace_chain(module, index, blocks) for index in range(chain_count(module)))
    chains.scan_flops = scan_flop_count(module, blocks)
    return chains


# ============================================================================
# Netlists and cell models
# ============================================================================

def run(command, log, timeout, env=None):
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT,
                                    timeout=timeout, env=env)
    except subprocess.TimeoutExpired:
        raise CheckError(f"{command[0]} timed out after {timeout} s, see {log}")
    except FileNotFoundError:
        raise CheckError(f"{command[0]} is not installed")
    if result.returncode != 0:
        tail = "".join(Path(log).read_text().splitlines(keepends=True)[-15:])
        raise CheckError(f"{command[0]} exited {result.returncode}, see {log}\n{tail}")


def netlist_of(path, folder, name):
    if not path.is_file():
        raise CheckError(f"no database or netlist at {path}")
    if path.suffix == ".v":
        return path
    if path.suffix != ".odb":
        raise CheckError(f"{path} is neither a .odb database nor a .v netlist")
    netlist = folder / f"{name}.v"
    env = dict(os.environ, SCAN_ODB=str(path.resolve()), SCAN_NETLIST=str(netlist.resolve()))
    run(["openroad", "-no_splash", "-exit", str(ROOT / "tests/scan/scan_netlist.tcl")],
        folder / f"{name}.netlist.log", 600, env=env)
    if not netlist.is_file():
        raise CheckError(f"openroad wrote no netlist from {path}")
    return netlist


def liberty_files():
    folder = Path(os.environ.get("FLOW_HOME", "")) / "platforms/asap7/lib/NLDM"
    files = []
    for vt in VTS:
        for group, release in LIBERTY_GROUPS.items():
            path = folder / f"asap7sc7p5t_{group}_{vt}_TT_nldm_{release}"
            if not path.is_file():
                raise CheckError(f"kit Liberty {path} is missing (FLOW_HOME set?)")
            files.append(path)
    return files


def cell_models(modules, folder):
    """Kit cells from their Liberty functions, the rest written here."""
    defined_here = {module.name for module in modules}
    connected = {}
    for module in modules:
        for instance in module.instances:
            if instance.master not in defined_here:
                connected[instance.master] = connected.get(instance.master, False) or bool(instance.pins)

    cells = folder / "kit_cells.v"
    script = "".join(f"read_liberty -ignore_miss_func {path}; " for path in liberty_files())

    # The scan flops' Liberty function carries a consensus term in D, which
    # would keep every functional cone alive while scan_en is tied high. ABC
    # reduces it to the plain SE mux.
    script += "proc; abc -g AND,NAND,OR,NOR,XOR,XNOR,ANDNOT,ORNOT,MUX SDF*; opt_clean; "
    run(["yosys", "-q", "-p", f"{script}write_verilog -noattr {cells}"], folder / "kit_cells.log", 600)
    defined = set(re.findall(r"^module\s+(\S+?)\s*\(", cells.read_text(), flags=re.M))

    # Clock gates, whose Liberty has no plain function, and physical cells
    # left in a netlist, which get empty models
    files = [cells]
    extra = folder / "extra_cells.v"
    with open(extra, "w") as output:
        for master in sorted(set(connected) - defined):
            if CLOCK_GATE.match(master):
                output.write(f"module {master} (input CLK, input ENA, input SE, output GCLK);\n"
                             "  reg enable;\n"
                             "  always_latch if (!CLK) enable = ENA | SE;\n"
                             "  assign GCLK = CLK & enable;\n"
                             "endmodule\n\n")
            elif (ROOT / "models" / f"{master}.sv").is_file():
                files.append(ROOT / "models" / f"{master}.sv")
            elif not connected[master]:
                print(f"scan_shift: note: {master} has no connections and is simulated as an empty cell")
                output.write(f"module {master} ();\nendmodule\n\n")
            else:
                raise CheckError(f"no simulation model for {master}")
    files.append(extra)
    return files


# ============================================================================
# Simulation
# ============================================================================

def write_wrapper(module, path):
    for port in ("scan_clk", "test_mode", "scan_en"):
        if module.directions.get(port) != "input":
            raise CheckError(f"{module.name} has no {port} input")
    connections = []
    for port in module.ports:
        direction = module.directions.get(port)
        if port in ("scan_clk", "scan_in", "scan_out"):
            value = port
        elif direction == "output":
            value = ""
        elif port in ("test_mode", "scan_en") or RESET.search(port):
            value = "'1"
        else:
            value = "'0"
        connections.append(f"    .{port} ({value})")
    width = len(module.bits("scan_in"))
    path.write_text(
        "module scan_shift_dut (\n"
        "  input              scan_clk,\n"
        f"  input  [{width - 1}:0] scan_in,\n"
        f"  output [{width - 1}:0] scan_out\n"
        ");\n\n"
        f"  {module.name} u_dut (\n" + ",\n".join(connections) + "\n  );\n\nendmodule\n")


def simulate(level, module, netlists, models, chains, folder, threads):
    folder.mkdir(exist_ok=True)
    width = len(chains)
    traced = [len(chain.flops) for chain in chains if not chain.error]
    cycles = (max(traced) if traced else chains.scan_flops) + EXTRA_CYCLES

    generator = random.Random(f"scan_shift {level}")
    patterns = [[generator.randint(0, 1) for _ in range(cycles)] for _ in range(width)]
    with open(folder / "patterns.txt", "w") as output:
        for cycle in range(cycles):
            output.write("".join(str(patterns[chain][cycle]) for chain in reversed(range(width))) + "\n")

    wrapper = folder / "scan_shift_dut.v"
    write_wrapper(module, wrapper)
    binary = folder / "obj" / "scan_shift_sim"
    command = ["verilator", "--binary", "--timing", "-j", str(threads), "--build-jobs", str(threads),
               "--timescale", "1ns/1ps", "-Wno-PINMISSING", "-Wno-NOLATCH", "-MAKEFLAGS", "OPT_FAST=-O0",
               "--top-module", "scan_shift_tb", f"-GCHAINS={width}",
               "-Mdir", str(folder / "obj"), "-o", binary.name,
               str(ROOT / "tests/scan/scan_shift_tb.sv"), str(wrapper)]
    command += [str(path) for path in netlists + models]
    run(command, folder / "verilator.log", 3600)
    run([str(binary), f"+patterns={folder / 'patterns.txt'}", f"+samples={folder / 'samples.txt'}"],
        folder / "simulation.log", 1800)

    samples = (folder / "samples.txt").read_text().split()
    if len(samples) != cycles or any(len(sample) != width for sample in samples):
        raise CheckError(f"{folder / 'samples.txt'} holds {len(samples)} samples, {cycles} expected")
    for chain in chains:
        column = width - 1 - chain.index
        sent = "".join(str(bit) for bit in patterns[chain.index])
        received = "".join(sample[column] for sample in samples)
        inverted = sent.translate(str.maketrans("01", "10"))
        for delay in range(1, cycles - MATCH_WINDOW + 1):
            window = received[delay:]
            if window == sent[:cycles - delay]:
                chain.length, chain.polarity = delay, 0
                break
            if window == inverted[:cycles - delay]:
                chain.length, chain.polarity = delay, 1
                break


def judge(chains):
    for chain in chains:
        reasons = []
        if chain.length is None:
            reasons.append("scan_out does not follow scan_in at any length")
        if chain.error:
            reasons.append(f"traced chain {chain.error}")
        elif chain.length is not None:
            if chain.length != len(chain.flops):
                reasons.append(f"measured length {chain.length} differs from {len(chain.flops)} scan flops")
            if chain.polarity != chain.parity:
                reasons.append(f"scan_out is {'inverted' if chain.polarity else 'true'}"
                               f" against {'odd' if chain.parity else 'even'} traced inversions")
        if len(chain.edges) > 1:
            reasons.append("flops of both clock edges")
        chain.failure = "; ".join(reasons)


def report(level, chains):
    for chain in chains:
        edge = "/".join(sorted(chain.edges)) or "-"
        flops = "-" if chain.error else str(len(chain.flops))
        length = "-" if chain.length is None else str(chain.length)
        result = f"FAIL {chain.failure}" if chain.failure else "pass"
        print(f"{level:<11} chain {chain.index:>2}  {edge:<9} flops {flops:>5}  length {length:>5}  {result}")
    on_chains = sum(len(chain.flops) for chain in chains)
    complete = on_chains == chains.scan_flops
    print(f"{level:<11} scan flops {chains.scan_flops}, on traced chains {on_chains}"
          f"  {'pass' if complete else 'FAIL scan flops off the chains'}")
    return complete


# ============================================================================
# Main
# ============================================================================

def module_of(path, name):
    modules = read_netlist(path)
    if name not in modules:
        raise CheckError(f"{path} has no module {name}")
    return modules[name]


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of the partition and the top.")
    parser.add_argument("--chan", type=Path, default=ROOT / CHAN_RESULTS / "6_final.odb",
                        help="partition database or netlist")
    parser.add_argument("--top", type=Path, default=ROOT / TOP_RESULTS / "6_final.odb",
                        help="top database or netlist")
    parser.add_argument("--level", choices=("chan", "top", "both"), default="both")
    parser.add_argument("--out", type=Path, default=ROOT / "build/scan_shift", help="build folder")
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()

    out = args.out.resolve()
    out.mkdir(parents=True, exist_ok=True)
    passed = failed = 0

    try:
        chan_netlist = netlist_of(args.chan, out, PARTITION)
        chan = module_of(chan_netlist, PARTITION)
        chan_chains = trace_level(chan, {})
        modules = [chan]
        levels = []
        if args.level in ("chan", "both"):
            levels.append((PARTITION, chan, [chan_netlist], chan_chains))
        if args.level in ("top", "both"):
            top_netlist = netlist_of(args.top, out, "d2drx")
            top = module_of(top_netlist, "d2drx")
            top_chains = trace_level(top, {PARTITION: chan_chains})
            modules.append(top)
            levels.append(("d2drx", top, [top_netlist, chan_netlist], top_chains))
        models = cell_models(modules, out)

        # Levels build side by side and share the threads
        workers = min(len(levels), args.threads)
        threads = max(1, args.threads // workers)
        with ThreadPoolExecutor(workers) as pool:
            jobs = [pool.submit(simulate, level, module, netlists, models, chains, out / level, threads)
                    for level, module, netlists, chains in levels]
        for (level, _, _, chains), job in zip(levels, jobs):
            try:
                job.result()
            except CheckError as error:
                print(f"{level:<11} FAIL {error}")
                failed += 1
                continue
            judge(chains)
            complete = report(level, chains)
            bad = sum(1 for chain in chains if chain.failure) + (0 if complete else 1)
            failed += bad
            passed += len(chains) + 1 - bad
    except CheckError as error:
        print(f"scan_shift: FAIL {error}")
        failed += 1

    print(f"scan_shift: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
