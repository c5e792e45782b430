#!/usr/bin/env python3
# ============================================================================
# picture_mark.py  Marks named cells on a layout picture
# ============================================================================
#
# python3 scripts/picture_mark.py IN.png OUT.png DEF
#     [--added PATTERN ...] [--removed BASE.def NAME ...]
#
# The picture must show exactly the DEF's die area (save_image -area), so
# that pixels scale linearly with microns. Cells matching an --added
# pattern get a red square, removed ones a blue square at their base
# position.

import argparse
import fnmatch
import re
import struct
import sys
import zlib

DIE = re.compile(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
COMPONENT = re.compile(r"^\s*- (\S+) (\S+) \+ \w+ \( (-?\d+) (-?\d+) \)")


def read_png(path):
    with open(path, "rb") as channel:
        data = channel.read()
    if data[:8] != b"\x89PNG\r\n\x1a\n":
        sys.exit("picture_mark: FAIL %s is not a PNG" % path)
    position = 8
    chunks = []
    header = None
    while position < len(data):
        length, kind = struct.unpack(">I4s", data[position:position + 8])
        body = data[position + 8:position + 8 + length]
        position += 12 + length
        if kind == b"IHDR":
            header = struct.unpack(">IIBBBBB", body)
        elif kind == b"IDAT":
            chunks.append(body)
    width, height, depth, colour, _, _, interlace = header
    if depth != 8 or colour not in (2, 6) or interlace:
        sys.exit("picture_mark: FAIL %s: only 8-bit RGB or RGBA without interlace is read" % path)
    channels = 3 if colour == 2 else 4
    raw = zlib.decompress(b"".join(chunks))
    stride = width * channels
    rows = []
    previous = bytearray(stride)
    for row in range(height):
        start = row * (stride + 1)
        kind = raw[start]
        line = bytearray(raw[start + 1:start + 1 + stride])
        for index in range(stride):
            left = line[index - channels] if index >= channels else 0
            up = previous[index]
            corner = previous[index - channels] if index >= channels else 0
            if kind == 1:
                line[index] = (line[index] + left) & 255
            elif kind == 2:
                line[index] = (line[index] + up) & 255
            elif kind == 3:
                line[index] = (line[index] + ((left + up) >> 1)) & 255
            elif kind == 4:
                estimate = left + up - corner
                distances = (abs(estimate - left), abs(estimate - up), abs(estimate - corner))
                predictor = left if distances[0] <= distances[1] and distances[0] <= distances[2] \
                    else up if distances[1] <= distances[2] else corner
                line[index] = (line[index] + predictor) & 255
        rows.append(line)
        previous = line
    return width, height, channels, rows


def write_png(path, width, height, channels, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)
    colour = 2 if channels == 3 else 6

    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body) & 0xFFFFFFFF)

    with open(path, "wb") as channel:
        channel.write(b"\x89PNG\r\n\x1a\n")
        channel.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, colour, 0, 0, 0)))
        channel.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        channel.write(chunk(b"IEND", b""))


def positions(def_path, wanted):
    found = {}
    with open(def_path) as channel:
        for line in channel:
            match = COMPONENT.match(line)
            if match and wanted(match.group(1).replace("\\", "")):
                found[match.group(1)] = (int(match.group(3)) / 1000.0, int(match.group(4)) / 1000.0)
    return found


def square(rows, channels, width, height, x, y, half, colour):
    for dx in range(-half, half + 1):
        for dy in range(-half, half + 1):
            if max(abs(dx), abs(dy)) < half - 1:
                continue
            column, row = x + dx, y + dy
            if 0 <= column < width and 0 <= row < height:
                rows[row][column * channels:column * channels + 3] = bytes(colour)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("def_path")
    parser.add_argument("--added", nargs="*", default=[])
    parser.add_argument("--removed", nargs="*", default=[])
    arguments = parser.parse_args()

    width, height, channels, rows = read_png(arguments.source)
    die = None
    with open(arguments.def_path) as channel:
        for line in channel:
            die = DIE.match(line)
            if die:
                break
    if not die:
        sys.exit("picture_mark: FAIL %s has no DIEAREA" % arguments.def_path)
    x0, y0, x1, y1 = (int(value) / 1000.0 for value in die.groups())
    scale_x = width / (x1 - x0)
    scale_y = height / (y1 - y0)
    added = positions(arguments.def_path,
                      lambda name: any(fnmatch.fnmatchcase(name, pattern) for pattern in arguments.added))
    removed = {}
    if arguments.removed:
        base, names = arguments.removed[0], set(arguments.removed[1:])
        removed = positions(base, lambda name: name in names)
    if not added:
        sys.exit("picture_mark: FAIL no added cell matched")
    for cells, colour in ((removed, (40, 90, 255)), (added, (255, 30, 30))):
        for x, y in cells.values():
            square(rows, channels, width, height, int(x * scale_x), int(height - 1 - y * scale_y), 5, colour)
    write_png(arguments.target, width, height, channels, rows)
    print("picture_mark: %d added and %d removed cells marked on %dx%d pixels" % (len(added), len(removed), width, height))
    return 0


if __name__ == "__main__":
    sys.exit(main())
