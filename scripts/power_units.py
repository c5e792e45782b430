#!/usr/bin/env python3
# ============================================================================
# power_units.py  Cell power of two power runs by unit and group
# ============================================================================
#
# python3 scripts/power_units.py VIRUS_RUN SUSTAINED_RUN [--rst FILE]
#                                [--part NAME=REGEX ...]
#
# Each run is the folder of a power run of the sign-off command. Clock
# buffers of the tree carry no unit name and are listed as the clock tree.
# A part is a set of instances, by name, listed apart from its unit.

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import power_groups  # noqa: E402

GROUPS = power_groups.GROUPS


def unit_of(instance):
    parts = instance.lstrip("\\").split(".")
    if len(parts) < 2:
        return "clock tree" if power_groups.CLOCK_NAMES.search(instance) else "top"
    if parts[0] in ("u_filter", "u_detection", "u_link") and len(parts) > 2:
        name = re.sub(r"\[\d+\]", "[*]", parts[1]) if parts[0] == "u_config" else parts[1]
        return f"{parts[0]}.{name}"
    return parts[0]


def run_power(run):
    rows = power_groups.read_instances(run)
    cells = power_groups.read_liberty(power_groups.liberty_paths(run))
    netlist = os.path.join(run, "layout", "final.v")
    ports = power_groups.clock_ports(run)
    if not (os.path.exists(netlist) and ports):
        power_groups.fail(f"{run} has no final netlist or clock ports to trace the clock network")
    clocked = power_groups.clock_instances(netlist, ports, cells)
    table = {}
    for instance, cell, _internal, _switching, _leakage, total in rows:
        kind = power_groups.cell_kind(cell, cells)
        if kind == "macro":
            group = "macro"
        elif kind == "clock_gate" or instance in clocked:
            group = "clock"
        elif kind == "register":
            group = "register"
        else:
            group = "combinational"
        table[instance] = (group, total * 1e3)
    return table


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("virus")
    parser.add_argument("sustained")
    parser.add_argument("--rst")
    parser.add_argument("--part", action="append", default=[])
    parser.add_argument("--top", type=int, default=24)
    options = parser.parse_args()

    parts = []
    for text in options.part:
        name, _, pattern = text.partition("=")
        if not pattern:
            power_groups.fail(f"part {text} is not NAME=REGEX")
        parts.append((name, re.compile(pattern)))

    runs = [run_power(options.virus), run_power(options.sustained)]

    # Unit and group sums
    sums = {}
    part_sums = {name: [[0.0] * 4, [0.0] * 4, 0] for name, _ in parts}
    for index, table in enumerate(runs):
        for instance, (group, power) in table.items():
            key = unit_of(instance)
            entry = sums.setdefault(key, [[0.0] * 4, [0.0] * 4, 0])
            entry[index][GROUPS.index(group)] += power
            if index == 1:
                entry[2] += 1
            for name, pattern in parts:
                if pattern.search(instance):
                    part_sums[name][index][GROUPS.index(group)] += power
                    if index == 1:
                        part_sums[name][2] += 1

    header = ("Unit", "Cells", "Virus", "Sustained", "Common", "Clock", "Register", "Comb.", "Macro")
    rule = "  ".join("=" * width for width in (28, 7, 8, 9, 8, 8, 8, 8, 8))
    lines = [rule, "  ".join(f"{text:<{width}}" for text, width in zip(header, (28, 7, 8, 9, 8, 8, 8, 8, 8))),
             rule]

    def row(name, entry):
        virus, sustained, count = entry
        common = sum(min(a, b) for a, b in zip(virus, sustained))
        cells = [name, str(count), f"{sum(virus):.2f}", f"{sum(sustained):.2f}", f"{common:.2f}"]
        cells += [f"{value:.2f}" for value in sustained]
        return "  ".join(f"{text:<{width}}" for text, width in zip(cells, (28, 7, 8, 9, 8, 8, 8, 8, 8)))

    ranked = sorted(sums.items(), key=lambda item: -sum(item[1][1]))
    for name, entry in ranked[:options.top]:
        lines.append(row(name, entry))
    rest = [[0.0] * 4, [0.0] * 4, 0]
    for _, entry in ranked[options.top:]:
        for index in (0, 1):
            rest[index] = [a + b for a, b in zip(rest[index], entry[index])]
        rest[2] += entry[2]
    lines.append(row(f"other ({len(ranked) - options.top} units)", rest))
    total = [[sum(entry[index][group] for entry in sums.values()) for group in range(4)] for index in (0, 1)]
    total.append(sum(entry[2] for entry in sums.values()))
    lines.append(row("total", total))
    lines.append(rule)
    if parts:
        lines.append("")
        lines.append(rule)
        lines.append("  ".join(f"{text:<{width}}" for text, width in
                               zip(("Part",) + header[1:], (28, 7, 8, 9, 8, 8, 8, 8, 8))))
        lines.append(rule)
        for name, _ in parts:
            lines.append(row(name, part_sums[name]))
        lines.append(rule)
    lines.append("")
    lines.append("Power in mW. The group columns hold the sustained run; common is the sum over the"
                 " groups of the smaller of the two runs.")

    text = "\n".join(lines)
    print(text)
    if options.rst:
        with open(options.rst, "w") as file:
            file.write(text + "\n")


if __name__ == "__main__":
    main()
