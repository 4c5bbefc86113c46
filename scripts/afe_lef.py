#!/usr/bin/env python3
# ============================================================================
# afe_lef.py : front-end abstract from the partition's west pins
# ============================================================================

# python3 scripts/afe_lef.py PARTITION.lef views/d2drx_afe.lef
#
# Each AFE signal pin takes the layer and y span of the partition pin that it
# faces, so that a front end placed beside channel N's band lines up with the
# partition's west edge pin for pin. The partition's rx_wrst_n comes from the
# chip's reset logic and has no AFE pin; its track stays free.

import argparse
import re
import sys

WIDTH_UM = 40.0
PIN_LENGTH_UM = 0.24
STRAP_WIDTH_UM = 0.504
VDD_STRAPS_UM = (4.8, 14.4, 24.0, 33.6)
VSS_STRAPS_UM = (9.6, 19.2, 28.8, 38.4)

# M4 stays open along the east edge for the pins.
OBSTRUCTIONS = (("M1", WIDTH_UM), ("M2", WIDTH_UM), ("M3", WIDTH_UM), ("M4", 39.712))

NOT_FROM_AFE = {"rx_wrst_n"}


def partition_pins(path):
    """Name, direction, layer and y span of every pin on the west edge."""
    text = open(path).read()
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text)
    if not size:
        sys.exit(f"afe_lef: no SIZE in {path}")
    pins = []
    for match in re.finditer(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", text, re.S | re.M):
        name, body = match.groups()
        direction = re.search(r"DIRECTION (\w+)", body).group(1)
        shapes = re.findall(r"LAYER (\w+) ;\s*RECT\s+([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+)", body)
        west = [shape for shape in shapes if float(shape[1]) == 0.0]
        if len(west) == 1 and name not in NOT_FROM_AFE:
            layer, x_low, y_low, x_high, y_high = west[0]
            pins.append((float(y_low), float(y_high), layer, name, direction))
    return float(size.group(2)), sorted(pins)


def lef(height, pins):
    lines = [
        "# " + "=" * 76,
        "# d2drx_afe.lef : abstract of one channel's analog front end",
        "# " + "=" * 76,
        "",
        "# Written by scripts/afe_lef.py from the d2drx_chan abstract.",
        "",
        "VERSION 5.7 ;",
        'BUSBITCHARS "[]" ;',
        'DIVIDERCHAR "/" ;',
        "",
        "MACRO d2drx_afe",
        "  CLASS BLOCK ;",
        "  FOREIGN d2drx_afe 0 0 ;",
        "  ORIGIN 0 0 ;",
        f"  SIZE {WIDTH_UM:.3f} BY {height:.3f} ;",
        "  SYMMETRY X Y ;",
    ]
    for y_low, y_high, layer, name, direction in pins:
        # The partition's inputs are the front end's outputs.
        flipped = {"INPUT": "OUTPUT", "OUTPUT": "INPUT"}.get(direction, direction)
        lines += [
            f"  PIN {name}",
            f"    DIRECTION {flipped} ;",
            f"    USE {'CLOCK' if name == 'rx_wclk' else 'SIGNAL'} ;",
            "    PORT",
            f"      LAYER {layer} ;",
            f"        RECT {WIDTH_UM - PIN_LENGTH_UM:.3f} {y_low:.3f} {WIDTH_UM:.3f} {y_high:.3f} ;",
            "    END",
            f"  END {name}",
        ]
    for net, use, straps in (("VDD", "POWER", VDD_STRAPS_UM), ("VSS", "GROUND", VSS_STRAPS_UM)):
        lines += [f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT", "      LAYER M5 ;"]
        lines += [f"        RECT {x:.3f} 0.000 {x + STRAP_WIDTH_UM:.3f} {height:.3f} ;" for x in straps]
        lines += ["    END", f"  END {net}"]
    lines += ["  OBS"]
    for layer, right in OBSTRUCTIONS:
        lines += [f"    LAYER {layer} ;", f"      RECT 0.000 0.000 {right:.3f} {height:.3f} ;"]
    lines += ["  END", "END d2drx_afe", "", "END LIBRARY", ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("partition_lef")
    parser.add_argument("out")
    args = parser.parse_args()

    height, pins = partition_pins(args.partition_lef)
    if len(pins) != 1000:
        sys.exit(f"afe_lef: {len(pins)} front-end pins on the partition's west edge, 1000 expected")
    with open(args.out, "w") as stream:
        stream.write(lef(height, pins))
    print(f"afe_lef: {len(pins)} pins, {WIDTH_UM:.3f} x {height:.3f} um, {args.out}")


if __name__ == "__main__":
    main()
