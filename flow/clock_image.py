#!/usr/bin/env python3
"""Picture of the clock cells, from the list that flow/clock_paths.tcl writes.

Usage: clock_image.py CELLS PNG

Macros are grey outlines, trunk and spine buffers red, regional gates black,
tree buffers blue, balancing and delay buffers orange, and storage clock gates
green. The PNG is written with zlib alone, so no imaging package is needed.
"""

import struct
import sys
import zlib

import numpy as np

SCALE = 3  # pixels per micron
COLOURS = {
    "macro": (150, 150, 150),
    "storage": (60, 170, 60),
    "tree": (40, 80, 220),
    "balance": (240, 140, 0),
    "gate": (0, 0, 0),
    "trunk": (220, 0, 0),
}
ORDER = ["macro", "storage", "tree", "balance", "gate", "trunk"]


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    cells = {kind: [] for kind in ORDER}
    die = None
    with open(sys.argv[1]) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "die":
                die = (float(words[2]), float(words[3]))
            elif words[0] in cells:
                cells[words[0]].append(tuple(float(value) for value in words[1:5]))
            else:
                sys.exit(f"clock_image: unknown line: {line.strip()}")
    if die is None:
        sys.exit("clock_image: no die line")
    width = int(die[0] * SCALE) + 1
    height = int(die[1] * SCALE) + 1
    image = np.full((height, width, 3), 255, dtype=np.uint8)
    for kind in ORDER:
        colour = COLOURS[kind]
        for x0, y0, x1, y1 in cells[kind]:
            left, right = int(x0 * SCALE), max(int(x1 * SCALE), int(x0 * SCALE) + 1)
            top, bottom = height - 1 - int(y1 * SCALE), height - 1 - int(y0 * SCALE)
            if kind == "macro":
                image[top:bottom + 1, [left, min(right, width - 1)]] = colour
                image[[top, bottom], left:right + 1] = colour
            else:
                # Small cells are drawn at least two pixels wide to be seen
                image[max(top - 1, 0):bottom + 2, max(left - 1, 0):right + 2] = colour
    write_png(sys.argv[2], image)
    counts = ", ".join(f"{len(cells[kind])} {kind}" for kind in ORDER)
    print(f"clock_image: {sys.argv[2]}, {width} x {height} pixels, {counts}")


if __name__ == "__main__":
    main()
