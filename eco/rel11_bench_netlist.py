#!/usr/bin/env python3
# ============================================================================
# rel11_bench_netlist.py : testbench run on a gate-level top netlist
# ============================================================================

import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))
from scan_shift import CLOCK_GATE, CheckError, liberty_files, run  # noqa: E402

TOP = "d2drx"
MAX_JOBS = 4

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign",
            "supply0", "supply1"}
MODULE = re.compile(r"^\s*module\s+(\\\S+|[A-Za-z_][\w$]*)", re.M)
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(\s*(\S)", re.M)


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def defined_modules(path):
    return set(MODULE.findall(strip_comments(Path(path).read_text())))


# ============================================================================
# Bench description
# ============================================================================

def bench_description(source):
    """Period, testbench files and wrapper cells as run_bench.sh has them."""
    text = (source / "scripts/run_bench.sh").read_text()
    period = re.search(r"^PERIOD_NS=(\S+)$", text, flags=re.M)
    testbench = re.search(r"^TB=\(([^)]*)\)$", text, flags=re.M)
    cells = re.search(r"<<'EOF'\n(.*?)^EOF$", text, flags=re.M | re.S)
    if not (period and testbench and cells):
        raise CheckError(f"{source}/scripts/run_bench.sh no longer lists PERIOD_NS, TB or its kit cells")
    return period.group(1), [source / name for name in testbench.group(1).split()], cells.group(1)


def rtl_files(source):
    """The copy's RTL in run_bench.sh order, without the file of the top."""
    files = sorted((source / "rtl").glob("*.sv"), key=lambda path: (not path.name.endswith("_pkg.sv"), path.name))
    top_files = [path for path in files if TOP in defined_modules(path)]
    if len(top_files) != 1:
        raise CheckError(f"{len(top_files)} files of {source}/rtl define module {TOP}, 1 expected")
    return [path for path in files if path != top_files[0]] + sorted((source / "models").glob("*.sv"))


# ============================================================================
# Netlist
# ============================================================================

def netlist_cells(netlist, rtl_modules):
    """Masters of the netlist that neither it nor the RTL defines, and
    whether any instance of each has connections."""
    text = strip_comments(netlist.read_text())
    modules = set(MODULE.findall(text))
    if TOP not in modules:
        raise CheckError(f"{netlist} has no module {TOP}")
    both = sorted(modules & rtl_modules)
    if both:
        raise CheckError(f"{netlist} also defines {', '.join(both)}, which the RTL copy defines")
    connected = {}
    for master, _, first in INSTANCE.findall(text):
        if master in KEYWORDS or master in modules or master in rtl_modules:
            continue
        connected[master] = connected.get(master, False) or first == "."
    return connected


def kit_models(connected, build):
    """Liberty functions of the kit cells, as the scan shift check makes them."""
    library = build / "kit_library.v"
    script = "".join(f"read_liberty -ignore_miss_func {path}; " for path in liberty_files())
    script += "proc; abc -g AND,NAND,OR,NOR,XOR,XNOR,ANDNOT,ORNOT,MUX SDF*; opt_clean; "
    run(["yosys", "-q", "-p", f"{script}write_verilog -noattr {library}"], build / "kit_library.log", 600)
    bodies = {match.group(1): match.group(0)
              for match in re.finditer(r"^module\s+(\S+?)\s*\(.*?^endmodule\n", library.read_text(),
                                       flags=re.M | re.S)}

    models = build / "netlist_cells.v"
    with open(models, "w") as output:
        for master in sorted(connected):
            if master in bodies:
                output.write(bodies[master] + "\n")
            elif CLOCK_GATE.match(master):
                output.write(f"module {master} (input CLK, input ENA, input SE, output GCLK);\n"
                             "  reg enable;\n"
                             "  always_latch if (!CLK) enable = ENA | SE;\n"
                             "  assign GCLK = CLK & enable;\n"
                             "endmodule\n\n")
            elif not connected[master]:
                output.write(f"module {master} ();\nendmodule\n\n")
            else:
                raise CheckError(f"no simulation model for {master}")
    return models


# ============================================================================
# Build and run
# ============================================================================

def build_bench(netlist, source, build):
    period, testbench, wrapper_cells = bench_description(source)
    rtl = rtl_files(source)
    wrapper_cell_file = build / "kit_cells.sv"
    wrapper_cell_file.write_text(wrapper_cells)

    # The wrappers' cells keep run_bench.sh's models, also where the netlist
    # uses them, so that no cell is defined twice.
    rtl_modules = set().union(*(defined_modules(path) for path in rtl))
    connected = netlist_cells(netlist, rtl_modules)
    for master in defined_modules(wrapper_cell_file):
        connected.pop(master, None)
    models = kit_models(connected, build)

    jobs = str(min(MAX_JOBS, int(os.environ.get("BENCH_JOBS", MAX_JOBS))))
    command = ["verilator", "--binary", "--timing", "-j", jobs, "--build-jobs", jobs, "-Wno-fatal",
               "--top-module", "d2drx_tb", "-Mdir", str(build / "obj")]
    command += [str(path) for path in rtl + [wrapper_cell_file, netlist, models] + testbench]
    log = build / "logs/build.log"
    start = time.time()
    with open(log, "w") as output:
        result = subprocess.run(command, cwd=source, stdout=output, stderr=subprocess.STDOUT)
    seconds = time.time() - start
    if result.returncode != 0:
        errors = [line for line in log.read_text().splitlines() if line.startswith("%Error")]
        print("\n".join(errors[:20]))
        raise CheckError(f"the bench does not build on {netlist}, see {log}")
    print(f"build {seconds:.0f} s, {len(connected)} kit cells from the netlist")
    return period


def run_bench(source, build, plusargs, period):
    name = re.sub(r"^\+", "", plusargs).replace(" +", ",")
    log = build / f"logs/{name}.log"
    log.unlink(missing_ok=True)
    start = time.time()
    with open(log, "w") as output:
        result = subprocess.run([str(build / "obj/Vd2drx_tb"), *plusargs.split(), f"+period_ns={period}"],
                                cwd=source, stdout=output, stderr=subprocess.STDOUT)
    print(f"run {name} {time.time() - start:.0f} s, exit status {result.returncode}")
    return log, result.returncode


def judge(log, status, expect):
    lines = log.read_text().splitlines()
    print("\n".join([line for line in lines if re.match(r"ERROR|BENCH", line)][:8]))
    if status != 0 or any("%Error" in line or "Assertion failed" in line for line in lines):
        return "a crash or simulator error"
    ending = [line for line in lines if line and not line.startswith("- ")]
    last = ending[-1] if ending else ""
    if "watchdog" in last:
        return "a watchdog stop"
    if last == "BENCH PASS":
        return "BENCH PASS" if expect == "fail" else None
    if last.startswith("BENCH FAIL"):
        return "BENCH FAIL" if expect == "pass" else None
    return "no BENCH line at its end"


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Testbench run with the top from a gate-level netlist.")
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--source", type=Path, required=True, help="patched source copy")
    parser.add_argument("--build", type=Path, required=True)
    parser.add_argument("--run", default="+test=revision +seed=3")
    parser.add_argument("--expect", choices=("pass", "fail"), required=True)
    args = parser.parse_args()

    netlist = args.netlist.resolve()
    source = args.source.resolve()
    build = args.build.resolve()
    try:
        if not netlist.is_file():
            raise CheckError(f"no netlist at {args.netlist}")
        (build / "logs").mkdir(parents=True, exist_ok=True)
        period = build_bench(netlist, source, build)
        log, status = run_bench(source, build, args.run, period)
        wrong = judge(log, status, args.expect)
        if wrong:
            raise CheckError(f"'{args.run}' ended in {wrong} on {args.netlist}, see {log}")
    except CheckError as error:
        print(f"FAIL: {error}")
        return 1
    print(f"PASS: '{args.run}' ends in BENCH {args.expect.upper()} on {args.netlist}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
