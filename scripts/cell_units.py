#!/usr/bin/env python3
# ============================================================================
# cell_units.py  Cell count and area by unit of a flat netlist
# ============================================================================

import collections
import re
import sys

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "A_DOUT"}
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\($")
PIN = re.compile(r"^\s*\.(\w+)\((.*?)\)\s*,?\s*$")


def unit_of(name):
    parts = name.lstrip("\\").split(".")
    if len(parts) < 2:
        return None
    if parts[0] == "u_filter" and parts[1].startswith("g_level"):
        return ".".join(parts[:2])
    return parts[0]


def read_areas(liberty_files):
    areas = {}
    for path in liberty_files:
        cell = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*area\s*:\s*([\d.]+)", line)
                if match and cell and cell not in areas:
                    areas[cell] = float(match.group(1))
    return areas


def main():
    netlist, report, *liberty_files = sys.argv[1:]
    areas = read_areas(liberty_files)

    cells = {}
    driver = {}
    current = None
    with open(netlist) as handle:
        for line in handle:
            match = INSTANCE.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire"):
                current = match.group(2)
                cells[current] = {"master": match.group(1), "inputs": []}
                continue
            if current is None:
                continue
            match = PIN.match(line)
            if match:
                pin, net = match.group(1), match.group(2).strip()
                if pin in OUTPUT_PINS:
                    driver[net] = current
                else:
                    cells[current]["inputs"].append(net)
            elif line.strip().startswith(");"):
                current = None

    # Each unnamed cell joins the unit of the nearest named cell it feeds.
    label = {}
    queue = collections.deque()
    for name in cells:
        unit = unit_of(name)
        if unit:
            label[name] = unit
            queue.append(name)
    while queue:
        name = queue.popleft()
        for net in cells[name]["inputs"]:
            source = driver.get(net)
            if source and source not in label:
                label[source] = label[name]
                queue.append(source)

    counts = collections.Counter()
    area = collections.Counter()
    for name, cell in cells.items():
        unit = label.get(name, "(ports)")
        counts[unit] += 1
        area[unit] += areas.get(cell["master"], 0.0)

    with open(report, "w") as handle:
        handle.write(f"{'unit':<28} {'cells':>8} {'area_um2':>12}\n")
        for unit in sorted(counts):
            handle.write(f"{unit:<28} {counts[unit]:>8} {area[unit]:>12.0f}\n")
        handle.write(f"{'total':<28} {sum(counts.values()):>8} {sum(area.values()):>12.0f}\n")


if __name__ == "__main__":
    main()
