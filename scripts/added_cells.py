#!/usr/bin/env python3
# ============================================================================
# added_cells.py  Cells added by layout steps, counted by purpose
# ============================================================================
"""Usage: added_cells.py STAGE.def [STAGE.def ...]

Counts the COMPONENTS of each DEF by the names that the layout tools and
the flow give to cells that they add, grouped by purpose. Synthesized
cells keep their netlist names and are counted as 'netlist'.
"""

import re
import sys

PURPOSES = [
    ("setup", r"^(rebuffer|split|clone|gate_clone|remap|sizeup|buffer\d)"),
    ("hold", r"^hold"),
    ("slew and capacitance", r"^(load_slew|wire|max_cap|max_length|fanout|slew)"),
    ("ports and memory enables", r"^(port_buffer_|bist_enable_buffer_|input\d|output\d)"),
    ("clock tree", r"^(clkbuf|clkload|clk_|cts_|delaybuf|trunk)|\.u_gate\.u_cell_\d+$|_gate\.u_cell_\d+$"),
    ("ties split for their loads", r".*\.u_macro_\d+$|.*_tie\w*_\d+$"),
    ("antenna", r"^ANTENNA"),
    ("fill and taps", r"^(FILLER|TAP|fill|tap|PHY_)"),
]


def read_components(path):
    components = []
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
                if match:
                    components.append((match.group(1), match.group(2)))
    if not components:
        sys.exit("added_cells: no COMPONENTS in %s" % path)
    return components


def purpose_of(name, master):
    if master.startswith("RM_IHPSG13"):
        return "macros"
    for purpose, pattern in PURPOSES:
        if re.match(pattern, name) or (purpose.startswith("clock") and re.search(pattern, name)):
            return purpose
    if master.startswith("sg13g2_tie") and re.search(r"_\d+$", name):
        return "ties split for their loads"
    return "netlist"


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    for path in sys.argv[1:]:
        counts = {}
        for name, master in read_components(path):
            purpose = purpose_of(name, master)
            counts[purpose] = counts.get(purpose, 0) + 1
        total = sum(counts.values())
        print("%s" % path)
        for purpose in ["netlist"] + [p for p, _ in PURPOSES] + ["macros"]:
            print("  %-26s %8d" % (purpose, counts.get(purpose, 0)))
        print("  %-26s %8d" % ("total", total))


if __name__ == "__main__":
    main()
