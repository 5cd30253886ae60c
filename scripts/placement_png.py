#!/usr/bin/env python3
"""Draw the placed cells of a routed nextpnr-ecp5 JSON, one colour per top-level unit, as a PNG."""

import argparse
import json
import re
import struct
import sys
import zlib

SCALE = 5
GRID = (127, 96)
BACKGROUND = (255, 255, 255)
UNUSED = (225, 225, 225)

# first name component of a cell, and the colour and legend label it gets
UNITS = [
    ("core.camera[0].pipeline", (214, 39, 40), "score pipeline, left"),
    ("core.camera[1].pipeline", (214, 39, 40), "score pipeline, right"),
    ("core.camera[0].topk", (255, 127, 14), "top-k, left"),
    ("core.camera[1].topk", (255, 127, 14), "top-k, right"),
    ("core.sampler[0].unit", (188, 189, 34), "descriptor sampler, left"),
    ("core.sampler[1].unit", (188, 189, 34), "descriptor sampler, right"),
    ("core.matcher", (31, 119, 180), "store and similarity array"),
    ("core", (148, 103, 189), "core, other"),
    ("capture", (44, 160, 44), "capture"),
    ("sdram", (140, 86, 75), "SDRAM side"),
    ("memory_crossing", (227, 119, 194), "core and memory crossings"),
    ("host", (23, 190, 207), "host bridge"),
    ("trace", (127, 127, 127), "trace"),
    ("", (60, 60, 60), "I/O, clocks, resets"),
]

BEL = re.compile(r"X(\d+)/Y(\d+)/")


def unit_of(name):
    name = name.lstrip("\\")
    for prefix, colour, _ in UNITS:
        if prefix == "" or name == prefix or name.startswith(prefix + ".") or name.startswith(prefix + "["):
            return colour
    return UNITS[-1][1]


def write_png(path, width, height, pixels):
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


# 5 x 7 capitals for the legend labels
FONT = {
    "A": "01110 10001 10001 11111 10001 10001 10001", "B": "11110 10001 10001 11110 10001 10001 11110",
    "C": "01110 10001 10000 10000 10000 10001 01110", "D": "11110 10001 10001 10001 10001 10001 11110",
    "E": "11111 10000 10000 11110 10000 10000 11111", "F": "11111 10000 10000 11110 10000 10000 10000",
    "G": "01110 10001 10000 10111 10001 10001 01111", "H": "10001 10001 10001 11111 10001 10001 10001",
    "I": "01110 00100 00100 00100 00100 00100 01110", "J": "00111 00010 00010 00010 00010 10010 01100",
    "K": "10001 10010 10100 11000 10100 10010 10001", "L": "10000 10000 10000 10000 10000 10000 11111",
    "M": "10001 11011 10101 10101 10001 10001 10001", "N": "10001 10001 11001 10101 10011 10001 10001",
    "O": "01110 10001 10001 10001 10001 10001 01110", "P": "11110 10001 10001 11110 10000 10000 10000",
    "Q": "01110 10001 10001 10001 10101 10010 01101", "R": "11110 10001 10001 11110 10100 10010 10001",
    "S": "01111 10000 10000 01110 00001 00001 11110", "T": "11111 00100 00100 00100 00100 00100 00100",
    "U": "10001 10001 10001 10001 10001 10001 01110", "V": "10001 10001 10001 10001 10001 01010 00100",
    "W": "10001 10001 10001 10101 10101 10101 01010", "X": "10001 10001 01010 00100 01010 10001 10001",
    "Y": "10001 10001 01010 00100 00100 00100 00100", "Z": "11111 00001 00010 00100 01000 10000 11111",
    ",": "00000 00000 00000 00000 00110 00100 01000", "-": "00000 00000 00000 11111 00000 00000 00000",
    "/": "00001 00010 00010 00100 01000 01000 10000", " ": "00000 00000 00000 00000 00000 00000 00000",
}
TEXT = (0, 0, 0)


def draw_text(pixels, left, top, text):
    for index, character in enumerate(text.upper()):
        rows = FONT.get(character, FONT[" "]).split()
        for dy, row in enumerate(rows):
            for dx, bit in enumerate(row):
                if bit == "1":
                    pixels[top + dy][left + 6 * index + dx] = TEXT


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("routed")
    parser.add_argument("png")
    args = parser.parse_args()
    try:
        with open(args.routed) as handle:
            design = json.load(handle)
        cells = next(iter(design["modules"].values()))["cells"]
    except (OSError, ValueError, KeyError, StopIteration) as error:
        print(f"placement_png: cannot read {args.routed}: {error}")
        return 1

    tiles = {}
    placed = 0
    for name, cell in cells.items():
        match = BEL.match(cell.get("attributes", {}).get("NEXTPNR_BEL", ""))
        if not match:
            continue
        placed += 1
        position = (int(match.group(1)), int(match.group(2)))
        tiles.setdefault(position, []).append(unit_of(name))
    if placed == 0:
        print(f"placement_png: no placed cell in {args.routed}")
        return 1

    # each tile shows the unit with most cells in it
    legend_height = 12 * len(UNITS)
    width, height = GRID[0] * SCALE, GRID[1] * SCALE + legend_height
    pixels = [[BACKGROUND] * width for _ in range(height)]
    for x in range(GRID[0]):
        for y in range(GRID[1]):
            members = tiles.get((x, y))
            colour = max(set(members), key=members.count) if members else UNUSED
            for dy in range(SCALE - 1):
                for dx in range(SCALE - 1):
                    pixels[y * SCALE + dy][x * SCALE + dx] = colour
    for index, (_, colour, label) in enumerate(UNITS):
        top = GRID[1] * SCALE + 12 * index + 2
        for dy in range(8):
            for dx in range(8):
                pixels[top + dy][4 + dx] = colour
        draw_text(pixels, 18, top, label)
    write_png(args.png, width, height, pixels)

    print(f"placement_png: {placed} placed cells in {len(tiles)} tiles, {args.png}")
    for index, (_, _, label) in enumerate(UNITS):
        print(f"  legend row {index + 1}: {label}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
