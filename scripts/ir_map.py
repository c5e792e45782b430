#!/usr/bin/env python3
# ============================================================================
# ir_map.py  Static IR drop per rail, macro pins and drop maps
# ============================================================================

import argparse
import csv
import json
import os
import re
import struct
import sys
import zlib

import numpy

WIDTH = 800
BIN = 4
MARGIN = 10
BAR = 70
PASSIVE = re.compile(r"^(FILLER|TAP|DECAP|ANTENNA|PHY)_", re.I)
NUMBER = r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?"


def fail(message):
    print(f"ir_map: FAIL {message}")
    sys.exit(1)


def read_text(path):
    try:
        with open(path) as file:
            return file.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


# ============================================================================
# Run folder
# ============================================================================

def read_report(run):
    path = os.path.join(run, "report.json")
    try:
        report = json.loads(read_text(path))
    except json.JSONDecodeError as error:
        fail(f"{path} is not JSON: {error}")
    checks = report.get("checks", {}) if isinstance(report, dict) else {}
    if "ir" not in checks:
        fail(f"{path} has no ir check")
    rails = [item["name"].split("/", 1)[1] for item in checks["ir"].get("items", [])
             if item.get("name", "").startswith("drop/")]
    if not rails:
        fail(f"{path} names no rail in its ir check")
    return report, rails


def supply_volts(run, report):
    """The corner's supply, from the power check's text, else the Liberty file's name."""
    texts = [item.get("text", "") for item in report["checks"].get("power", {}).get("items", [])]
    power_script = os.path.join(run, "power", "power.tcl")
    if os.path.exists(power_script):
        texts.append(read_text(power_script))
    for text in texts:
        match = re.search(r"_(\d+)p(\d+)V_", text)
        if match:
            return float(f"{match.group(1)}.{match.group(2)}")
    fail(f"no corner voltage in {run}/report.json or power/power.tcl")


def read_voltages(path):
    rows = []
    try:
        with open(path, newline="") as file:
            reader = csv.reader(file)
            header = next(reader, None)
            if header != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
                fail(f"{path} has an unknown header {header}")
            for line, fields in enumerate(reader, start=2):
                try:
                    rows.append((fields[0].replace("\\", ""), fields[1], fields[2],
                                 float(fields[3]), float(fields[4]), float(fields[5])))
                except (IndexError, ValueError):
                    fail(f"{path} line {line} is not a pin row")
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not rows:
        fail(f"{path} holds no pin")
    return rows


def largest_current(path):
    largest = 0.0
    try:
        with open(path, newline="") as file:
            reader = csv.reader(file)
            if next(reader, [""])[-1] != "Current":
                fail(f"{path} has no Current column")
            for fields in reader:
                largest = max(largest, abs(float(fields[-1])))
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    except (IndexError, ValueError):
        fail(f"{path} has a bad segment row")
    return largest


def read_layout(run):
    """Die box and macro boxes in um, from the run's DEF and the LEF sizes."""
    def_path = os.path.join(run, "layout", "final.def")
    units = 1000.0
    die = None
    placed = []
    component = re.compile(r"^\s*-\s+(\S+)\s+(RM_\S+)\s.*\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
    try:
        with open(def_path) as file:
            for line in file:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = float(line.split()[3])
                elif line.startswith("DIEAREA"):
                    numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                    die = (min(numbers[0::2]) / units, min(numbers[1::2]) / units,
                           max(numbers[0::2]) / units, max(numbers[1::2]) / units)
                elif line.startswith("END COMPONENTS"):
                    break
                else:
                    match = component.match(line)
                    if match:
                        placed.append(match.groups())
    except OSError as error:
        fail(f"cannot read {def_path}: {error}")
    if die is None:
        fail(f"{def_path} has no DIEAREA")

    sizes = {}
    export = os.path.join(run, "layout", "export.tcl")
    if placed:
        match = re.search(r"set ::so::lefs \[list ([^\]]*)\]", read_text(export))
        for lef in re.findall(r'"([^"]+)"', match.group(1)) if match else []:
            text = read_text(lef)
            for macro, width, height in re.findall(rf"^MACRO\s+(\S+).*?^\s*SIZE\s+({NUMBER})\s+BY\s+({NUMBER})",
                                                   text, re.M | re.S):
                sizes[macro] = (float(width), float(height))
    macros = {}
    for name, cell, x, y, orient in placed:
        if cell not in sizes:
            fail(f"no LEF size for {cell} in {export}")
        width, height = sizes[cell]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        left, bottom = int(x) / units, int(y) / units
        macros[name.replace("\\", "")] = (left, bottom, left + width, bottom + height)
    return die, macros


# ============================================================================
# Picture
# ============================================================================

GLYPHS = {
    "0": "01110 10001 10011 10101 11001 10001 01110", "1": "00100 01100 00100 00100 00100 00100 01110",
    "2": "01110 10001 00001 00010 00100 01000 11111", "3": "11110 00001 00001 01110 00001 00001 11110",
    "4": "00010 00110 01010 10010 11111 00010 00010", "5": "11111 10000 11110 00001 00001 10001 01110",
    "6": "00110 01000 10000 11110 10001 10001 01110", "7": "11111 00001 00010 00100 01000 01000 01000",
    "8": "01110 10001 10001 01110 10001 10001 01110", "9": "01110 10001 10001 01111 00001 00010 01100",
    ".": "00000 00000 00000 00000 00000 01100 01100", " ": "00000 00000 00000 00000 00000 00000 00000",
    "m": "00000 00000 11010 10101 10101 10101 10101", "V": "10001 10001 10001 10001 10001 01010 00100",
    "D": "11100 10010 10001 10001 10001 10010 11100", "S": "01111 10000 10000 01110 00001 00001 11110",
    "w": "00000 00000 10001 10001 10101 10101 01010", "o": "00000 00000 01110 10001 10001 10001 01110",
    "r": "00000 00000 10110 11001 10000 10000 10000", "s": "00000 00000 01111 10000 01110 00001 11110",
    "t": "01000 01000 11100 01000 01000 01001 00110", "%": "11001 11010 00010 00100 01000 01011 10011",
    "A": "01110 10001 10001 11111 10001 10001 10001", "R": "11110 10001 10001 11110 10100 10010 10001",
    "Y": "10001 10001 01010 00100 00100 00100 00100", "L": "10000 10000 10000 10000 10000 10000 11111",
    "i": "00100 00000 01100 00100 00100 00100 01110", "-": "00000 00000 00000 11111 00000 00000 00000",
}


def draw_text(image, text, x, y, colour, scale=2):
    for character in text:
        rows = GLYPHS.get(character, GLYPHS[" "]).split()
        for row, bits in enumerate(rows):
            for column, bit in enumerate(bits):
                if bit == "1":
                    image[y + row * scale:y + (row + 1) * scale, x + column * scale:x + (column + 1) * scale] = colour
        x += 6 * scale


def ramp(values):
    """Blue through green and yellow to red for values from 0 to 1."""
    points = numpy.array([0.0, 0.25, 0.5, 0.75, 1.0])
    red = numpy.interp(values, points, [20, 0, 60, 250, 200])
    green = numpy.interp(values, points, [40, 140, 200, 210, 20])
    blue = numpy.interp(values, points, [160, 230, 80, 0, 20])
    return numpy.stack([red, green, blue], axis=-1).astype(numpy.uint8)


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n")
        file.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        file.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        file.write(chunk(b"IEND", b""))


def drop_map(path, rail, drops, xs, ys, die, macros, worst, full_scale_mv):
    map_width = WIDTH - BAR - 2 * MARGIN
    scale = map_width / (die[2] - die[0])
    map_height = int(round((die[3] - die[1]) * scale))
    columns, rows = map_width // BIN + 1, map_height // BIN + 1

    # Worst drop per bin
    column = ((xs - die[0]) * scale / BIN).astype(int).clip(0, columns - 1)
    row = ((die[3] - ys) * scale / BIN).astype(int).clip(0, rows - 1)
    grid = numpy.full(rows * columns, -1.0)
    numpy.maximum.at(grid, row * columns + column, drops)
    grid = grid.reshape(rows, columns)

    # Bins between rows of pins take their neighbours' worst, except inside macros.
    inside = numpy.zeros_like(grid, dtype=bool)
    for left, bottom, right, top in macros.values():
        inside[int((die[3] - top) * scale / BIN) + 1:int((die[3] - bottom) * scale / BIN),
               int((left - die[0]) * scale / BIN) + 1:int((right - die[0]) * scale / BIN)] = True
    for _ in range(3):
        padded = numpy.pad(grid, 1, constant_values=-1.0)
        neighbours = numpy.max([padded[1 + dy:rows + 1 + dy, 1 + dx:columns + 1 + dx]
                                for dy in (-1, 0, 1) for dx in (-1, 0, 1)], axis=0)
        empty = (grid < 0) & ~inside
        grid[empty] = neighbours[empty]

    # Colours
    pixels = numpy.repeat(numpy.repeat(grid, BIN, axis=0), BIN, axis=1)[:map_height, :map_width]
    tile = ramp(numpy.clip(pixels / full_scale_mv, 0.0, 1.0))
    tile[pixels < 0] = (90, 90, 90)
    image = numpy.full((map_height + 2 * MARGIN + 24, WIDTH, 3), 255, dtype=numpy.uint8)
    top_edge = MARGIN + 24
    image[top_edge:top_edge + map_height, MARGIN:MARGIN + map_width] = tile

    def to_pixel(x, y):
        return (MARGIN + int(round((x - die[0]) * scale)), top_edge + int(round((die[3] - y) * scale)))

    def rectangle(box, colour, thickness=1):
        left, top = to_pixel(box[0], box[3])
        right, bottom = to_pixel(box[2], box[1])
        right, bottom = min(right, MARGIN + map_width - 1), min(bottom, top_edge + map_height - 1)
        for step in range(thickness):
            image[top + step, left:right + 1] = colour
            image[bottom - step, left:right + 1] = colour
            image[top:bottom + 1, left + step] = colour
            image[top:bottom + 1, right - step] = colour

    # Die, macros and the worst point
    rectangle(die, (0, 0, 0), 2)
    for box in macros.values():
        rectangle(box, (255, 255, 255), 2)
    x, y = to_pixel(worst[0], worst[1])
    grid_y, grid_x = numpy.ogrid[:image.shape[0], :WIDTH]
    distance = numpy.hypot(grid_x - x, grid_y - y)
    image[(distance >= 8) & (distance < 13)] = (0, 0, 0)
    image[(distance >= 9.5) & (distance < 11.5)] = (255, 255, 255)
    image[(distance < 2.5)] = (0, 0, 0)

    # Scale bar and title
    bar_left = WIDTH - BAR + 6
    bar_top, bar_bottom = top_edge + 16, top_edge + map_height - 16
    levels = numpy.linspace(1.0, 0.0, bar_bottom - bar_top)
    image[bar_top:bar_bottom, bar_left:bar_left + 16] = ramp(levels)[:, None, :]
    draw_text(image, f"{full_scale_mv:.1f}", bar_left - 2, bar_top - 16, (0, 0, 0), 1)
    draw_text(image, "mV", bar_left + 22, bar_top - 16, (0, 0, 0), 1)
    draw_text(image, "0", bar_left + 4, bar_bottom + 4, (0, 0, 0), 1)
    draw_text(image, f"{rail} worst {worst[2]:.1f} mV", MARGIN, 6, (0, 0, 0), 2)
    write_png(path, image)


# ============================================================================
# Rails
# ============================================================================

def analyse_rail(run, rail, supply):
    voltage_path = os.path.join(run, "ir", f"{rail}.voltage.csv")
    current_path = os.path.join(run, "ir", f"{rail}.current.csv")
    rows = read_voltages(voltage_path)
    current = largest_current(current_path)
    volts = numpy.array([row[5] for row in rows])

    # A ground rail rises from 0 V, a supply rail falls from the supply.
    ground = numpy.median(volts) < supply / 2
    drops = (volts if ground else supply - volts) * 1e3
    # The CSV holds whole microvolts, so many pins tie at the worst drop. Name
    # a cell that draws current among them, because fill cells only carry rails.
    ties = numpy.flatnonzero(drops >= drops.max() - 5e-4)
    drawing = [index for index in ties if not PASSIVE.match(rows[index][0])]
    worst_index = int(drawing[0] if drawing else ties[0])
    worst_row = rows[worst_index]

    macro_pins = {}
    for row, drop in zip(rows, drops):
        if row[1].endswith("!"):
            key = (row[0], row[1])
            if key not in macro_pins or drop > macro_pins[key][0]:
                macro_pins[key] = (float(drop), row[3], row[4])
    return {
        "rail": rail, "ground": bool(ground), "pins": len(rows),
        "ties": len(ties), "worst_mv": float(drops[worst_index]), "worst_pct": float(drops[worst_index] / (supply * 1e3) * 100),
        "instance": worst_row[0], "terminal": worst_row[1], "layer": worst_row[2],
        "x": worst_row[3], "y": worst_row[4], "largest_current_ma": current * 1e3,
        "macro_pins": {f"{instance} {terminal}": value for (instance, terminal), value in sorted(macro_pins.items())},
        "drops": drops, "xs": numpy.array([row[3] for row in rows]), "ys": numpy.array([row[4] for row in rows]),
    }


def short_macro(name):
    name = re.sub(r"\.g_macro\.u_macro$", "", name)
    name = re.sub(r"^u_filter\.(g_level\[\d\])\.u_level\.g_ram\.", r"\1.", name)
    return name.replace("u_detection.", "")


def write_rst(path, results, supply, label, pictures):
    lines = [f".. Static IR drop, {label}", "",
             f"Drops are taken against the {supply:.2f} V corner supply.", "",
             "======  ==========  ========  =================  ==========================================",
             "Rail    Drop (mV)   Drop (%)  Location (um)      Instance and pin",
             "======  ==========  ========  =================  =========================================="]
    for result in results:
        location = f"{result['x']:.1f}, {result['y']:.1f}"
        lines.append(f"{result['rail']:<6}  {result['worst_mv']:<10.2f}  {result['worst_pct']:<8.3f}  "
                     f"{location:<17}  {result['instance']} {result['terminal']}")
    lines.append(lines[4])
    lines += ["", "The worst drop at each macro supply pin is given below in mV.", ""]
    macros = sorted({key.rsplit(" ", 1)[0] for result in results for key in result["macro_pins"]})
    terminals = sorted({key.rsplit(" ", 1)[1] for result in results for key in result["macro_pins"]})
    if macros:
        rule = "  ".join(["=" * 36] + ["=" * 10] * len(terminals))
        lines += [rule, "  ".join([f"{'Macro':<36}"] + [f"{terminal:<10}" for terminal in terminals]).rstrip(), rule]
        for macro in macros:
            cells = []
            for terminal in terminals:
                value = next((result["macro_pins"][f"{macro} {terminal}"][0] for result in results
                              if f"{macro} {terminal}" in result["macro_pins"]), None)
                cells.append(f"{value:<10.2f}" if value is not None else f"{'--':<10}")
            lines.append("  ".join([f"{short_macro(macro):<36}"] + cells).rstrip())
        lines.append(rule)
    for result, picture in zip(results, pictures):
        lines += ["", f".. figure:: {picture}", "   :width: 100%", "",
                  f"   {result['rail']} drop map, worst point marked, macros outlined in white"]
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(path, "w") as file:
        file.write("\n".join(lines) + "\n")


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(usage="ir_map.py RUN --out DIR [--limit-pct 1.6] [--rst FILE] [--json FILE]")
    parser.add_argument("run")
    parser.add_argument("--out", required=True)
    parser.add_argument("--limit-pct", type=float, default=1.6)
    parser.add_argument("--rst")
    parser.add_argument("--json")
    parser.add_argument("--label", default="")
    options = parser.parse_args()

    report, rails = read_report(options.run)
    supply = supply_volts(options.run, report)
    die, macros = read_layout(options.run)
    limit_mv = options.limit_pct / 100 * supply * 1e3
    os.makedirs(options.out, exist_ok=True)
    print(f"ir_map: run {options.run}, supply {supply:.2f} V, limit {options.limit_pct}% ({limit_mv:.1f} mV)")

    results, pictures, over = [], [], []
    for rail in rails:
        result = analyse_rail(options.run, rail, supply)
        picture = os.path.join(options.out, f"{rail}_drop.png")
        drop_map(picture, rail, result["drops"], result["xs"], result["ys"], die, macros,
                 (result["x"], result["y"], result["worst_mv"]), max(limit_mv, result["worst_mv"]))
        results.append(result)
        pictures.append(os.path.basename(picture))

        print(f"ir_map: {rail:<4} worst {result['worst_mv']:7.2f} mV {result['worst_pct']:6.3f}% at "
              f"({result['x']:.3f}, {result['y']:.3f}) {result['instance']} {result['terminal']} "
              f"{result['layer']}, {result['ties']} of {result['pins']} pins tie, largest segment {result['largest_current_ma']:.2f} mA")
        for key, (drop, x, y) in result["macro_pins"].items():
            print(f"ir_map: {rail:<4}   {drop:7.2f} mV  {key}  ({x:.3f}, {y:.3f})")
        print(f"ir_map: {rail:<4} map {picture}")
        if result["worst_pct"] > options.limit_pct:
            over.append(result)

    if options.rst:
        write_rst(options.rst, results, supply, options.label or options.run, pictures)
    if options.json:
        with open(options.json, "w") as file:
            json.dump({"run": options.run, "supply_v": supply, "limit_pct": options.limit_pct,
                       "rails": [{key: value for key, value in result.items() if key not in ("drops", "xs", "ys")}
                                 for result in results]}, file, indent=1)

    for result in over:
        print(f"ir_map: FAIL {result['rail']} drops {result['worst_mv']:.2f} mV, {result['worst_pct']:.3f}% "
              f"of {supply:.2f} V, over {options.limit_pct}%, at {result['instance']} "
              f"({result['x']:.3f}, {result['y']:.3f})")
    if over:
        sys.exit(1)
    print(f"ir_map: PASS every rail within {options.limit_pct}%")


if __name__ == "__main__":
    main()
