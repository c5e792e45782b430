#!/usr/bin/env python3
# ============================================================================
# views_release_compare.py  Hand-off views against an earlier release's
# ============================================================================
#
# python3 scripts/views_release_compare.py OLD_VIEWS NEW_VIEWS --out REPORT.rst
#
# Compares the abstract line by line, each Liberty model arc by arc (the
# largest change of any table value), each SDC line by line (the largest
# change of a number on lines that differ only in numbers) and the netlists
# by instance and net names, fill left out.

import argparse
import gzip
import pathlib
import re
import sys

NUMBER = re.compile(r"-?\d+\.?\d*(?:[eE][-+]?\d+)?")


def read_text(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as channel:
        return channel.read()


def liberty_arcs(path):
    """Table values of each arc: (pin, related pin, timing type, table) -> list."""
    arcs = {}
    pin = related = kind = None
    table = None
    values = []
    for line in read_text(path).splitlines():
        stripped = line.strip()
        match = re.match(r'pin\("?([^")]+)"?\)', stripped)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r'related_pin\s*:\s*"([^"]+)"', stripped)
        if match:
            related = match.group(1)
            continue
        match = re.match(r"timing_type\s*:\s*(\w+)", stripped)
        if match:
            kind = match.group(1)
            continue
        match = re.match(r"(cell_rise|cell_fall|rise_transition|fall_transition|rise_constraint|fall_constraint)\b", stripped)
        if match:
            table = match.group(1)
            values = []
            continue
        if table and stripped.startswith(("values", '"')):
            values += [float(value) for value in NUMBER.findall(stripped.split("(", 1)[-1] if stripped.startswith("values") else stripped)]
            if stripped.endswith(");"):
                key = (pin, related, kind, table)
                suffix = 1
                while key in arcs:
                    suffix += 1
                    key = (pin, related, "%s#%d" % (kind, suffix), table)
                arcs[key] = values
                table = None
    return arcs


def compare_liberty(old_path, new_path):
    old, new = liberty_arcs(old_path), liberty_arcs(new_path)
    worst = (0.0, None)
    changed = 0
    missing = sorted(set(old) ^ set(new))
    for key in set(old) & set(new):
        if len(old[key]) != len(new[key]):
            missing.append(key)
            continue
        change = max((abs(a - b) for a, b in zip(old[key], new[key])), default=0.0)
        if change > 0:
            changed += 1
        if change > worst[0]:
            worst = (change, key)
    return len(old), changed, worst, missing


def compare_sdc(old_path, new_path):
    old, new = read_text(old_path).splitlines(), read_text(new_path).splitlines()
    differing = 0
    worst = (0.0, "")
    structural = 0
    for old_line, new_line in zip(old, new):
        if old_line == new_line:
            continue
        differing += 1
        if NUMBER.sub("#", old_line) != NUMBER.sub("#", new_line):
            structural += 1
            continue
        for a, b in zip(NUMBER.findall(old_line), NUMBER.findall(new_line)):
            if abs(float(a) - float(b)) > worst[0]:
                worst = (abs(float(a) - float(b)), new_line.strip()[:90])
    structural += abs(len(old) - len(new))
    return len(new), differing, structural, worst


def netlist_names(path):
    instances, nets = set(), set()
    for line in read_text(path).splitlines():
        match = re.match(r"\s*(sg13g2_\w+|RM_\w+)\s+(\S+)\s*\(", line)
        if match:
            if not match.group(2).startswith("FILLER_"):
                instances.add(match.group(2))
            continue
        match = re.match(r"\s*wire\s+(?:\[[^\]]+\]\s*)?(\S+)\s*;", line)
        if match:
            nets.add(match.group(1))
    return instances, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    old, new = pathlib.Path(arguments.old), pathlib.Path(arguments.new)
    lines = ["Views against the earlier release", "=================================", ""]

    # Abstract
    same = read_text(old / "twfd.lef") == read_text(new / "twfd.lef")
    lines += ["Abstract: %s." % ("identical" if same else "DIFFERENT"), ""]

    # Liberty
    lines += ["=========  ======  =======  ===========  ==========================================",
              "Model      Arcs    Changed  Largest      Arc",
              "=========  ======  =======  ===========  =========================================="]
    faults = 0
    for corner in ("slow", "fast"):
        count, changed, (change, key), missing = compare_liberty(old / ("twfd_%s.lib" % corner), new / ("twfd_%s.lib" % corner))
        arc = "%s from %s, %s %s" % key if key else "none"
        lines.append("%-9s  %6d  %7d  %8.4f ns  %s" % (corner, count, changed, change, arc))
        if not count:
            faults += 1
        for item in missing:
            lines.append("%-9s  arc new, gone or with a table of another size: %s" % ("", "%s from %s, %s %s" % item))
    lines += ["=========  ======  =======  ===========  ==========================================", ""]

    # Constraints
    for sdc in sorted(new.glob("twfd_*_*.sdc")):
        total, differing, structural, (change, example) = compare_sdc(old / sdc.name, sdc)
        lines.append("%s: %d of %d lines differ, %d beyond numbers; largest change %.4f (%s)" % (
            sdc.name, differing, total, structural, change, example))
    lines.append("")

    # Netlist
    old_instances, old_nets = netlist_names(old / "twfd.v")
    new_instances, new_nets = netlist_names(new / "twfd.v")
    added, removed = sorted(new_instances - old_instances), sorted(old_instances - new_instances)
    lines.append("Netlist: %d instances added, %d removed; %d nets added, %d removed." % (
        len(added), len(removed), len(new_nets - old_nets), len(old_nets - new_nets)))
    lines += ["", "Instances added: " + ", ".join(added), "", "Instances removed: " + ", ".join(removed), ""]

    pathlib.Path(arguments.out).write_text("\n".join(lines))
    print("\n".join(lines[:30]))
    return 1 if faults or not same else 0


if __name__ == "__main__":
    sys.exit(main())
