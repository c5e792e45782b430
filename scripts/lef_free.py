#!/usr/bin/env python3
# ============================================================================
# lef_free.py  Areas that a block abstract leaves open for routing
# ============================================================================
#
# python3 scripts/lef_free.py RELEASED.lef[.gz] MARGIN EDGE OUT.txt [LAYOUT.def HALO]
#
# Writes one line "LAYER X0 Y0 X1 Y1" (um) for each rectangle of the die
# that the abstract does not obstruct on the routing layers, grown by MARGIN
# um (shrunk where negative), leaving out a band of EDGE um along the die's
# edges and HALO um round the wires of the layout's port nets, which the
# abstract leaves open, and of its nets with a non-default rule, whose wider
# spacing the margin does not give. An ECO that keeps its wires out of them
# stays inside the abstract.

import gzip
import sys

import klayout.db as db

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]


def rule_wires(path):
    """Segments and vias of the port nets and the nets with a non-default rule, by layer."""
    wires = {layer: db.Region() for layer in LAYERS}
    section = False
    record = []
    with open(path) as channel:
        for line in channel:
            if not section:
                section = line.startswith("NETS ")
                continue
            if line.startswith("END NETS"):
                break
            record.extend(line.split())
            if record and record[-1] == ";":
                if "NONDEFAULTRULE" in record or "PIN" in record[2:5]:
                    add_wires(record, wires)
                record = []
    return wires


def add_wires(words, wires):
    layer = None
    last = None
    index = 0
    while index < len(words):
        word = words[index]
        if word in ("ROUTED", "NEW", "FIXED", "COVER"):
            layer = words[index + 1]
            last = None
            index += 2
            continue
        if word in ("RECT", "VIRTUAL"):
            index = words.index(")", index) + 1
            continue
        if word == "(" and layer is not None:
            x = last[0] if words[index + 1] == "*" else int(words[index + 1])
            y = last[1] if words[index + 2] == "*" else int(words[index + 2])
            point = (x, y)
            if last is not None and layer in wires:
                wires[layer].insert(db.Box(min(last[0], x) - 100, min(last[1], y) - 100,
                                           max(last[0], x) + 100, max(last[1], y) + 100))
            elif layer in wires:
                wires[layer].insert(db.Box(x - 100, y - 100, x + 100, y + 100))
            last = point
            index = words.index(")", index) + 1
            continue
        if word.startswith("Via") and last is not None:
            number = int(word[3])
            for level in (number - 1, number):
                name = "Metal%d" % (level + 1)
                if name in wires:
                    wires[name].insert(db.Box(last[0] - 200, last[1] - 200, last[0] + 200, last[1] + 200))
        index += 1


def main():
    if len(sys.argv) not in (5, 7):
        sys.exit("usage: lef_free.py RELEASED MARGIN EDGE OUT [LAYOUT.def HALO]")
    path, margin, edge, target = sys.argv[1], float(sys.argv[2]), float(sys.argv[3]), sys.argv[4]
    protected = {layer: db.Region() for layer in LAYERS}
    if len(sys.argv) == 7:
        halo = int(round(float(sys.argv[6]) * 1000))
        protected = {layer: region.sized(halo) for layer, region in rule_wires(sys.argv[5]).items()}
        print("lef_free: %d port and non-default rule wire pieces kept clear by %s um" % (
            sum(region.count() for region in protected.values()), sys.argv[6]))
    opener = gzip.open if path.endswith(".gz") else open
    size = None
    obstructed = {layer: db.Region() for layer in LAYERS}
    in_obstruction = False
    layer = None
    with opener(path, "rt") as channel:
        for line in channel:
            words = line.split()
            if not words:
                continue
            if words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "OBS":
                in_obstruction = True
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "END" and in_obstruction and len(words) == 1:
                in_obstruction = False
            elif words[0] == "RECT" and in_obstruction and layer in obstructed:
                obstructed[layer].insert(db.Box(*(int(round(float(value) * 1000)) for value in words[1:5])))
    if size is None or not any(not region.is_empty() for region in obstructed.values()):
        sys.exit("lef_free: FAIL %s has no SIZE or no obstructions" % path)

    die = db.Region(db.Box(0, 0, int(round(size[0] * 1000)), int(round(size[1] * 1000))))
    grow = int(round(margin * 1000))
    inner = die.sized(-int(round(edge * 1000)))
    count = 0
    with open(target, "w") as channel:
        for layer in LAYERS:
            free = (die - obstructed[layer].merged())
            if grow:
                free = free.sized(grow)
            free = (free & inner) - protected[layer]
            free = free.merged().decompose_trapezoids_to_region(db.Polygon.TD_htrapezoids)
            for polygon in free.each():
                box = polygon.bbox()
                channel.write("%s %.3f %.3f %.3f %.3f\n" % (layer, box.left / 1000, box.bottom / 1000,
                                                           box.right / 1000, box.top / 1000))
                count += 1
            print("lef_free: %s %.0f um2 open" % (layer, free.area() / 1e6))
    print("lef_free: %d rectangles" % count)
    return 0


if __name__ == "__main__":
    sys.exit(main())
