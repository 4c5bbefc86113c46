#!/usr/bin/env python3
# ============================================================================
# break_views.py : broken copies of the hand-off views
# ============================================================================

# break_views.py GOOD BROKEN: BROKEN holds links to GOOD's files, and the
# files below are replaced by copies with one fault each.

import os
import re
import sys


def replace(broken, name, text):
    path = os.path.join(broken, name)
    os.remove(path)
    with open(path, "w") as stream:
        stream.write(text)


def once(pattern, replacement, text, name):
    changed, count = re.subn(pattern, replacement, text, count=1, flags=re.M)
    if not count:
        sys.exit(f"break_views: {pattern} not found in {name}")
    return changed


def main():
    good, broken = sys.argv[1:3]

    # Partition LEF: afe_data[0] moved up by one M4 track, ch_error removed
    name = "d2drx_chan/d2drx_chan.lef"
    text = open(os.path.join(good, name)).read()
    text = once(r"(PIN afe_data\[0\]\n(?:.*\n)*?\s*RECT\s+\S+ )(\S+)( \S+ )(\S+)",
                lambda match: f"{match.group(1)}{float(match.group(2)) + 0.048:.3f}{match.group(3)}"
                              f"{float(match.group(4)) + 0.048:.3f}", text, name)
    text = once(r"^\s*PIN ch_error\n(?:.*\n)*?\s*END ch_error\n", "", text, name)
    replace(broken, name, text)

    # Partition Liberty at SS: ch_ready declared an input
    name = "d2drx_chan/d2drx_chan_ss.lib"
    text = open(os.path.join(good, name)).read()
    text = once(r'(pin\("ch_ready"\) \{\n\s*direction : )output', r"\1input", text, name)
    replace(broken, name, text)

    # Partition netlist: the last instance left out
    name = "d2drx_chan/d2drx_chan.v"
    text = open(os.path.join(good, name)).read()
    instances = list(re.finditer(r"^ [A-Za-z_][\w$]* (?:\\\S+ |\S+)\s*\((?:.|\n)*?\);\n", text[-200000:], re.M))
    if not instances:
        sys.exit("break_views: no instance found in the partition netlist")
    last = instances[-1]
    start = len(text) - 200000 + last.start()
    text = text[:start] + text[start + len(last.group(0)):]
    replace(broken, name, text)

    # Top SPEF at FF: the first net without its parasitics
    name = "d2drx/d2drx_ff.spef"
    text = open(os.path.join(good, name)).read()
    text = once(r"^\*D_NET (?:.|\n)*?^\*END\n\n?", "", text, name)
    replace(broken, name, text)

    # Top SDC in functional mode: scan enabled
    name = "d2drx/d2drx.func.sdc"
    text = open(os.path.join(good, name)).read()
    text = once(r"^set_case_analysis 0 \[get_ports \{scan_en\}\]", "set_case_analysis 1 [get_ports {scan_en}]", text, name)
    replace(broken, name, text)

    # Top GDS: a small layout with another top cell and outline
    import klayout.db as kdb
    layout = kdb.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("d2drx_old")
    cell.shapes(layout.layer(235, 0)).insert(kdb.Box(0, 0, 144000, 288000))
    os.remove(os.path.join(broken, "d2drx/d2drx.gds"))
    layout.write(os.path.join(broken, "d2drx/d2drx.gds"))

    # Front-end LEF: the first-cut height, and two pins swapped
    name = "d2drx_afe/d2drx_afe.lef"
    text = open(os.path.join(good, name)).read()
    text = once(r"SIZE 40\.000 BY \S+ ;", "SIZE 40.000 BY 62.000 ;", text, name)
    first = re.search(r"PIN afe_edge\[0\]\n(?:.*\n)*?\s*RECT (.*) ;", text)
    second = re.search(r"PIN afe_edge\[1\]\n(?:.*\n)*?\s*RECT (.*) ;", text)
    if not first or not second:
        sys.exit(f"break_views: afe_edge[0] or afe_edge[1] not found in {name}")
    text = text[:first.start(1)] + second.group(1) + text[first.end(1):second.start(1)] + first.group(1) \
        + text[second.end(1):]
    replace(broken, name, text)

    # Front-end Liberty at FF: the area of the first cut
    name = "d2drx_afe/d2drx_afe_ff.lib"
    text = open(os.path.join(good, name)).read()
    text = once(r"area : \S+ ;", "area : 2480 ;", text, name)
    replace(broken, name, text)


if __name__ == "__main__":
    main()
