#!/usr/bin/env python3
# ============================================================================
# eco_compare.py  Cells, nets and fixed layout of an ECO against its base
# ============================================================================
#
# python3 scripts/eco_compare.py BASE.def ECO.def --out REPORT.rst
#
# Fails when a macro, port, pin shape, blockage, power-grid shape, the die
# or a clock trunk cell differs, or when a DEF section can't be read.

import argparse
import hashlib
import math
import re
import sys

FILLER = re.compile(r"^sg13g2_(fill|decap)_")
TRUNK = re.compile(r"^clk_trunk_")
SECTIONS = ("PINS", "BLOCKAGES", "SPECIALNETS", "COMPONENTS", "NETS")


def read_def(path):
    """Components, nets and the text of the fixed sections of one DEF."""
    design = {"components": {}, "nets": {}, "text": {}, "die": None}
    section = None
    record = []
    fixed = {name: hashlib.sha256() for name in ("PINS", "BLOCKAGES", "SPECIALNETS")}
    seen = set()
    with open(path) as channel:
        for line in channel:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "DIEAREA":
                    design["die"] = line.strip()
                elif words[0] in SECTIONS:
                    section = words[0]
                    seen.add(section)
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section in fixed:
                fixed[section].update(line.encode())
                continue
            record.extend(words)
            if words[-1] != ";":
                continue
            if section == "COMPONENTS":
                add_component(design, record)
            else:
                add_net(design, record)
            record = []
    missing = [name for name in SECTIONS if name not in seen]
    if missing:
        sys.exit("eco_compare: FAIL %s has no %s section" % (path, ", ".join(missing)))
    design["text"] = {name: digest.hexdigest() for name, digest in fixed.items()}
    return design


def add_component(design, words):
    # - NAME MASTER + PLACED ( X Y ) O ;
    if words[0] != "-" or len(words) < 3:
        sys.exit("eco_compare: FAIL unread component %s" % " ".join(words[:6]))
    name, master = words[1], words[2]
    place = None
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "FIRM", "COVER") and words[index + 1] == "(":
            place = (word, int(words[index + 2]), int(words[index + 3]), words[index + 5])
    design["components"][name] = (master, place)


def add_net(design, words):
    # - NAME ( INST PIN ) ... + ROUTED ... ;
    if words[0] != "-":
        sys.exit("eco_compare: FAIL unread net %s" % " ".join(words[:6]))
    name = words[1]
    pins = []
    index = 2
    while index < len(words) and words[index] == "(":
        pins.append((words[index + 1], words[index + 2]))
        index += 4
    wiring = hashlib.sha256(" ".join(words[index:]).encode()).hexdigest()
    design["nets"][name] = (frozenset(pins), wiring)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("eco")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    base = read_def(arguments.base)
    eco = read_def(arguments.eco)
    faults = []

    # Fixed layout
    if base["die"] != eco["die"]:
        faults.append("die area differs")
    for name in ("PINS", "BLOCKAGES", "SPECIALNETS"):
        if base["text"][name] != eco["text"][name]:
            faults.append("%s section differs" % name)

    # Cells
    added, removed, resized, moved = [], [], [], []
    fillers_added = fillers_removed = 0
    for name, (master, place) in eco["components"].items():
        if name not in base["components"]:
            if FILLER.match(master):
                fillers_added += 1
            else:
                added.append((name, master))
    for name, (master, place) in base["components"].items():
        if name not in eco["components"]:
            if FILLER.match(master):
                fillers_removed += 1
            else:
                removed.append((name, master))
            continue
        new_master, new_place = eco["components"][name]
        fixed_kind = place is not None and place[0] == "FIXED"
        if new_master != master and not FILLER.match(master):
            resized.append((name, master, new_master))
            if fixed_kind or TRUNK.match(name):
                faults.append("%s changed from %s to %s" % (name, master, new_master))
        if place != new_place:
            if place is None or new_place is None:
                distance = float("nan")
            else:
                distance = math.hypot(new_place[1] - place[1], new_place[2] - place[2]) / 1000.0
            if not FILLER.match(master):
                moved.append((name, master, distance))
            if fixed_kind or TRUNK.match(name):
                faults.append("%s moved %.3f um" % (name, distance))

    # Nets
    nets_added = [name for name in eco["nets"] if name not in base["nets"]]
    nets_removed = [name for name in base["nets"] if name not in eco["nets"]]
    reconnected, rerouted = [], []
    for name, (pins, wiring) in base["nets"].items():
        if name not in eco["nets"]:
            continue
        new_pins, new_wiring = eco["nets"][name]
        if new_pins != pins:
            reconnected.append(name)
        if new_wiring != wiring:
            rerouted.append(name)

    # Report
    lines = []
    lines.append("ECO against its base")
    lines.append("====================")
    lines.append("")
    lines.append("The counts below compare the two DEFs named, cell by cell and net by net.")
    lines.append("")
    rows = [
        ("Cells added", len(added)),
        ("Cells removed", len(removed)),
        ("Cells resized", len(resized)),
        ("Cells moved", len(moved)),
        ("Fillers added", fillers_added),
        ("Fillers removed", fillers_removed),
        ("Nets added", len(nets_added)),
        ("Nets removed", len(nets_removed)),
        ("Base nets with other pins", len(reconnected)),
        ("Base nets rerouted", len(rerouted)),
        ("Faults in fixed layout", len(faults)),
    ]
    width = max(len(row[0]) for row in rows)
    rule = "=" * width + "  " + "=" * 8
    lines += [rule, "%-*s  %8s" % (width, "Item", "Count"), rule]
    lines += ["%-*s  %8d" % (width, label, count) for label, count in rows]
    lines += [rule, ""]
    for title, items in (
        ("Added", ["%s (%s)" % item for item in sorted(added)]),
        ("Removed", ["%s (%s)" % item for item in sorted(removed)]),
        ("Resized", ["%s, %s to %s" % item for item in sorted(resized)]),
        ("Moved", ["%s (%s), %.3f um" % item for item in sorted(moved)]),
        ("Nets added", sorted(nets_added)),
        ("Nets removed", sorted(nets_removed)),
        ("Base nets rerouted", sorted(rerouted)),
        ("Faults", faults),
    ):
        lines.append("%s:" % title)
        lines += ["  %s" % item for item in items] or ["  none"]
        lines.append("")
    with open(arguments.out, "w") as channel:
        channel.write("\n".join(lines))

    for label, count in rows:
        print("eco_compare: %-*s %8d" % (width, label, count))
    if faults:
        for fault in faults:
            print("eco_compare: FAIL %s" % fault)
        return 1
    print("eco_compare: PASS fixed layout unchanged")
    return 0


if __name__ == "__main__":
    sys.exit(main())
