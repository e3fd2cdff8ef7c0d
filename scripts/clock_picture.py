#!/usr/bin/env python3
# ============================================================================
# clock_picture.py  Picture of the clock tree's cells by size
# ============================================================================
"""Draw the clock cells of a database as a PNG: each clock cell as a square
coloured by its size, a line from every leaf to the centre of its sinks,
and the SRAMs as outlines. Reads the table that flow/clock_cells.tcl
writes, and needs only the standard library."""

import argparse
import struct
import sys
import zlib

# ----------------------------------------------------------------------------
# Colours
# ----------------------------------------------------------------------------
BACKGROUND = (16, 16, 16)
OUTLINE    = (150, 150, 150)
SINK       = (70, 70, 70)
COLOURS = {
    "sg13g2_buf_2":   (60, 120, 255),
    "sg13g2_buf_4":   (40, 200, 60),
    "sg13g2_buf_8":   (250, 210, 40),
    "sg13g2_buf_16":  (240, 40, 40),
    "sg13g2_slgcp_1": (40, 220, 230),
}
OTHER      = (230, 80, 230)
SIDE       = {"sg13g2_buf_2": 2, "sg13g2_buf_4": 2, "sg13g2_buf_8": 3, "sg13g2_buf_16": 5}


class Canvas:
    def __init__(self, width, height):
        self.width, self.height = width, height
        self.pixels = bytearray(BACKGROUND * (width * height))

    def dot(self, x, y, colour):
        if 0 <= x < self.width and 0 <= y < self.height:
            index = 3 * ((self.height - 1 - y) * self.width + x)
            self.pixels[index:index + 3] = bytes(colour)

    def square(self, x, y, half, colour):
        for dx in range(-half, half + 1):
            for dy in range(-half, half + 1):
                self.dot(x + dx, y + dy, colour)

    def line(self, x0, y0, x1, y1, colour):
        steps = max(abs(x1 - x0), abs(y1 - y0), 1)
        for step in range(steps + 1):
            self.dot(round(x0 + (x1 - x0) * step / steps), round(y0 + (y1 - y0) * step / steps), colour)

    def outline(self, x0, y0, x1, y1, colour):
        for x0_, y0_, x1_, y1_ in ((x0, y0, x1, y0), (x1, y0, x1, y1), (x1, y1, x0, y1), (x0, y1, x0, y0)):
            self.line(x0_, y0_, x1_, y1_, colour)

    def write(self, path):
        rows = b"".join(b"\x00" + bytes(self.pixels[3 * self.width * row:3 * self.width * (row + 1)])
                        for row in range(self.height))

        def chunk(kind, data):
            body = kind + data
            return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)
        with open(path, "wb") as image:
            image.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                        + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table", help="clock cell table of flow/clock_cells.tcl")
    parser.add_argument("image", help="PNG to write")
    parser.add_argument("--width", type=int, default=1200)
    arguments = parser.parse_args()

    rows = []
    with open(arguments.table) as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 10:
                sys.exit(f"clock_picture: {arguments.table}:{number}: expected 10 fields, found {len(fields)}")
            kind, name, master = fields[:3]
            box = [float(value) for value in fields[3:7]]
            target = None if fields[8] == "-" else (float(fields[8]), float(fields[9]))
            rows.append((kind, name, master, box, target))
    dies = [row for row in rows if row[0] == "die"]
    if len(dies) != 1:
        sys.exit("clock_picture: the table has no die row")
    die = dies[0][3]
    scale = (arguments.width - 1) / (die[2] - die[0])
    canvas = Canvas(arguments.width, int((die[3] - die[1]) * scale) + 1)

    def point(x, y):
        return round((x - die[0]) * scale), round((y - die[1]) * scale)

    def centre(box):
        return point((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)

    # Sinks, then macros, then lines to the sinks, then cells by size
    for kind, _, _, box, _ in rows:
        if kind == "sink":
            canvas.dot(*centre(box), SINK)
    for kind, _, _, box, _ in rows:
        if kind == "macro":
            canvas.outline(*point(box[0], box[1]), *point(box[2], box[3]), OUTLINE)
    for kind, _, master, box, target in rows:
        if kind == "cell" and target:
            colour = tuple(channel // 2 for channel in COLOURS.get(master, OTHER))
            canvas.line(*centre(box), *point(*target), colour)
    order = sorted((row for row in rows if row[0] == "cell"), key=lambda row: SIDE.get(row[2], 3))
    for _, _, master, box, _ in order:
        canvas.square(*centre(box), SIDE.get(master, 3), COLOURS.get(master, OTHER))
    canvas.write(arguments.image)
    counts = {}
    for _, _, master, _, _ in order:
        counts[master] = counts.get(master, 0) + 1
    for master, count in sorted(counts.items()):
        print(f"{master:16s} {count:5d}  colour {COLOURS.get(master, OTHER)}")


if __name__ == "__main__":
    main()
