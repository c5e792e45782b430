#!/usr/bin/env python3
# ============================================================================
# lef_compare.py  Block abstract against the released one
# ============================================================================
#
# python3 scripts/lef_compare.py RELEASED.lef[.gz] NEW.lef[.gz]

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
    """The macro, pin or obstruction block that holds a line."""
    for line in reversed(lines[: index + 1]):
        words = line.split()
        if words and words[0] in ("PIN", "OBS", "MACRO"):
            return " ".join(words[:2])
    return "header"


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: lef_compare.py RELEASED NEW")
    released = read_lines(sys.argv[1])
    new = read_lines(sys.argv[2])
    differences = []
    for index in range(max(len(released), len(new))):
        old_line = released[index] if index < len(released) else "<end of file>"
        new_line = new[index] if index < len(new) else "<end of file>"
        if old_line != new_line:
            differences.append((index, old_line, new_line))
    if differences:
        for index, old_line, new_line in differences[:10]:
            where = context(released if index < len(released) else new, index)
            print("lef_compare: FAIL line %d in %s: '%s' became '%s'" % (index + 1, where, old_line.strip(), new_line.strip()))
        print("lef_compare: FAIL %d lines differ" % len(differences))
        return 1
    print("lef_compare: PASS %d lines identical" % len(new))
    return 0


if __name__ == "__main__":
    sys.exit(main())
