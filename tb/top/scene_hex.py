#!/usr/bin/env python3
"""Write every PGM frame of a scene folder as a hex file of one pixel per line, for the sensor models."""

import pathlib
import sys


def read_pgm(path):
    data = path.read_bytes()
    fields = []
    position = 0
    while len(fields) < 4:
        while data[position:position + 1].isspace():
            position += 1
        if data[position:position + 1] == b"#":
            while data[position:position + 1] not in (b"\n", b""):
                position += 1
            continue
        start = position
        while not data[position:position + 1].isspace():
            position += 1
        fields.append(data[start:position])
    if fields[0] != b"P5" or int(fields[3]) != 255:
        raise ValueError(f"{path}: not an 8-bit binary PGM")
    width, height = int(fields[1]), int(fields[2])
    pixels = data[position + 1:position + 1 + width * height]
    if len(pixels) != width * height:
        raise ValueError(f"{path}: short pixel data")
    return width, height, pixels


def main():
    if len(sys.argv) != 2:
        print("usage: scene_hex.py SCENE_DIR")
        return 1
    folder = pathlib.Path(sys.argv[1])
    frames = sorted(folder.glob("[LR][0-9][0-9][0-9][0-9].pgm"))
    if not frames:
        print(f"scene_hex: no frames in {folder}")
        return 1
    for frame in frames:
        _, _, pixels = read_pgm(frame)
        frame.with_suffix(".hex").write_text("".join(f"{value:02x}\n" for value in pixels))
    print(f"scene_hex: {len(frames)} frames in {folder}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
