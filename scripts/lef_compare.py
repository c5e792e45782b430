#!/usr/bin/env python3
# ============================================================================
# lef_compare.py  Block abstract against the released one
# ============================================================================
#
# python3 scripts/lef_compare.py RELEASED.lef[.gz] NEW.lef[.gz] [--within]
#
# Without --within the two must be identical line by line. With it, NEW is
# the abstract of a changed layout: its header, size and pins must equal
# the released ones, and its obstructions must lie inside the released
# obstructions on every layer, so that the released abstract still holds.

import argparse
import gzip
import sys


def read_lines(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as channel:
        lines = [line.rstrip("\n") for line in channel]
    if not any(line.startswith("MACRO ") for line in lines):
        sys.exit("lef_compare: FAIL %s holds no MACRO" % path)
    return lines


def context(lines, index):
    for line in reversed(lines[: index + 1]):
        words = line.split()
        if words and words[0] in ("PIN", "OBS", "MACRO"):
            return " ".join(words[:2])
    return "header"


def identical(released, new):
    differences = []
    for index in range(max(len(released), len(new))):
        old_line = released[index] if index < len(released) else "<end of file>"
        new_line = new[index] if index < len(new) else "<end of file>"
        if old_line != new_line:
            differences.append((index, old_line, new_line))
    for index, old_line, new_line in differences[:10]:
        where = context(released if index < len(released) else new, index)
        print("lef_compare: FAIL line %d in %s: '%s' became '%s'" % (index + 1, where, old_line.strip(), new_line.strip()))
    return len(differences)


def split(lines):
    """Everything before OBS, and the obstruction rectangles by layer."""
    start = next((index for index, line in enumerate(lines) if line.split() == ["OBS"]), None)
    if start is None:
        sys.exit("lef_compare: FAIL no OBS section")
    layers = {}
    layer = None
    for line in lines[start + 1:]:
        words = line.split()
        if words == ["END"]:
            break
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            layers.setdefault(layer, []).append(tuple(int(round(float(value) * 1000)) for value in words[1:5]))
    return lines[:start], layers


def within(released, new):
    import klayout.db as db

    faults = 0
    head_old, obstructions_old = split(released)
    head_new, obstructions_new = split(new)
    faults += identical(head_old, head_new)
    for layer in sorted(set(obstructions_old) | set(obstructions_new)):
        old = db.Region()
        for box in obstructions_old.get(layer, []):
            old.insert(db.Box(*box))
        fresh = db.Region()
        for box in obstructions_new.get(layer, []):
            fresh.insert(db.Box(*box))
        outside = fresh.merged() - old.merged()
        area = outside.area() / 1e6
        print("lef_compare: %-10s %10.3f um2 of new obstruction outside the released one" % (layer, area))
        if not outside.is_empty():
            box = outside.bbox()
            print("lef_compare: FAIL %s has %d shapes outside, within (%.3f %.3f) (%.3f %.3f)" % (
                layer, outside.count(), box.left / 1000, box.bottom / 1000, box.right / 1000, box.top / 1000))
            faults += 1
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("released")
    parser.add_argument("new")
    parser.add_argument("--within", action="store_true")
    arguments = parser.parse_args()
    released = read_lines(arguments.released)
    new = read_lines(arguments.new)
    if arguments.within:
        faults = within(released, new)
        verdict = "pins identical and obstructions inside the released ones"
    else:
        faults = identical(released, new)
        verdict = "%d lines identical" % len(new)
    if faults:
        print("lef_compare: FAIL %d differences" % faults)
        return 1
    print("lef_compare: PASS %s" % verdict)
    return 0


if __name__ == "__main__":
    sys.exit(main())
