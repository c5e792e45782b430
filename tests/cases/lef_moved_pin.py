#!/usr/bin/env python3
# ============================================================================
# lef_moved_pin.py  Abstract with one pin shape moved by a track
# ============================================================================
#
# python3 tests/cases/lef_moved_pin.py IN.lef OUT.lef

import sys

source, target = sys.argv[1:3]
moved = False
with open(source) as channel:
    lines = channel.readlines()
for index, line in enumerate(lines):
    words = line.split()
    if not moved and words[:1] == ["RECT"] and any("PIN" in earlier for earlier in lines[max(0, index - 12):index]):
        x0, y0, x1, y1 = (float(word) for word in words[1:5])
        lines[index] = line.replace(" ".join(words[1:5]), "%.3f %.3f %.3f %.3f" % (x0 + 0.48, y0, x1 + 0.48, y1))
        moved = lines[index] != line
if not moved:
    sys.exit("lef_moved_pin: no pin shape found")
with open(target, "w") as channel:
    channel.writelines(lines)
