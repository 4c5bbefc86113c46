#!/usr/bin/env python3
# ============================================================================
# unit_size.py : per-unit size table of partition and top
# ============================================================================

# python3 scripts/unit_size.py --chan-dont-use CELLS --top-dont-use CELLS
#     [--work DIR] [--out FILE]
#     [--chan-flow DIR] [--top-flow DIR] [--top-variant NAME] [--spec FILE]

import argparse
import json
import os
import re
import subprocess
import sys
import textwrap
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = "scripts/unit_size.tcl"

# ============================================================================
# Levels and units
# ============================================================================
# A unit takes its own instances and everything below them, except the
# modules that have a unit of their own (the SRAM wrappers inside the eye
# scan). Instances of other modules go to the level's own logic.
LEVELS = {
    "chan": {
        "design": "d2drx_chan",
        "config": "flow/d2drx_chan/config.mk",
        "make": [],
        "title": "Partition d2drx_chan",
        "units": [
            ("chan_capture", "Capture"),
            ("wire_loop", "Wire loops"),
            ("lane_repair", "Lane repair"),
            ("prbs_align", "Aligners"),
            ("mon_count", "Monitor count"),
            ("elastic_buf", "Elastic buffers"),
            ("chan_regs", "Channel registers"),
        ],
    },
    "top": {
        "design": "d2drx",
        "config": "flow/d2drx/config.mk",
        "make": ["CHAN_BLACKBOX=1"],
        "title": "Top d2drx",
        "units": [
            ("eyescan", "Eye scan"),
            ("hist_ram", "SRAM wrappers"),
            ("repair_ctrl", "Training controller"),
            ("mgmt_decoder", "Management decoder"),
            ("reg_arbiter", "Register arbiters"),
            ("stream_out", "Output stage"),
        ],
    },
}
GLUE = "Clock muxes, resets, glue"

# The partition and the SRAM are macros at the top and are not counted as
# cells of a unit.
MACROS = {"d2drx_chan", "fakeregfile_128x64"}

# The flow's settings that the Yosys script reads, and those it does not
# follow, which must therefore stay unset.
SETTINGS = [
    "DESIGN_NAME", "VERILOG_FILES", "LIB_FILES", "ADDITIONAL_LIBS",
    "SYNTH_BLACKBOXES", "SYNTH_ARGS", "CLKGATE_MAP_FILE", "CLOCK_GATE_MIN_FLOPS",
    "LATCH_MAP_FILE", "WC_NLDM_DFF_LIB_FILE", "SCAN_MAP_FILE", "SCAN_EXCLUDE",
    "ABC_AREA", "ABC_CLOCK_PERIOD_IN_PS", "ABC_DRIVER_CELL", "ABC_LOAD_IN_FF",
    "TIEHI_CELL_AND_PORT", "TIELO_CELL_AND_PORT", "MIN_BUF_CELL_AND_PORTS",
    "DONT_USE_CELLS",
]
REQUIRED = {
    "SYNTH_HDL_FRONTEND": "slang",
    "SYNTH_HIERARCHICAL": "1",
    "SYNTH_MINIMUM_KEEP_SIZE": "0",
    "SYNTH_SCRIPT": "flow/common/synth.tcl",
}
UNSET = [
    "ADDER_MAP_FILE", "VERILOG_DEFINES", "VERILOG_INCLUDE_DIRS",
    "VERILOG_TOP_PARAMS", "SYNTH_SLANG_ARGS", "SYNTH_CANONICALIZE_TCL",
    "SYNTH_NETLIST_FILES",
]

SEQUENTIAL = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL)")

# Rows of the flow's cell type report, in the order of the growth table
LAYOUT_ROWS = [
    ("Sequential cell", "Flops"),
    ("Clock gate cell", "Clock gates"),
    ("Multi-Input combinational cell", "Multi-input gates"),
    ("Inverter", "Inverters"),
    ("Clock inverter", "Clock inverters"),
    ("Buffer", "Other buffers"),
    ("Timing Repair Buffer", "Repair, port and hold buffers"),
    ("Clock buffer", "Clock tree buffers"),
    ("Tie cell", "Tie cells"),
]


class SizeError(Exception):
    pass


# ============================================================================
# Flow settings
# ============================================================================

def flow_settings(level, dont_use, work):
    names = SETTINGS + list(REQUIRED) + UNSET
    command = ["make", "-s", "--no-print-directory", "-f",
               os.path.join(os.environ["FLOW_HOME"], "Makefile"),
               f"DESIGN_CONFIG={LEVELS[level]['config']}", f"WORK_HOME={work}",
               f"DONT_USE_CELLS={dont_use}", *LEVELS[level]["make"]]
    command += [f"print-{name}" for name in names]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    if result.returncode != 0:
        raise SizeError(f"{level}: make print failed:\n{result.stderr}")

    values = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition(": ")
        if name in names:
            values[name] = value.strip()
        elif line.rstrip(":") in names:
            values[line.rstrip(":")] = ""
    missing = [name for name in names if name not in values]
    if missing:
        raise SizeError(f"{level}: make printed no value for {' '.join(missing)}")

    for name, expected in REQUIRED.items():
        if os.path.normpath(values[name]) != expected:
            raise SizeError(f"{level}: the flow has {name} = {values[name]!r}, "
                            f"which {SCRIPT} does not follow (expects {expected!r})")
    for name in UNSET:
        if values[name]:
            raise SizeError(f"{level}: the flow sets {name}, which {SCRIPT} does not follow")
    return {name: values[name] for name in SETTINGS}


# ============================================================================
# Synthesis
# ============================================================================

def synthesize(level, settings, work):
    work.mkdir(parents=True, exist_ok=True)
    for name in ("canonical.rtlil", "stat.json", "stat.txt"):
        (work / name).unlink(missing_ok=True)
    for step in ("read", "synth"):
        environment = dict(os.environ, **settings, SIZE_WORK=str(work), SIZE_STEP=step)
        log = work / f"{step}.log"
        print(f"unit_size: {level}: {step}, log {log}", flush=True)
        result = subprocess.run(["yosys", "-q", "-l", str(log), "-c", SCRIPT], cwd=ROOT,
                                env=environment, stdout=subprocess.DEVNULL,
                                stderr=subprocess.PIPE, text=True)
        if result.returncode != 0:
            return f"{level}: yosys {step} failed ({result.returncode}), see {log}\n{result.stderr}"
    return ""


# ============================================================================
# Statistics
# ============================================================================

def base_name(module):
    return module.lstrip("\\").split("$")[0]


def read_stat(work):
    path = work / "stat.json"
    if not path.is_file():
        raise SizeError(f"{path} is missing")
    # Liberty reading messages come ahead of the JSON in the tee output.
    text = path.read_text()
    start = text.find("\n{")
    if start < 0:
        raise SizeError(f"{path} holds no JSON")
    modules = {}
    for name, data in json.loads(text[start:])["modules"].items():
        modules[name.lstrip("\\")] = data
    return modules


def unit_table(level, modules, areas):
    design = LEVELS[level]["design"]
    labels = dict(LEVELS[level]["units"])
    rows = {label: {"instances": 0, "cells": 0, "flops": 0, "inverters": 0, "area": 0.0}
            for label in list(labels.values()) + [GLUE]}
    macros = {}

    def walk(module, unit):
        data = modules[module]
        base = base_name(module)
        if base in labels:
            unit = labels[base]
            rows[unit]["instances"] += 1
        for cell, count in data["num_cells_by_type"].items():
            cell = cell.lstrip("\\")
            if cell in modules:
                walk(cell, unit)
            elif cell in MACROS:
                macros[cell] = macros.get(cell, 0) + count
            elif cell not in areas:
                raise SizeError(f"{level}: no area for cell {cell} in {module}")
            else:
                rows[unit]["cells"] += count
                rows[unit]["area"] += count * areas[cell]
                if SEQUENTIAL.match(cell):
                    rows[unit]["flops"] += count
                elif cell.startswith("INV"):
                    rows[unit]["inverters"] += count

    if design not in modules:
        raise SizeError(f"{level}: {design} is not in the statistics")
    walk(design, GLUE)
    missing = [label for label, row in rows.items() if label != GLUE and not row["instances"]]
    if missing:
        raise SizeError(f"{level}: no instance found for {', '.join(missing)}")
    return rows, macros


# ============================================================================
# Flow reports
# ============================================================================

def flow_synthesis(path):
    if not path.is_file():
        raise SizeError(f"{path} is missing")
    lines = path.read_text().splitlines()
    try:
        start = lines.index("=== design hierarchy ===")
    except ValueError:
        raise SizeError(f"{path} has no design hierarchy section")

    # The cell list under the total also names the kept submodules, which are
    # left out here.
    total = None
    types = {}
    for line in lines[start:]:
        fields = line.split()
        if total is None:
            if len(fields) == 3 and fields[2] == "cells":
                total = int(fields[0])
            continue
        if len(fields) != 3 or not fields[0].isdigit():
            break
        if "_ASAP7_75t_" in fields[2] or fields[2] in MACROS:
            area = 0.0 if fields[1] == "-" else float(fields[1])
            types[fields[2]] = (int(fields[0]), area)
    if total is None or not types:
        raise SizeError(f"{path}: no cell list under the design hierarchy")
    if sum(count for count, area in types.values()) != total:
        raise SizeError(f"{path}: the cell list does not add up to {total} cells")
    return types


def read_areas(work):
    path = work / "cell_area.txt"
    if not path.is_file():
        raise SizeError(f"{path} is missing")
    areas = {}
    for line in path.read_text().splitlines():
        cell, area = line.split()
        areas[cell.lstrip("\\")] = float(area)
    return areas


def split_types(types, areas):
    cells = 0
    area = 0.0
    macros = 0
    for cell, (count, _) in types.items():
        if cell in MACROS:
            macros += count
        elif cell not in areas:
            raise SizeError(f"no Liberty area for {cell}")
        else:
            cells += count
            area += count * areas[cell]
    return cells, area, macros


def synthesis_rows(types):
    rows = {label: 0 for layout, label in LAYOUT_ROWS}
    for cell, (count, area) in types.items():
        if cell in MACROS:
            continue
        if SEQUENTIAL.match(cell):
            rows["Flops"] += count
        elif cell.startswith("ICG"):
            rows["Clock gates"] += count
        elif cell.startswith("INV"):
            rows["Inverters"] += count
        elif cell.startswith(("BUF", "HB")):
            rows["Other buffers"] += count
        elif cell.startswith("TIE"):
            rows["Tie cells"] += count
        else:
            rows["Multi-input gates"] += count
    return rows


def layout_rows(path):
    if not path.is_file():
        raise SizeError(f"{path} is missing")
    text = path.read_text()
    start = text.find("Cell type report:")
    if start < 0:
        raise SizeError(f"{path} has no cell type report")
    counts = {}
    for line in text[start:].splitlines()[1:]:
        match = re.match(r"^\s+(\S.*?)\s+(\d+)\s+[\d.]+$", line)
        if not match:
            break
        counts[match[1]] = int(match[2])
    if "Total" not in counts:
        raise SizeError(f"{path}: the cell type report has no total")
    known = {layout for layout, label in LAYOUT_ROWS} | {"Macro", "Fill cell", "Tap cell", "Total"}
    unknown = set(counts) - known
    if unknown:
        raise SizeError(f"{path}: unknown cell types {', '.join(sorted(unknown))}")
    rows = {label: counts.get(layout, 0) for layout, label in LAYOUT_ROWS}
    placed = counts["Total"] - counts.get("Macro", 0) - counts.get("Fill cell", 0) \
        - counts.get("Tap cell", 0)
    if placed != sum(rows.values()):
        raise SizeError(f"{path}: the cell types do not add up to the total")
    return rows


# ============================================================================
# Tables
# ============================================================================

def number(value):
    return f"{value:,}"


def signed(value):
    return f"{value:+,}" if value else "0"


def signed_area(value):
    return f"{value:+,.1f}" if round(value, 1) else "0.0"


def rst_table(caption, header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows)
              for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        cells = []
        for index, value in enumerate(row):
            text = str(value)
            cells.append(text.ljust(widths[index]) if index == 0 else text.rjust(widths[index]))
        return ("  ".join(cells)).rstrip()

    body = [f".. table:: {caption}", "", "   " + rule, "   " + line(header), "   " + rule]
    body += ["   " + line(row) for row in rows]
    body += ["   " + rule, ""]
    return body


def unit_rows(rows, total_cells):
    table = []
    for label, row in rows.items():
        if not row["instances"] and not row["cells"]:
            continue
        share = 100.0 * row["cells"] / total_cells
        table.append([label, row["instances"] or "", number(row["cells"]), number(row["flops"]),
                      number(row["inverters"]), f"{row['area']:,.1f}", f"{share:.1f}%"])
    return table


def write_tables(results, growth):
    lines = [".. Generated by scripts/unit_size.py (make size-table). Do not edit by hand.", ""]

    for level in ("chan", "top"):
        rows, macros, flow = results[level]
        total_cells = sum(row["cells"] for row in rows.values())
        total_flops = sum(row["flops"] for row in rows.values())
        total_inverters = sum(row["inverters"] for row in rows.values())
        total_area = sum(row["area"] for row in rows.values())
        table = unit_rows(rows, total_cells)
        table.append(["Total", "", number(total_cells), number(total_flops),
                      number(total_inverters), f"{total_area:,.1f}", "100.0%"])
        flow_cells, flow_area, _ = flow
        table.append(["Flow synthesis", "", number(flow_cells), "", "", f"{flow_area:,.1f}", ""])
        table.append(["Difference", "", signed(total_cells - flow_cells), "", "",
                      signed_area(total_area - flow_area), ""])
        caption = f"{LEVELS[level]['title']}, synthesized size by unit"
        sentence = (f"The synthesized size of the {'partition' if level == 'chan' else 'top'} "
                    "by unit is given in the next table.")
        if macros:
            sentence += " Macros are not counted (" + ", ".join(
                f"{count} {name}" for name, count in sorted(macros.items())) + ")."
        lines += textwrap.wrap(sentence, 78) + [""]
        header = ["Unit", "Inst.", "Cells", "Flops", "Inverters", "Area (um2)", "Share"]
        lines += rst_table(caption, header, table)

    lines += textwrap.wrap("The growth from synthesis to the placed layout is given in the "
                           "next table, by the flow's own cell types.", 78) + [""]
    header = ["Cell type", "Partition synth.", "Partition layout", "Growth",
              "Top synth.", "Top layout", "Growth"]
    table = []
    totals = [0, 0, 0, 0]
    for layout, label in LAYOUT_ROWS:
        values = [growth["chan"][0][label], growth["chan"][1][label],
                  growth["top"][0][label], growth["top"][1][label]]
        totals = [total + value for total, value in zip(totals, values)]
        table.append([label, number(values[0]), number(values[1]), signed(values[1] - values[0]),
                      number(values[2]), number(values[3]), signed(values[3] - values[2])])
    table.append(["Total", number(totals[0]), number(totals[1]), signed(totals[1] - totals[0]),
                  number(totals[2]), number(totals[3]), signed(totals[3] - totals[2])])
    lines += rst_table("Cells from synthesis to layout, one partition and the top", header, table)
    lines += [".. End of generated tables.", ""]
    return "\n".join(lines)


def replace_block(spec, text):
    content = spec.read_text()
    begin = content.find(".. Generated by scripts/unit_size.py")
    end_marker = ".. End of generated tables.\n"
    end = content.find(end_marker, begin)
    if begin < 0 or end < 0:
        raise SizeError(f"{spec} has no generated block to replace")
    end += len(end_marker)
    spec.write_text(content[:begin] + text.rstrip("\n") + "\n" + content[end:])


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chan-dont-use", required=True)
    parser.add_argument("--top-dont-use", required=True)
    parser.add_argument("--work", default="build/size")
    parser.add_argument("--out", default="build/size/unit_size.rst")
    parser.add_argument("--chan-flow", default="build/flow/d2drx_chan")
    parser.add_argument("--top-flow", default="build/flow_top")
    parser.add_argument("--top-variant", default="base")
    parser.add_argument("--spec")
    arguments = parser.parse_args()

    work = ROOT / arguments.work
    flows = {
        "chan": (ROOT / arguments.chan_flow, "d2drx_chan", "base"),
        "top": (ROOT / arguments.top_flow, "d2drx", arguments.top_variant),
    }

    # Flow reports first, so that a missing one stops the run early
    flow_types = {}
    growth = {}
    for level, (flow, design, variant) in flows.items():
        types = flow_synthesis(flow / "reports/asap7" / design / "base/synth_stat.txt")
        flow_types[level] = types
        growth[level] = (synthesis_rows(types),
                         layout_rows(flow / "logs/asap7" / design / variant / "6_report.log"))

    jobs = {}
    with ThreadPoolExecutor(max_workers=len(LEVELS)) as pool:
        for level in LEVELS:
            dont_use = getattr(arguments, f"{level}_dont_use")
            settings = flow_settings(level, dont_use, str(work / level / "orfs"))
            jobs[level] = pool.submit(synthesize, level, settings, work / level)
    errors = [job.result() for job in jobs.values() if job.result()]
    if errors:
        raise SizeError("\n".join(errors))

    results = {}
    for level in LEVELS:
        modules = read_stat(work / level)
        areas = read_areas(work / level)
        rows, macros = unit_table(level, modules, areas)
        own = split_types(flow_synthesis(work / level / "stat.txt"), areas)
        cells = sum(row["cells"] for row in rows.values())
        if cells != own[0]:
            raise SizeError(f"{level}: the units add up to {cells} cells, the statistics to {own[0]}")
        flow = split_types(flow_types[level], areas)
        results[level] = (rows, macros, flow)
        print(f"unit_size: {level}: {cells:,} cells, {own[1]:,.1f} um2, "
              f"flow {flow[0]:,} cells, {flow[1]:,.1f} um2")

    text = write_tables(results, growth)
    out = ROOT / arguments.out
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(text)
    print(f"unit_size: wrote {out}")
    if arguments.spec:
        replace_block(ROOT / arguments.spec, text)
        print(f"unit_size: replaced the generated tables in {arguments.spec}")


if __name__ == "__main__":
    try:
        main()
    except SizeError as error:
        print(f"unit_size: ERROR {error}", file=sys.stderr)
        sys.exit(1)
