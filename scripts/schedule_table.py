#!/usr/bin/env python3
# ============================================================================
# schedule_table.py : scheduled clock offsets of both levels
# ============================================================================

import argparse
import concurrent.futures
import os
import pathlib
import re
import subprocess
import sys
import textwrap

ROOT = pathlib.Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "schedule_table.tcl"
SESSION_TIMEOUT_S = 3600

# D2DRX Specification, section 10.2
OFFSET_LIMIT_PS = 110.0

PROCESSES = ("SS", "FF")
CORNERS = {"SS": "slow", "FF": "fast"}
BEGIN = ".. schedule table begin"
END = ".. schedule table end"


def arguments():
    parser = argparse.ArgumentParser(
        description="Measures every scheduled clock offset of d2drx and d2drx_chan at SS and FF, "
        "writes the RST table of the specification's section 10.3 and fails on an offset "
        f"beyond {OFFSET_LIMIT_PS:.0f} ps.")
    parser.add_argument("--chan", required=True, help="partition results, for its Liberty views")
    parser.add_argument("--chan-signoff", required=True, help="partition sign-off output")
    parser.add_argument("--top-signoff", required=True, help="top sign-off output")
    parser.add_argument("--out", required=True)
    parser.add_argument("--table", required=True, help="RST table to write")
    parser.add_argument("--run", required=True, help="the run that made the databases")
    parser.add_argument("--sdc-dir", default=str(ROOT / "constraints"), help="folder of the functional SDCs")
    parser.add_argument("--spec", help="also replace the table between the markers in this file")
    parser.add_argument("--threads", type=int, default=2)
    return parser.parse_args()


# ============================================================================
# Sessions
# ============================================================================

def session(level, process, args, out):
    signoff = args.chan_signoff if level == "d2drx_chan" else args.top_signoff
    records = out / f"{level}.{process}.tsv"
    log = out / f"{level}.{process}.log"
    environment = dict(
        os.environ,
        SCHEDULE_LEVEL=level,
        SCHEDULE_PROCESS=process,
        SCHEDULE_RECORDS=str(records),
        SCHEDULE_NETLIST=os.path.abspath(f"{signoff}/layout/final.v"),
        SCHEDULE_SPEF=os.path.abspath(f"{signoff}/parasitics/{process}.spef"),
        SCHEDULE_SDC=os.path.abspath(f"{args.sdc_dir}/{level}.func.sdc"),
        SCHEDULE_CHAN_LIB=os.path.abspath(f"{args.chan}/d2drx_chan_{CORNERS[process]}.lib"),
    )
    records.unlink(missing_ok=True)
    command = ["sta", "-no_splash", "-threads", "1", "-exit", str(SCRIPT)]
    with open(log, "w") as stream:
        try:
            code = subprocess.run(command, cwd=ROOT, env=environment, stdout=stream,
                                  stderr=subprocess.STDOUT, timeout=SESSION_TIMEOUT_S).returncode
        except subprocess.TimeoutExpired:
            code = "timeout"
    lines = records.read_text().splitlines() if records.exists() else []
    return code, [line.split("\t") for line in lines], log


def finished(level, process, code, records, log):
    """A session that stopped early, or left a record it could not fill, fails."""
    problems = []
    if code != 0:
        problems.append(f"session ended with code {code}, see {log}")
    for record in records:
        if record[0] == "error":
            problems.append(f"{' '.join(record[1:])}, see {log}")
    if not records:
        problems.append(f"no records, see {log}")
    return [f"FAIL  {level}/{process}  {problem}" for problem in problems]


# ============================================================================
# Figures
# ============================================================================

def number(text):
    return None if text == "none" else float(text)


class Level:
    def __init__(self, records):
        self.means = {}
        self.sinks = {}
        self.pins = {}
        self.paths = {}
        self.hold = {}
        self.delay = {}
        for record in records:
            kind, name, *values = record
            if kind == "mean":
                self.means[name] = float(values[0])
            elif kind == "sink":
                self.sinks.setdefault(name, {})[values[0]] = float(values[1])
            elif kind == "pin":
                self.pins.setdefault(name, {})[values[0]] = float(values[1]) if values[1] else None
            elif kind == "paths":
                self.paths.setdefault(name, {})[values[0]] = number(values[1])
            elif kind == "hold":
                self.hold[name] = (int(values[0]), float(values[1]))
            elif kind == "delay":
                self.delay[name] = (int(values[0]), float(values[1]))


def span(values):
    low, high = min(values), max(values)
    return f"{low:+.1f}" if abs(high - low) < 0.05 else f"{low:+.1f} to {high:+.1f}"


def slack(value):
    return "none" if value is None else f"{value:+.1f}"


def worst(values):
    values = [value for value in values if value is not None]
    return min(values) if values else None


def analyse(levels, failures):
    """Rows of the offset table and of the path table."""
    offsets = []
    paths = []

    # SRAM clock pins against the mean of the top's registers
    sram = {}
    for process in PROCESSES:
        top = levels[("d2drx", process)]
        mean = top.means["core_clk"]
        for pin, time in top.pins.get("sram", {}).items():
            if time is None:
                failures.append(f"FAIL  d2drx/{process}  core_clk does not reach {pin}")
                continue
            sram.setdefault(process, {})[pin] = time - mean
    instances = sorted({pin.rsplit("/", 1)[0] for pin in sram.get("SS", {})})
    if len(instances) != 8 or any(len(sram.get(process, {})) != 16 for process in PROCESSES):
        failures.append(f"FAIL  d2drx  SRAM clock pins: {len(sram.get('SS', {}))} found at SS, 16 expected")
    cells, area = levels[("d2drx", "SS")].hold.get("sram", (0, 0.0))
    offsets.append(["SRAM rclk and wclk", f"{len(sram.get('SS', {}))} pins", "SRAM trunk",
                    span(sram.get("SS", {}).values() or [0.0]), span(sram.get("FF", {}).values() or [0.0]),
                    f"{cells} ({area:.2f} um2)"])

    # Paths into and out of each SRAM, without the offset of its own pins
    rows = (("SRAM inputs", "input", "setup", "SS", -1), ("SRAM inputs", "input", "hold", "FF", +1),
            ("``rdata`` to run registers", "output", "setup", "SS", +1),
            ("``rdata`` to run registers", "output", "hold", "FF", -1))
    for label, side, check, process, sign in rows:
        top = levels[("d2drx", process)]
        with_offset, without_offset = [], []
        for name in instances:
            value = top.paths.get(name, {}).get(f"{side}_{check}")
            if value is None:
                failures.append(f"FAIL  d2drx/{process}  no constrained {side} path of {name} ({check})")
                continue
            offset = (sram[process].get(f"{name}/rclk", 0.0) + sram[process].get(f"{name}/wclk", 0.0)) / 2
            with_offset.append(value)
            without_offset.append(value + sign * offset)
        paths.append(["SRAM rclk and wclk", label, f"{check}, {process}", slack(worst(with_offset)),
                      slack(worst(without_offset))])

    # Partition core_clk registers, placed on the top's mean by the partition trunk
    partition = {}
    for process in PROCESSES:
        top = levels[("d2drx", process)]
        latency = levels[("d2drx_chan", process)].means["core_clk"]
        for pin, time in top.pins.get("partition", {}).items():
            if time is None:
                failures.append(f"FAIL  d2drx/{process}  core_clk does not reach {pin}")
                continue
            partition.setdefault(process, {})[pin.rsplit("/", 1)[0]] = time + latency - top.means["core_clk"]
    names = sorted(partition.get("SS", {}))
    if len(names) != 4:
        failures.append(f"FAIL  d2drx  partition core_clk pins: {len(names)} found, 4 expected")
    delay_cells, delay_area = levels[("d2drx", "SS")].delay.get("partition", (0, 0.0))
    cells, area = levels[("d2drx", "SS")].hold.get("partition", (0, 0.0))
    offsets.append(["Partition ``core_clk`` registers", f"{len(names)} partitions",
                    f"partition trunk, {delay_cells} delay buffer{'' if delay_cells == 1 else 's'} ({delay_area:.2f} um2)",
                    span(partition.get("SS", {}).values() or [0.0]), span(partition.get("FF", {}).values() or [0.0]),
                    f"{cells} ({area:.2f} um2)"])
    rows = (("top registers to ``ch_`` inputs", "input", "setup", "SS", -1),
            ("top registers to ``ch_`` inputs", "input", "hold", "FF", +1),
            ("``ch_`` outputs to top registers", "output", "setup", "SS", +1),
            ("``ch_`` outputs to top registers", "output", "hold", "FF", -1))
    for label, side, check, process, sign in rows:
        top = levels[("d2drx", process)]
        with_offset, without_offset = [], []
        for name in names:
            value = top.paths.get(name, {}).get(f"{side}_{check}")
            if value is None:
                continue
            with_offset.append(value)
            without_offset.append(value + sign * partition[process][name])
        paths.append(["Partition ``core_clk`` registers", label, f"{check}, {process}",
                      slack(worst(with_offset)), slack(worst(without_offset))])

    # Loop and run registers are leaves of their domain's tree.
    for label, key, level, clock in (("Wire-loop registers, stages 1 to P", "loop", "d2drx_chan", "rx_wclk"),
                                     ("Run registers", "run", "d2drx", "core_clk")):
        figures = {}
        for process in PROCESSES:
            found = levels[(level, process)]
            sinks = found.sinks.get(key, {})
            if not sinks:
                failures.append(f"FAIL  {level}/{process}  no {key} registers found")
                continue
            figures[process] = [time - found.means[clock] for time in sinks.values()]
        count = len(levels[(level, "SS")].sinks.get(key, {}))
        where = "a partition" if level == "d2drx_chan" else "at the top"
        offsets.append([label, f"{count:,} pins {where}", "none, tree leaves",
                        span(figures.get("SS", [0.0])), span(figures.get("FF", [0.0])), "not scheduled"])
    for process, check in (("SS", "setup"), ("FF", "hold")):
        value = levels[("d2drx_chan", process)].paths.get("loop", {}).get(check)
        paths.append(["Wire-loop registers", "loop stages", f"{check}, {process}", slack(value), slack(value)])

    return offsets, paths, sram, partition


# ============================================================================
# Table
# ============================================================================

def table(title, header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "   " + "  ".join("=" * width for width in widths)
    line = lambda cells: "   " + "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()
    return "\n".join([f".. table:: {title}", "", rule, line(header), rule] + [line(row) for row in rows] + [rule])


def paragraph(text):
    return textwrap.fill(" ".join(text.split()), width=78)


def rst(offsets, paths, run, delays):
    top_delays, sram_delays = delays
    if top_delays or sram_delays:
        roots = f"The roots of the top tree and of the SRAM trunk carry {top_delays} and {sram_delays} delay buffers."
    else:
        roots = "The roots of the top tree and of the SRAM trunk carry no delay buffer."
    text = [
        BEGIN,
        "",
        textwrap.fill(f".. Generated by scripts/schedule_table.py (make schedule) from the databases of {run}.",
                      width=78, subsequent_indent="   "),
        "",
        paragraph(f"""The next two tables give the schedule of the databases of {run}.
            Offsets are the midpoint of early and late arrival with the corner's extracted parasitics,
            against the mean of the domain's registers: the top's own registers for ``core_clk`` and
            the partition's ``rx_wclk`` registers for the wire loop. A partition's registers count at
            their pin's arrival plus the partition's own mean latency from that pin. Hold cells are
            those that hold repair inserted in front of the offset's inputs. {roots}"""),
        "",
        table("Scheduled offsets", ["Pins", "Count", "Made by", "SS (ps)", "FF (ps)", "Hold cells"], offsets),
        "",
        paragraph("""Slack without an offset is that of the same path with its scheduled pins moved to
            the domain's mean, which is the slack with the offset added or taken off."""),
        "",
        table("Paths served by the offsets",
              ["Offset", "Paths", "Check", "With (ps)", "Without (ps)"], paths),
        "",
        END,
    ]
    return "\n".join(text) + "\n"


def main():
    args = arguments()
    out = pathlib.Path(os.path.abspath(args.out))
    out.mkdir(parents=True, exist_ok=True)

    sessions = [(level, process) for level in ("d2drx_chan", "d2drx") for process in PROCESSES]
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.threads)) as pool:
        jobs = {key: pool.submit(session, *key, args, out) for key in sessions}

    failures = []
    levels = {}
    for key in sessions:
        code, records, log = jobs[key].result()
        failures += finished(*key, code, records, log)
        levels[key] = Level(records)
    if failures:
        print("\n".join(failures))
        print(f"schedule_table: 0 passed, {len(failures)} failed")
        return 1

    offsets, paths, sram, partition = analyse(levels, failures)
    lines = []
    for label, values in (("SRAM clock pin", sram), ("partition registers", partition)):
        for process in PROCESSES:
            for name, offset in sorted(values.get(process, {}).items()):
                passed = abs(offset) <= OFFSET_LIMIT_PS
                lines.append(f"{'PASS' if passed else 'FAIL'}  {process}  {label} {name}  "
                             f"{offset:+.1f} ps, limit {OFFSET_LIMIT_PS:.0f}")
    lines += failures

    delays = (levels[("d2drx", "SS")].delay.get("top", (0, 0))[0], levels[("d2drx", "SS")].delay.get("sram", (0, 0))[0])
    text = rst(offsets, paths, args.run, delays)
    pathlib.Path(args.table).parent.mkdir(parents=True, exist_ok=True)
    pathlib.Path(args.table).write_text(text)
    if args.spec:
        spec = pathlib.Path(args.spec).read_text()
        pattern = re.compile(re.escape(BEGIN) + r".*?" + re.escape(END) + r"\n", re.S)
        if not pattern.search(spec):
            lines.append(f"FAIL  {args.spec} has no schedule table markers")
        else:
            pathlib.Path(args.spec).write_text(pattern.sub(lambda match: text, spec, count=1))

    passed = sum(line.startswith("PASS") for line in lines)
    failed = len(lines) - passed
    print("\n".join(lines))
    print(text)
    print(f"schedule_table: {passed} passed, {failed} failed")
    return 1 if failed or not passed else 0


if __name__ == "__main__":
    sys.exit(main())
