#!/usr/bin/env python3
# ============================================================================
# views_abstract.py  Keep-out obstructions of the abstract
# ============================================================================
#
# python3 scripts/views_abstract.py MERGED.lef EXACT.lef X0 Y0 X1 Y1 OUT.lef
#
# MERGED is the abstract with the block's shapes merged, EXACT the same with
# the shapes as drawn, and X0 to Y1 the keep-out in um.

import re
import sys

LOW_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4"]
HIGH_LAYERS = ["Metal5", "TopMetal1", "TopMetal2"]
RECT = re.compile(r"^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;")
LAYER = re.compile(r"^\s*LAYER\s+(\S+)\s*;")


# Obstruction rectangles by layer, in the order of the file
def read_obstructions(path):
    with open(path) as channel:
        lines = channel.read().split("\n")
    start = lines.index("  OBS")
    end = start + lines[start:].index("  END")
    layers = {}
    layer = None
    for line in lines[start + 1:end]:
        match = LAYER.match(line)
        if match:
            layer = match.group(1)
            layers.setdefault(layer, [])
            continue
        match = RECT.match(line)
        if match:
            layers[layer].append(tuple(float(value) for value in match.groups()))
    return lines, start, end, layers


def overlaps(box, keepout):
    return box[0] < keepout[2] and box[2] > keepout[0] and box[1] < keepout[3] and box[3] > keepout[1]


# The parts of a rectangle outside the keep-out
def cut(box, keepout):
    if not overlaps(box, keepout):
        return [box]
    x0, y0, x1, y1 = box
    kx0, ky0, kx1, ky1 = keepout
    pieces = [
        (x0, y0, x1, ky0),
        (x0, ky1, x1, y1),
        (x0, max(y0, ky0), kx0, min(y1, ky1)),
        (kx1, max(y0, ky0), x1, min(y1, ky1)),
    ]
    return [piece for piece in pieces if piece[2] > piece[0] and piece[3] > piece[1]]


def clip(box, keepout):
    return (max(box[0], keepout[0]), max(box[1], keepout[1]), min(box[2], keepout[2]), min(box[3], keepout[3]))


def main():
    merged_path, exact_path = sys.argv[1:3]
    keepout = tuple(float(value) for value in sys.argv[3:7])
    out_path = sys.argv[7]

    lines, start, end, merged = read_obstructions(merged_path)
    exact = read_obstructions(exact_path)[3]

    # Metal1 to Metal4 are closed over the keep-out by one rectangle each.
    # Above them the merged shapes would close it too, so there the block's
    # straps are given as drawn, and the tracks between them stay open.
    layers = {}
    for layer, boxes in merged.items():
        if layer in LOW_LAYERS:
            layers[layer] = boxes + [keepout]
        elif layer in HIGH_LAYERS:
            outside = [piece for box in boxes for piece in cut(box, keepout)]
            inside = [clip(box, keepout) for box in exact.get(layer, []) if overlaps(box, keepout)]
            layers[layer] = outside + inside
        else:
            layers[layer] = boxes
    for layer in LOW_LAYERS:
        layers.setdefault(layer, [keepout])

    body = ["  OBS"]
    for layer, boxes in layers.items():
        body.append(f"    LAYER {layer} ;")
        body += [f"     RECT  {box[0]:.3f} {box[1]:.3f} {box[2]:.3f} {box[3]:.3f} ;" for box in boxes]
    with open(out_path, "w") as channel:
        channel.write("\n".join(lines[:start] + body + lines[end:]))
    print(f"views_abstract: {out_path}, keep-out {keepout}")


if __name__ == "__main__":
    main()
