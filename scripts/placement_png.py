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
    for index, (_, colour, _) in enumerate(UNITS):
        top = GRID[1] * SCALE + 12 * index + 2
        for dy in range(8):
            for dx in range(8):
                pixels[top + dy][4 + dx] = colour
    write_png(args.png, width, height, pixels)

    print(f"placement_png: {placed} placed cells in {len(tiles)} tiles, {args.png}")
    for index, (_, _, label) in enumerate(UNITS):
        print(f"  legend row {index + 1}: {label}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
