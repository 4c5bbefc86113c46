#!/usr/bin/env python3
# ============================================================================
# xsim.py : four-state X-after-reset simulation with Icarus
# ============================================================================

# python3 scripts/xsim.py [--out DIR] [--cycles N] [--top-design JSON] [--top-bench SV]
#                         [--replace RTL=COPY] [LEVEL ...]

import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# ============================================================================
# Levels
# ============================================================================
# Every output of a level is held free of X and Z at each edge of its clock,
# except the data buses below. Those are checked only in the cycles that
# their qualifier marks.
LEVELS = {
    "d2drx": {
        "design": "design.json",
        "bench": "tests/xsim/d2drx_xsim_tb.sv",
        "excluded": {
            "fa_data":       "flit data, qualified by fa_valid and copied from buffer words without reset",
            "mgmt_rsp_data": "response word, qualified by mgmt_rsp_valid",
        },
    },
    "d2drx_chan": {
        "design": "designs/d2drx_chan.json",
        "bench": "tests/xsim/d2drx_chan_xsim_tb.sv",
        "excluded": {
            "ch_data":      "lane words from storage without reset, qualified by a read one cycle earlier",
            "ch_mon_count": "count-lane word, qualified by ch_mon_valid",
            "ch_reg_rdata": "register read data, qualified by ch_reg_ack",
        },
    },
}

MONITOR = "tests/xsim/x_monitor.sv"

# The kit ships cell models for RVT only. The wrappers instantiate the L
# cells, which have the same function, so a copy with the names rewritten
# is compiled from the build folder.
KIT_MODELS = [
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_AO_RVT_TT_201020.v",
]

# Icarus messages that are known and harmless. The first widens the
# sensitivity of an always_comb to the whole vector; the second and third
# concern timing and synthesis only. Any other message fails the compile.
KNOWN_MESSAGES = [
    re.compile(r"sorry: constant selects in always_\* processes are not fully supported"),
    re.compile(r"sorry: ifnone with an edge-sensitive path is not supported"),
    re.compile(r"warning: System task \(\$error\) cannot be synthesized in an always_ff process"),
]

TIMEOUT_SECONDS = 600

PORT_LINE = re.compile(r"^XSIM port (\S+) clock (\S+) samples (\d+) unknown (\d+) changes (\d+)$")
DATA_LINE = re.compile(r"^XSIM data (\S+) qualifier (.+) samples (\d+) unknown (\d+) changes (\d+) "
                       r"idle_unknown (\d+)$")
DONE_LINE = re.compile(r"^XSIM DONE (\S+) cycles (\d+) failures (\d+)$")
FINISH_LINE = re.compile(r"^\S+:\d+: \$finish called at \d+ \(1fs\)$")


# ============================================================================
# Inputs
# ============================================================================
def top_outputs(path, top):
    """Output port names of module top, read from its ANSI header."""
    lines = Path(path).read_text().splitlines()
    start = next((i for i, line in enumerate(lines) if re.match(rf"\s*module\s+{top}\b", line)), None)
    if start is None:
        raise ValueError(f"{path}: no module {top}")
    outputs = []
    inside = False
    for line in lines[start:]:
        text = line.split("//")[0].strip()
        if not inside:
            if text.endswith("(") and not text.startswith("import"):
                inside = True
            continue
        if text == ");":
            return outputs
        if not text:
            continue
        port = re.match(r"(input|output)\s+(?:logic|wire)?\s*(?:\[[^\]]+\]\s*)?(\w+)\s*,?$", text)
        if not port:
            raise ValueError(f"{path}: unparsed port line '{line.strip()}'")
        if port.group(1) == "output":
            outputs.append(port.group(2))
    raise ValueError(f"{path}: header of {top} has no end")


def kit_models(out):
    """The kit's cell models with the cell names of the wrappers."""
    home = os.environ.get("FLOW_HOME")
    if not home:
        raise ValueError("FLOW_HOME is not set, so the kit's cell models cannot be found")
    source = Path(home) / "platforms/asap7/verilog/stdcell"
    folder = out / "kit"
    folder.mkdir(parents=True, exist_ok=True)
    copies = []
    for name in KIT_MODELS:
        model = source / name
        if not model.is_file():
            raise ValueError(f"missing kit model {model}")
        text = re.sub(r"_ASAP7_75t_R\b", "_ASAP7_75t_L", model.read_text())
        copy = folder / name.replace("_RVT_", "_L_")
        copy.write_text(text)
        copies.append(str(copy))
    return copies


# ============================================================================
# One level
# ============================================================================
def run_level(name, out, cycles, replace, kit, design_file, bench_file):
    level = LEVELS[name]
    work = out / name
    work.mkdir(parents=True, exist_ok=True)
    problems = []

    design = json.loads((ROOT / design_file).read_text())
    top = design["top"]
    if top != name:
        return [f"{design_file} is the design of {top}, not of {name}"], [], []
    files = list(design["files"])
    files += [macro["model"] for macro in design.get("macros", []) if macro.get("model")]
    files = [replace.get(path, path) for path in files]
    bench = [bench_file, MONITOR]

    missing = [path for path in files + bench if not (ROOT / path).is_file()]
    if missing:
        return [f"missing file {path}" for path in missing], [], []

    top_file = next((path for path in files
                     if re.search(rf"^\s*module\s+{top}\b", (ROOT / path).read_text(), re.M)), None)
    if top_file is None:
        return [f"no file holds module {top}"], [], []
    outputs = top_outputs(ROOT / top_file, top)

    # Compile
    # Assertions are left out because Icarus has no $past, which the
    # elastic buffer's pointer checks use. The Verilator bench runs them.
    binary = work / "sim.vvp"
    command = ["iverilog", "-g2012", "-gno-assertions", "-o", str(binary),
               "-s", Path(bench_file).stem] + bench + files + kit
    compile_log = work / "compile.log"
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    compile_log.write_text(" ".join(command) + "\n" + result.stdout + result.stderr)
    if result.returncode != 0:
        return [f"compile failed (exit {result.returncode}), see {compile_log}"], [], []
    for line in (result.stdout + result.stderr).splitlines():
        if line.strip() and not any(known.search(line) for known in KNOWN_MESSAGES):
            problems.append(f"compile: {line.strip()}")

    # Simulate
    sim_log = work / "sim.log"
    try:
        result = subprocess.run(["vvp", "-n", str(binary), f"+cycles={cycles}"], cwd=ROOT,
                                capture_output=True, text=True, timeout=TIMEOUT_SECONDS)
    except subprocess.TimeoutExpired:
        return problems + [f"simulation ran past {TIMEOUT_SECONDS} s"], [], []
    sim_log.write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        problems.append(f"vvp exit {result.returncode}, see {sim_log}")

    # Read the report
    ports = {}
    data = {}
    done = None
    for line in (result.stdout + result.stderr).splitlines():
        line = line.strip()
        if not line or FINISH_LINE.match(line) or line.startswith("XSIM X "):
            continue
        if match := PORT_LINE.match(line):
            ports[match.group(1)] = (match.group(2), *map(int, match.group(3, 4, 5)))
        elif match := DATA_LINE.match(line):
            data[match.group(1)] = (match.group(2), *map(int, match.group(3, 4, 5, 6)))
        elif match := DONE_LINE.match(line):
            done = (int(match.group(2)), int(match.group(3)))
        elif line.startswith("XSIM FAIL "):
            problems.append(line[len("XSIM FAIL "):])
        else:
            problems.append(f"unexpected simulator line: {line}")
    if done is None:
        problems.append(f"the bench did not finish, see {sim_log}")
    elif done[1]:
        problems.append(f"the bench reported {done[1]} failures")

    # Every output is either a control port or an excluded data bus
    excluded = level["excluded"]
    for port in outputs:
        if port in excluded:
            if port not in data:
                problems.append(f"{port}: excluded but not checked with its qualifier")
        elif port not in ports:
            problems.append(f"{port}: control output without a monitor")
    for port in list(ports) + list(data):
        if port not in outputs:
            problems.append(f"{port}: monitored but not an output of {top}")
    for port in excluded:
        if port in ports:
            problems.append(f"{port}: listed as excluded and also as a control output")

    rows = []
    notes = []
    for port in outputs:
        if port in ports:
            clock, samples, unknown, changes = ports[port]
            if samples == 0:
                problems.append(f"{port}: never sampled")
            if unknown:
                problems.append(f"{port}: X or Z at {unknown} of {samples} {clock} edges")
            rows.append((port, clock, samples, unknown, changes))
        elif port in data:
            qualifier, samples, unknown, changes, idle = data[port]
            if unknown:
                problems.append(f"{port}: X or Z in {unknown} of {samples} cycles with {qualifier}")
            rows.append((port, f"with {qualifier}", samples, unknown, changes))
            notes.append(f"{port} held X or Z in {idle} cycles without {qualifier}")
            if samples == 0:
                notes.append(f"{port} was never qualified in this run, so it went unchecked")
    return problems, rows, notes


# ============================================================================
# Main
# ============================================================================
def main():
    parser = argparse.ArgumentParser(description="Four-state X-after-reset simulation")
    parser.add_argument("levels", nargs="*", metavar="LEVEL", help=", ".join(LEVELS))
    parser.add_argument("--out", default="build/xsim")
    parser.add_argument("--cycles", type=int, default=600)
    parser.add_argument("--top-design", default=LEVELS["d2drx"]["design"],
                        help="design JSON of the top, whose files are relative to the project's root")
    parser.add_argument("--top-bench", default=LEVELS["d2drx"]["bench"], help="the top's X bench")
    parser.add_argument("--chan-design", default=LEVELS["d2drx_chan"]["design"],
                        help="design JSON of the partition, whose files are relative to the project's root")
    parser.add_argument("--replace", action="append", default=[],
                        help="RTL=COPY compiles COPY in place of the RTL file")
    args = parser.parse_args()
    args.levels = args.levels or list(LEVELS)
    unknown = [name for name in args.levels if name not in LEVELS]
    if unknown:
        parser.error(f"unknown level {', '.join(unknown)}")

    out = ROOT / args.out
    out.mkdir(parents=True, exist_ok=True)
    replace = dict(item.split("=", 1) for item in args.replace)

    try:
        kit = kit_models(out)
    except ValueError as error:
        print(f"FAIL  xsim: {error}")
        print(f"xsim: 0 passed, {len(args.levels)} failed")
        return 1

    passed = 0
    failed = 0
    for name in args.levels:
        try:
            design_file = args.top_design if name == "d2drx" else args.chan_design
            bench_file = args.top_bench if name == "d2drx" else LEVELS[name]["bench"]
            problems, rows, notes = run_level(name, out, args.cycles, replace, kit, design_file, bench_file)
        except (OSError, ValueError, KeyError, json.JSONDecodeError) as error:
            problems, rows, notes = [str(error)], [], []
        print(f"{name}: {args.cycles} core cycles after reset")
        print(f"  {'output':<16} {'sampled':<44} {'samples':>7} {'unknown':>7} {'changes':>7}")
        for port, clock, samples, unknown, changes in rows:
            print(f"  {port:<16} {clock:<44} {samples:>7} {unknown:>7} {changes:>7}")
        for port, reason in LEVELS[name]["excluded"].items():
            print(f"  note: {port} is not held at every edge: {reason}")
        for note in notes:
            print(f"  note: {note}")
        for problem in problems:
            print(f"  FAIL {problem}")
        if problems:
            failed += 1
            print(f"FAIL  {name}")
        else:
            passed += 1
            print(f"PASS  {name}")

    print(f"xsim: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
