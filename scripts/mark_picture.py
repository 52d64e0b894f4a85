#!/usr/bin/env python3
"""Mark instances on a layout picture: mark_picture.py PNG DEF NAMES -o OUT.png

The picture is the one scripts/layout_picture.tcl draws of the whole die, whose
outline is found as the box of its lit pixels. Each instance named in NAMES (the
first word of each line) gets a small square at its place in the DEF.
"""

import argparse
import re
import struct
import sys

import numpy as np
import klayout.lay as lay

MARK = (255, 32, 32)


def read_png(path):
    data = lay.PixelBuffer.read_png(path).to_bytes()
    width, height = struct.unpack("<II", data[:8])
    return np.frombuffer(data, dtype=np.uint8, offset=8).reshape(height, width, 4).copy()


def read_def(path, names):
    units = die = None
    places = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.startswith("    - "):
                name = line.split()[1].replace("\\", "")
                if name in names:
                    match = re.search(r"\( (-?\d+) (-?\d+) \)", line)
                    if match:
                        places[name] = (int(match.group(1)), int(match.group(2)))
    if units is None or die is None:
        sys.exit(f"mark_picture: {path} has no units or die area")
    return die, places


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("png")
    parser.add_argument("def_file")
    parser.add_argument("names")
    parser.add_argument("-o", "--out", required=True)
    args = parser.parse_args()

    with open(args.names) as handle:
        names = {line.split()[0].replace("\\", "") for line in handle if line.strip()}
    pixels = read_png(args.png)
    die, places = read_def(args.def_file, names)
    if len(places) != len(names):
        sys.exit(f"mark_picture: {len(names) - len(places)} of {len(names)} names not placed in {args.def_file}")

    # the die's box in the picture: rows and columns with lit pixels
    lit = pixels[:, :, :3].max(axis=2) > 40
    rows = np.where(lit.any(axis=1))[0]
    columns = np.where(lit.any(axis=0))[0]
    top, bottom, left, right = rows[0], rows[-1], columns[0], columns[-1]
    scale_x = (right - left) / (die[2] - die[0])
    scale_y = (bottom - top) / (die[3] - die[1])
    for x, y in places.values():
        column = int(left + (x - die[0]) * scale_x)
        row = int(bottom - (y - die[1]) * scale_y)
        pixels[max(row - 1, 0):row + 2, max(column - 1, 0):column + 2, 2] = MARK[0]
        pixels[max(row - 1, 0):row + 2, max(column - 1, 0):column + 2, 1] = MARK[1]
        pixels[max(row - 1, 0):row + 2, max(column - 1, 0):column + 2, 0] = MARK[2]

    height, width = pixels.shape[:2]
    image = lay.PixelBuffer(width, height)
    words = pixels.view("<u4").reshape(height, width)
    for row in range(height):
        for column in range(width):
            image.set_pixel(column, row, int(words[row, column]))
    image.write_png(args.out)
    print(f"mark_picture: {len(places)} instances marked on {args.out}")


if __name__ == "__main__":
    main()
