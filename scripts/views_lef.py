#!/usr/bin/env python3
# ============================================================================
# views_lef.py  Abstract checked against the netlist and keep-out
# ============================================================================
#
# python3 scripts/views_lef.py LEF NETLIST [--table PINS.rst]

import argparse
import re
import sys

KEEPOUT_SIZE = 200.0
KEEPOUT_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4"]


def read_lef(path):
    macro = {"pins": {}, "obstructions": {}, "size": None}
    pin = None
    layer = None
    in_obstruction = False
    with open(path) as channel:
        for line in channel:
            words = line.split()
            if not words:
                continue
            if words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"name": words[1], "use": "SIGNAL", "direction": "", "shapes": []}
                macro["pins"][words[1]] = pin
            elif words[0] == "END" and pin and len(words) > 1 and words[1] == pin["name"]:
                pin = None
            elif words[0] == "OBS":
                in_obstruction = True
            elif words[0] == "END" and in_obstruction and len(words) == 1:
                in_obstruction = False
            elif words[0] == "USE" and pin:
                pin["use"] = words[1]
            elif words[0] == "DIRECTION" and pin:
                pin["direction"] = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                box = tuple(float(value) for value in words[1:5])
                if pin:
                    pin["shapes"].append((layer, box))
                elif in_obstruction:
                    macro["obstructions"].setdefault(layer, []).append(box)
    return macro


# Port bits of the top module, buses expanded
def read_ports(path):
    ports = []
    header = ""
    with open(path) as channel:
        for line in channel:
            if re.match(r"\s*wire\b", line):
                break
            header += line
    for kind, high, low, name in re.findall(
            r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);", header, re.M):
        if high:
            ports += [f"{name}[{bit}]" for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1)]
        else:
            ports.append(name)
    return ports


def side_of(box, size):
    x0, y0, x1, y1 = box
    width, height = size
    gaps = {"west": x0, "east": width - x1, "south": y0, "north": height - y1}
    side = min(gaps, key=gaps.get)
    return side if gaps[side] < 1.0 else "inside"


# Share of a box under the union of rectangles, in rows 0.1 um apart
def covered_share(boxes, keepout):
    x0, y0, x1, y1 = keepout
    rows = int(round((y1 - y0) / 0.1))
    covered = 0.0
    for row in range(rows):
        y = y0 + (row + 0.5) * (y1 - y0) / rows
        spans = sorted((max(box[0], x0), min(box[2], x1)) for box in boxes
                       if box[1] <= y <= box[3] and box[0] < x1 and box[2] > x0)
        reach = x0
        for start, stop in spans:
            if stop > reach:
                covered += stop - max(start, reach)
                reach = stop
    return covered / (rows * (x1 - x0))


# ============================================================================
# Pin table
# ============================================================================

def pin_table(macro):
    groups = {}
    for name, pin in macro["pins"].items():
        if pin["use"] != "SIGNAL" or not pin["shapes"]:
            continue
        layer, box = pin["shapes"][0]
        side = side_of(box, macro["size"])
        match = re.match(r"^(\w+)\[(\d+)\]$", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        along = (box[0] + box[2]) / 2 if side in ("north", "south") else (box[1] + box[3]) / 2
        groups.setdefault((base, side, layer, pin["direction"]), []).append((bit, along))

    order = ["west", "north", "east", "south", "inside"]
    rows = []
    for (base, side, layer, direction), bits in sorted(
            groups.items(), key=lambda item: (order.index(item[0][1]), min(b[1] for b in item[1]))):
        numbers = [bit for bit, _ in bits if bit is not None]
        name = f"{base}[{max(numbers)}:{min(numbers)}]" if numbers else base
        places = sorted(along for _, along in bits)
        axis = "x" if side in ("north", "south") else "y"
        if len(places) == 1:
            location = f"{axis} {places[0]:.2f}"
        else:
            location = f"{axis} {places[0]:.2f} to {places[-1]:.2f}"
        rows.append([name, direction.lower(), side, layer, location])

    header = ["Port", "Direction", "Edge", "Layer", "Location (um)"]
    widths = [max(len(row[i]) for row in rows + [header]) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(header[i].ljust(widths[i]) for i in range(len(header))).rstrip(), rule]
    lines += ["  ".join(row[i].ljust(widths[i]) for i in range(len(row))).rstrip() for row in rows]
    lines.append(rule)
    return lines


# ============================================================================
# Checks
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("netlist")
    parser.add_argument("--table")
    arguments = parser.parse_args()

    macro = read_lef(arguments.lef)
    ports = read_ports(arguments.netlist)
    faults = []

    # Signal pins against the netlist's ports, each on the outline
    signals = {name for name, pin in macro["pins"].items() if pin["use"] == "SIGNAL"}
    missing = sorted(set(ports) - signals)
    extra = sorted(signals - set(ports))
    if missing:
        faults.append(f"{len(missing)} ports have no pin, first {missing[0]}")
    if extra:
        faults.append(f"{len(extra)} pins are no port, first {extra[0]}")
    for name in sorted(signals):
        shapes = macro["pins"][name]["shapes"]
        if not shapes or side_of(shapes[0][1], macro["size"]) == "inside":
            faults.append(f"pin {name} is not on the outline")
    print(f"views_lef: {len(signals)} signal pins, {len(ports)} ports")

    # Supplies
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = macro["pins"].get(name)
        if not pin or pin["use"] != use or not pin["shapes"]:
            faults.append(f"no {use.lower()} pin {name}")
        else:
            layers = sorted({layer for layer, _ in pin["shapes"]})
            print(f"views_lef: {name} {use.lower()}, {len(pin['shapes'])} shapes on {' '.join(layers)}")

    # Keep-out: 200 um square centred 40% of the width from the west edge,
    # at mid-height, blocked on Metal1 to Metal4
    width, height = macro["size"]
    keepout = (0.4 * width - KEEPOUT_SIZE / 2, height / 2 - KEEPOUT_SIZE / 2,
               0.4 * width + KEEPOUT_SIZE / 2, height / 2 + KEEPOUT_SIZE / 2)
    for layer in KEEPOUT_LAYERS:
        covered = any(box[0] <= keepout[0] + 1e-3 and box[1] <= keepout[1] + 1e-3 and
                      box[2] >= keepout[2] - 1e-3 and box[3] >= keepout[3] - 1e-3
                      for box in macro["obstructions"].get(layer, []))
        if not covered:
            faults.append(f"keep-out {keepout} is not obstructed on {layer}")
    print("views_lef: keep-out %.3f %.3f %.3f %.3f" % keepout)
    for layer in ("Metal5", "TopMetal1", "TopMetal2"):
        share = covered_share(macro["obstructions"].get(layer, []), keepout)
        print(f"views_lef: {layer} obstructs {100 * share:.0f}% of the keep-out")

    if arguments.table:
        with open(arguments.table, "w") as channel:
            channel.write("\n".join(pin_table(macro)) + "\n")

    for fault in faults:
        print(f"FAIL  {fault}")
    if faults:
        sys.exit(1)
    print(f"views_lef: PASS, outline {width} x {height} um")


if __name__ == "__main__":
    main()
