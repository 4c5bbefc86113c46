#!/usr/bin/env python3
# ============================================================================
# break_views.py : broken netlist and SPEF copies for the case
# ============================================================================

import argparse
import re
import sys

STATEMENT = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")


def instances(text):
    """Offsets, cell, name and connections of each instance statement."""
    start = 0
    for match in re.finditer(r";", text):
        statement = text[start:match.start()]
        found = STATEMENT.match(statement)
        if found and found.group(1) not in ("input", "output", "wire", "inout", "module"):
            connections = {pin: net.strip() for pin, net in CONNECTION.findall(found.group(3))}
            yield start, match.start(), found.group(1), found.group(2), connections
        start = match.end()


def replace_cell(text, begin, old, new):
    at = text.index(old, begin)
    return text[:at] + new + text[at + len(old):]


def weak_buffer(args):
    """The busiest leaf clock buffer and the buffer before it become delay cells."""
    text = open(args.netlist).read()
    loads = {}
    buffers = {}
    for begin, end, cell, name, connections in instances(text):
        for pin, net in connections.items():
            if pin != "Y":
                loads.setdefault(net, []).append((name, pin))
        if name.startswith("clkbuf_") and "A" in connections and "Y" in connections:
            buffers[connections["Y"]] = (begin, cell, name, connections["A"])
    leaves = [net for net, buffer in buffers.items() if buffer[2].startswith("clkbuf_leaf_")]
    if not leaves:
        sys.exit("break_views: no clkbuf_leaf_ instance, the netlist has no clock tree")

    leaf = max(leaves, key=lambda net: len(loads.get(net, [])))
    changed = [buffers[leaf]]
    if buffers[leaf][3] in buffers:
        changed.append(buffers[buffers[leaf][3]])

    # Later statements first, so that earlier offsets stay valid
    for begin, cell, name, input_net in sorted(changed, reverse=True):
        text = replace_cell(text, begin, cell, "HB4xp67_ASAP7_75t_L")
        print(f"{name} ({cell}) is HB4xp67_ASAP7_75t_L")
    with open(args.out, "w") as stream:
        stream.write(text)

    sinks = loads.get(leaf, [])
    print(f"{len(sinks)} pins on {leaf} are late")
    if args.patterns:
        with open(args.patterns, "w") as stream:
            for sink, pin in sinks:
                plain = sink.lstrip("\\")
                escaped = re.sub(r"([\[\]*?\\])", r"\\\1", plain)
                stream.write(f"u_chan*/{escaped}/{pin}\n")
            stream.write("u_chan*/no_such_register/CLK\n")


def unknown_cell(args):
    """The first two-input AND gate gets a cell name that no library has."""
    text = open(args.netlist).read()
    for begin, end, cell, name, connections in instances(text):
        if cell.startswith("AND2x2_ASAP7_75t_"):
            with open(args.out, "w") as stream:
                stream.write(replace_cell(text, begin, cell, "AND2x2_NO_VIEW"))
            print(f"{name} is AND2x2_NO_VIEW instead of {cell}")
            return
    sys.exit("break_views: no AND2x2 instance")


def drop_net(args):
    """The first net that an inverter drives loses its parasitics."""
    lines = open(args.spef).read().split("\n")
    kept = []
    index = 0
    dropped = None
    while index < len(lines):
        line = lines[index]
        if dropped is None and line.startswith("*D_NET"):
            end = lines.index("*END", index)
            block = lines[index:end + 1]
            driven = any(re.match(r"^\*I \S+ O \*D INVx", entry) for entry in block)
            loaded = any(re.match(r"^\*I \S+ I\b", entry) for entry in block)
            if driven and loaded:
                dropped = line.split()[1]
                index = end + 1
                continue
        kept.append(line)
        index += 1
    if dropped is None:
        sys.exit("break_views: no net driven by an inverter")
    with open(args.out, "w") as stream:
        stream.write("\n".join(kept))

    # An extracted SPEF names its nets through its name map
    names = dict(re.findall(r"^(\*\d+) (\S+)$", "\n".join(lines[:lines.index("*PORTS")]), re.M)) \
        if "*PORTS" in lines else {}
    print(f"net {names.get(dropped, dropped)} has no parasitics")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("weak-buffer")
    command.add_argument("netlist")
    command.add_argument("out")
    command.add_argument("--patterns")
    command.set_defaults(action=weak_buffer)

    command = commands.add_parser("unknown-cell")
    command.add_argument("netlist")
    command.add_argument("out")
    command.set_defaults(action=unknown_cell)

    command = commands.add_parser("drop-net")
    command.add_argument("spef")
    command.add_argument("out")
    command.set_defaults(action=drop_net)

    args = parser.parse_args()
    args.action(args)


if __name__ == "__main__":
    main()
