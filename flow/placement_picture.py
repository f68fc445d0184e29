#!/usr/bin/env python3
# ============================================================================
# placement_picture.py  Small PNG of the placed design
# ============================================================================
# usage: placement_picture.py <placement dump> <png>

import re
import sys

from PIL import Image

SCALE = 4
COPY_CELL = re.compile(r"port\[(\d)\]\.engine\..*?copy_([abc])\.")

# engine copies by copy (a, b, c) and port, lighter for higher ports
COPY_COLOURS = {
    "a": [(200, 30, 30), (230, 70, 70), (250, 110, 110), (255, 150, 150)],
    "b": [(30, 150, 30), (60, 185, 60), (100, 210, 100), (140, 235, 140)],
    "c": [(30, 60, 200), (70, 100, 230), (110, 140, 250), (150, 175, 255)],
}
OTHER = (120, 120, 120)
BLOCK_RAM = (230, 170, 0)
PAD = (0, 0, 0)


def main():
    cells = []
    for line in open(sys.argv[1]):
        x, y, kind, name = line.rstrip("\n").split(" ", 3)
        cells.append((int(x), int(y), kind, name))
    if not cells:
        sys.exit("placement_picture: empty placement dump")

    width = max(c[0] for c in cells) + 1
    height = max(c[1] for c in cells) + 1
    image = Image.new("RGB", (width * SCALE, height * SCALE), (255, 255, 255))
    pixels = image.load()

    # tile colour: an engine copy wins over other logic in the same tile
    tiles = {}
    for x, y, kind, name in cells:
        match = COPY_CELL.search(name)
        if match:
            colour, rank = COPY_COLOURS[match.group(2)][int(match.group(1))], 3
        elif kind == "DP16KD":
            colour, rank = BLOCK_RAM, 2
        elif kind == "TRELLIS_IO":
            colour, rank = PAD, 2
        else:
            colour, rank = OTHER, 1
        if rank >= tiles.get((x, y), (None, 0))[1]:
            tiles[(x, y)] = (colour, rank)

    for (x, y), (colour, _) in tiles.items():
        for dx in range(SCALE - 1):
            for dy in range(SCALE - 1):
                pixels[x * SCALE + dx, y * SCALE + dy] = colour

    image.save(sys.argv[2])
    print("placement_picture: %d cells in %d tiles -> %s" % (len(cells), len(tiles), sys.argv[2]))


if __name__ == "__main__":
    main()
