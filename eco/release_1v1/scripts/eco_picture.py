#!/usr/bin/env python3
# ============================================================================
# eco_picture.py  Placement picture with the ECO's new cells marked
# ============================================================================
"""Draw a PNG of the die from an instance table: macros in blue, standard
cells in grey, fill left out, and each new cell as a red square with a
yellow ring, large enough to be seen at block scale."""

import argparse
import struct
import zlib

BACKGROUND = (0, 0, 0)
OUTLINE    = (160, 160, 160)
MACRO      = (40, 60, 120)
CELL       = (120, 120, 120)
NEW        = (230, 30, 30)
RING       = (250, 220, 40)


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("table", help="kind, name and box in dbu of each instance, and the die on a 'die' line")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=1200)
    args = parser.parse_args()

    rows = [line.split() for line in open(args.table) if line.strip()]
    die = next(row for row in rows if row[0] == "die")
    x0, y0, x1, y1 = map(int, die[2:6])
    margin = 10
    scale = (args.width - 2 * margin) / (x1 - x0)
    width = args.width
    height = int((y1 - y0) * scale) + 2 * margin
    pixels = bytearray(BACKGROUND * (width * height))

    def box(bx0, by0, bx1, by1, colour, fill=True):
        px0 = margin + int((bx0 - x0) * scale)
        px1 = margin + max(int((bx1 - x0) * scale), int((bx0 - x0) * scale))
        py0 = height - 1 - margin - int((by1 - y0) * scale)
        py1 = height - 1 - margin - int((by0 - y0) * scale)
        for py in range(max(py0, 0), min(py1, height - 1) + 1):
            for px in range(max(px0, 0), min(px1, width - 1) + 1):
                if fill or py in (py0, py1) or px in (px0, px1):
                    pixels[(py * width + px) * 3:(py * width + px) * 3 + 3] = bytes(colour)

    box(x0, y0, x1, y1, OUTLINE, fill=False)
    for kind, name, *coords in rows:
        if kind == "macro":
            box(*map(int, coords[:4]), MACRO)
    for kind, name, *coords in rows:
        if kind == "cell":
            box(*map(int, coords[:4]), CELL)
    marker = 4 / scale
    for kind, name, *coords in rows:
        if kind == "new":
            cx0, cy0, cx1, cy1 = map(int, coords[:4])
            cx, cy = (cx0 + cx1) / 2, (cy0 + cy1) / 2
            box(cx - 2 * marker, cy - 2 * marker, cx + 2 * marker, cy + 2 * marker, RING, fill=False)
            box(cx - marker, cy - marker, cx + marker, cy + marker, NEW)
    write_png(args.png, width, height, pixels)
    print(f"picture: {args.png}, {sum(1 for row in rows if row[0] == 'new')} new cells marked")


if __name__ == "__main__":
    main()
