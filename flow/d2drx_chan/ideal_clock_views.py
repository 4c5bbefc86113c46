#!/usr/bin/env python3
# ============================================================================
# ideal_clock_views.py : drops clock tree arcs from pre-tree views
# ============================================================================

import re
import sys

TREE_ARC = re.compile(r"timing_type\s*:\s*(min|max)_clock_tree_path\s*;")


def timing_groups(text):
    """Start and end offsets of every timing () { ... } group."""
    for match in re.finditer(r"\btiming\s*\(\s*\)\s*\{", text):
        depth = 1
        index = match.end()
        while depth:
            depth += {"{": 1, "}": -1}.get(text[index], 0)
            index += 1
        yield match.start(), index


def main():
    for path in sys.argv[1:]:
        with open(path) as lib_file:
            text = lib_file.read()

        kept = []
        last = 0
        dropped = 0
        for start, end in timing_groups(text):
            if TREE_ARC.search(text, start, end):
                line_start = text.rfind("\n", 0, start) + 1
                kept.append(text[last:line_start])
                last = end + 1 if text[end:end + 1] == "\n" else end
                dropped += 1
        kept.append(text[last:])

        with open(path, "w") as lib_file:
            lib_file.write("".join(kept))
        print(f"ideal_clock_views.py: {path}: {dropped} clock tree arcs dropped")


if __name__ == "__main__":
    main()
