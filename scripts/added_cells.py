#!/usr/bin/env python3
# ============================================================================
# added_cells.py  Cells added by layout steps, counted by purpose
# ============================================================================
"""Usage: added_cells.py [--lef LEF] [--power VIRUS SUSTAINED] STAGE.def ...

Counts the COMPONENTS of each DEF by the names that the layout tools and
the flow give to cells that they add, grouped by purpose. Synthesized
cells keep their netlist names and are counted as 'netlist'.
"""

import argparse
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


def read_areas(lef_paths):
    """Cell area in um2 from the SIZE statements of LEF macros."""
    areas = {}
    for path in lef_paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    areas[macro] = float(words[1]) * float(words[3].rstrip(";"))
    if not areas:
        sys.exit("added_cells: no cell sizes in %s" % " ".join(lef_paths))
    return areas


def read_power(path):
    """Total power in watts by instance name, from a power run's table."""
    power = {}
    with open(path) as handle:
        header = handle.readline().split("\t")
        if header[:2] != ["instance", "cell"] or "total_w" not in header[-1]:
            sys.exit("added_cells: %s is not an instance power table" % path)
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 6:
                sys.exit("added_cells: short line in %s: %s" % (path, line.strip()))
            power[fields[0].replace("\\", "")] = float(fields[5])
    if not power:
        sys.exit("added_cells: %s lists no instance" % path)
    return power


def main():
    parser = argparse.ArgumentParser(description="Cells of each DEF by purpose")
    parser.add_argument("defs", nargs="+", help="stage DEF files, earliest first")
    parser.add_argument("--lef", action="append", default=[], help="cell LEF, for areas")
    parser.add_argument("--power", nargs=2, metavar=("VIRUS", "SUSTAINED"),
                        help="instances.tsv of the two power runs on the last DEF")
    options = parser.parse_args()
    areas = read_areas(options.lef) if options.lef else None
    workloads = [read_power(path) for path in options.power] if options.power else None

    order = ["netlist"] + [p for p, _ in PURPOSES] + ["macros"]
    for index, path in enumerate(options.defs):
        counts = {}
        area = {}
        power = [{}, {}]
        missing = 0
        last = index == len(options.defs) - 1
        for name, master in read_components(path):
            purpose = purpose_of(name, master)
            counts[purpose] = counts.get(purpose, 0) + 1
            if areas is not None:
                if master not in areas:
                    sys.exit("added_cells: no size for %s" % master)
                area[purpose] = area.get(purpose, 0.0) + areas[master]
            if workloads and last:
                key = name.replace("\\", "")
                for run, table in enumerate(workloads):
                    if key in table:
                        power[run][purpose] = power[run].get(purpose, 0.0) + table[key]
                    elif not master.startswith(("sg13g2_fill", "sg13g2_decap", "sg13g2_tap")):
                        missing += 1
        if missing:
            sys.exit("added_cells: %d instances of %s have no power figure" % (missing, path))
        print("%s" % path)
        heading = "  %-26s %8s" % ("purpose", "cells")
        if areas is not None:
            heading += " %12s" % "area_um2"
        if workloads and last:
            heading += " %12s %12s" % ("virus_mw", "sustained_mw")
        print(heading)
        rows = order + ["total"]
        for purpose in rows:
            if purpose == "total":
                values = (sum(counts.values()), sum(area.values()),
                          sum(power[0].values()), sum(power[1].values()))
            else:
                values = (counts.get(purpose, 0), area.get(purpose, 0.0),
                          power[0].get(purpose, 0.0), power[1].get(purpose, 0.0))
            line = "  %-26s %8d" % (purpose, values[0])
            if areas is not None:
                line += " %12.0f" % values[1]
            if workloads and last:
                line += " %12.2f %12.2f" % (1e3 * values[2], 1e3 * values[3])
            print(line)


if __name__ == "__main__":
    main()
