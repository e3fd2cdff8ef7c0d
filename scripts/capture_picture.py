#!/usr/bin/env python3
# ============================================================================
# capture_picture.py  Picture of the capture clock trees by root
# ============================================================================
"""Draw every clock pin of capture mode as a PNG, coloured by the tree
that clocks it and brighter the later its clock arrives, with the tree
roots as white squares and the SRAMs as outlines. Reads the sink table
that flow/capture_trees.tcl writes, and needs only the standard library."""

import argparse
import sys

from clock_picture import Canvas

# ----------------------------------------------------------------------------
# Colours
# ----------------------------------------------------------------------------
#   tree        colour at the latest arrival
TREES = {
    "core":     (240, 200, 40),
    "bin":      (40, 200, 240),
    "ring":     (240, 60, 200),
    "switch_b": (60, 230, 60),
    "port":     (60, 230, 60),
}
OTHER   = (200, 200, 200)
OUTLINE = (150, 150, 150)
ROOT    = (255, 255, 255)
DARKEST = 0.25


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table", help="sink table of flow/capture_trees.tcl")
    parser.add_argument("image", help="PNG to write")
    parser.add_argument("--width", type=int, default=1200)
    arguments = parser.parse_args()

    rows = []
    with open(arguments.table) as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 8:
                sys.exit(f"capture_picture: {arguments.table}:{number}: expected 8 fields, found {len(fields)}")
            kind, name, tree = fields[:3]
            box = [float(value) for value in fields[3:7]]
            arrival = None if fields[7] == "-" else float(fields[7])
            rows.append((kind, name, tree, box, arrival))
    dies = [row for row in rows if row[0] == "die"]
    sinks = [row for row in rows if row[0] == "sink"]
    if len(dies) != 1 or not sinks:
        sys.exit("capture_picture: the table needs one die row and at least one sink")
    die = dies[0][3]
    scale = (arguments.width - 1) / (die[2] - die[0])
    canvas = Canvas(arguments.width, int((die[3] - die[1]) * scale) + 1)

    def point(x, y):
        return round((x - die[0]) * scale), round((y - die[1]) * scale)

    def centre(box):
        return point((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)

    # Macros, sinks by arrival, then roots
    for kind, _, _, box, _ in rows:
        if kind == "macro":
            canvas.outline(*point(box[0], box[1]), *point(box[2], box[3]), OUTLINE)
    earliest = min(row[4] for row in sinks)
    latest = max(row[4] for row in sinks)
    span = max(latest - earliest, 1e-9)
    for _, _, tree, box, arrival in sorted(sinks, key=lambda row: row[4]):
        weight = DARKEST + (1 - DARKEST) * (arrival - earliest) / span
        colour = tuple(round(channel * weight) for channel in TREES.get(tree, OTHER))
        canvas.square(*centre(box), 1, colour)
    for kind, _, _, box, _ in rows:
        if kind == "root":
            canvas.square(*centre(box), 4, ROOT)
    canvas.write(arguments.image)

    counts = {}
    for _, _, tree, _, arrival in sinks:
        low, high, count = counts.get(tree, (arrival, arrival, 0))
        counts[tree] = (min(low, arrival), max(high, arrival), count + 1)
    print(f"arrivals {earliest:.3f} ns (darkest) to {latest:.3f} ns (brightest)")
    for tree, (low, high, count) in sorted(counts.items()):
        print(f"{tree:9s} {count:5d} sinks  {low:.3f} to {high:.3f} ns  colour {TREES.get(tree, OTHER)}")


if __name__ == "__main__":
    main()
