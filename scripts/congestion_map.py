#!/usr/bin/env python3
"""Draws a placed DEF's cell density and a global route's overflow as one PNG."""

import os
import re
import struct
import sys
import zlib


def read_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
                name = None
    return sizes


def read_def(path, sizes):
    units = 1000.0
    die = None
    cells = []
    pattern = re.compile(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    text = open(path).read()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if match:
        units = float(match.group(1))
    match = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not match:
        sys.exit("congestion map: no DIEAREA in " + path)
    die = [int(value) / units for value in match.groups()]
    match = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not match:
        sys.exit("congestion map: no COMPONENTS in " + path)
    for statement in match.group(1).split(";"):
        statement = statement.strip()
        if not statement.startswith("-"):
            continue
        match = pattern.search(statement)
        if not match:
            continue
        name, master, x, y, orient = match.groups()
        if master not in sizes:
            sys.exit("congestion map: no size for " + master)
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        cells.append((master, int(x) / units, int(y) / units, width, height))
    return die, cells


def read_overflow(path):
    pattern = re.compile(r"capacity:(\d+) usage:(\d+) congestion:(\d+)")
    box = re.compile(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")
    spots = []
    capacity = None
    for line in open(path):
        match = pattern.search(line)
        if match:
            capacity = [int(value) for value in match.groups()]
            continue
        match = box.search(line)
        if match and capacity:
            spots.append([float(value) for value in match.groups()] + capacity)
            capacity = None
    return spots


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(row) for row in pixels)
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)
    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    if len(sys.argv) < 5:
        sys.exit("usage: congestion_map.py DEF CONGESTION_REPORT OUT.png LEF... (MAP_SCALE=N enlarges)")
    scale = int(os.environ.get("MAP_SCALE", "1"))
    def_path, report_path, out_path = sys.argv[1:4]
    sizes = read_sizes(sys.argv[4:])
    die, cells = read_def(def_path, sizes)
    spots = read_overflow(report_path)
    tile = 10.0
    columns = int((die[2] - die[0]) / tile) + 1
    rows = int((die[3] - die[1]) / tile) + 1
    area = [[0.0] * columns for _ in range(rows)]
    macro = [[False] * columns for _ in range(rows)]
    for master, x, y, width, height in cells:
        is_macro = width * height > 10000
        for row in range(int(y / tile), min(rows, int((y + height) / tile) + 1)):
            for column in range(int(x / tile), min(columns, int((x + width) / tile) + 1)):
                if is_macro:
                    macro[row][column] = True
                    continue
                left = max(x, column * tile)
                right = min(x + width, (column + 1) * tile)
                bottom = max(y, row * tile)
                top = min(y + height, (row + 1) * tile)
                if right > left and top > bottom and not master.endswith(("tapvpwrvgnd_1", "fill_1", "fill_2")):
                    area[row][column] += (right - left) * (top - bottom)
    overflow = [[0] * columns for _ in range(rows)]
    for x1, y1, x2, y2, capacity, usage, over in spots:
        for row in range(int(y1 / tile), min(rows, int(y2 / tile) + 1)):
            for column in range(int(x1 / tile), min(columns, int(x2 / tile) + 1)):
                overflow[row][column] += over
    pixels = []
    for row in reversed(range(rows)):
        line = []
        for column in range(columns):
            if macro[row][column]:
                colour = (60, 60, 90)
            else:
                density = min(1.0, area[row][column] / (tile * tile))
                grey = int(255 - 200 * density)
                colour = (grey, grey, grey)
            if overflow[row][column]:
                strength = min(1.0, overflow[row][column] / 20.0)
                colour = (255, int(200 * (1 - strength)), 0)
            line.extend(colour * scale)
        pixels.extend([line] * scale)
    write_png(out_path, columns * scale, rows * scale, pixels)
    total = sum(spot[6] for spot in spots)
    print(f"congestion map: {len(cells)} cells, {len(spots)} overflowing gcells, overflow {total}, {columns}x{rows} tiles of {tile:g} um")


if __name__ == "__main__":
    main()
