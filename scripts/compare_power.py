#!/usr/bin/env python3
# ============================================================================
# compare_power.py  Power breakdowns of two releases side by side
# ============================================================================
"""Print reStructuredText tables that set two breakdowns of
scripts/power_breakdown.py against each other: power by group and by unit,
the clock tree's cells, its levels and its net capacitance."""

import argparse
import sys


def sections(path):
    """Every simple table of a breakdown, keyed by the section title above it."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"compare_power: cannot read {path}: {error}")
    found, title, index = {}, None, 0
    while index < len(lines):
        line = lines[index]
        if index + 1 < len(lines) and lines[index + 1].startswith("---") and line.strip():
            title = line.strip()
        if line.startswith("==") and title and title not in found:
            spans, start = [], None
            for position, char in enumerate(line + " "):
                if char == "=" and start is None:
                    start = position
                elif char != "=" and start is not None:
                    spans.append((start, position))
                    start = None
            header = [line_cut(lines[index + 1], spans, k) for k in range(len(spans))]
            rows, row = [], index + 3
            while row < len(lines) and not lines[row].startswith("=="):
                rows.append([line_cut(lines[row], spans, k) for k in range(len(spans))])
                row += 1
            found[title] = (header, rows)
            index = row
        index += 1
    return found


def line_cut(line, spans, k):
    end = spans[k + 1][0] if k + 1 < len(spans) else len(line)
    return line[spans[k][0]:end].strip()


def table_of(found, title, path):
    if title not in found:
        sys.exit(f"compare_power: {path} has no table '{title}'")
    return found[title]


def column(header, name, title):
    if name not in header:
        sys.exit(f"compare_power: table '{title}' has no column '{name}'")
    return header.index(name)


def rst(title, header, rows):
    widths = [max(len(str(row[k])) for row in [header] + rows) for k in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    out = [f".. table:: {title}", "", "   " + rule,
           ("   " + "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths))).rstrip(),
           "   " + rule]
    out += [("   " + "  ".join(str(cell).ljust(width) for cell, width in zip(row, widths))).rstrip()
            for row in rows]
    return "\n".join(out + ["   " + rule, ""])


def number(text):
    try:
        return float(text)
    except ValueError:
        return None


def change(old, new, style="{:+.3f}"):
    if old is None or new is None:
        return "-"
    return style.format(new - old)


def keyed(found, title, path, key, value):
    header, rows = table_of(found, title, path)
    k, v = column(header, key, title), column(header, value, title)
    return {row[k]: row[v] for row in rows}


def side_by_side(before, after, paths, labels, title, key, values, caption):
    header_old, rows_old = table_of(before, title, paths[0])
    header_new, rows_new = table_of(after, title, paths[1])
    keys = [row[column(header_old, key, title)] for row in rows_old]
    keys += [row[column(header_new, key, title)] for row in rows_new
             if row[column(header_new, key, title)] not in keys]
    if "Total" in keys:
        keys = [name for name in keys if name != "Total"] + ["Total"]
    columns = {}
    for value in values:
        columns[value] = (keyed(before, title, paths[0], key, value), keyed(after, title, paths[1], key, value))
    header = [key]
    for value in values:
        header += [f"{value}, {labels[0]}", f"{value}, {labels[1]}"]
    header.append(f"Change of {values[-1]}")
    rows = []
    for name in keys:
        row = [name]
        for value in values:
            old, new = columns[value]
            row += [old.get(name, "-"), new.get(name, "-")]
        old, new = columns[values[-1]]
        row.append(change(number(old.get(name, "")), number(new.get(name, ""))))
        rows.append(row)
    return rst(caption, header, rows)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("before", help="breakdown.txt of the earlier release")
    parser.add_argument("after", help="breakdown.txt of the later release")
    parser.add_argument("--labels", nargs=2, default=("before", "after"), metavar=("BEFORE", "AFTER"))
    parser.add_argument("--units", type=int, default=12, help="units listed by name, the rest summed")
    args = parser.parse_args()
    paths = (args.before, args.after)
    before, after = sections(args.before), sections(args.after)

    # Groups
    print(side_by_side(before, after, paths, args.labels, "Power by group", "Group", ["Dynamic"],
                       "Power by group in mW"))

    # Units, largest first in the later release
    old = keyed(before, "Power by unit", paths[0], "Unit", "Total")
    new = keyed(after, "Power by unit", paths[1], "Unit", "Total")
    names = [name for name in sorted(set(old) | set(new), key=lambda n: -(number(new.get(n, "0")) or 0))
             if name != "Total"]
    rows, rest_old, rest_new = [], 0.0, 0.0
    for position, name in enumerate(names):
        a, b = number(old.get(name, "")), number(new.get(name, ""))
        if position < args.units:
            rows.append([name, old.get(name, "-"), new.get(name, "-"), change(a, b)])
        else:
            rest_old += a or 0.0
            rest_new += b or 0.0
    rows.append([f"{len(names) - args.units} further units", f"{rest_old:.3f}", f"{rest_new:.3f}",
                 change(rest_old, rest_new)])
    rows.append(["Total", old.get("Total", "-"), new.get("Total", "-"),
                 change(number(old.get("Total", "")), number(new.get("Total", "")))])
    print(rst("Power by unit in mW", ["Unit", args.labels[0], args.labels[1], "Change"], rows))

    # Clock tree
    print(side_by_side(before, after, paths, args.labels, "Clock tree cells", "Cell",
                       ["Count", "Leaves", "Dynamic"], "Clock tree cells by type, power in mW"))
    print(side_by_side(before, after, paths, args.labels, "Clock tree levels", "Clock", ["Mean", "Max"],
                       "Cells between each clock's root and its sinks"))
    print(side_by_side(before, after, paths, args.labels, "Clock net capacitance", "Clock",
                       ["Total", "Switching"], "Clock net capacitance in pF and its switching power in mW"))


if __name__ == "__main__":
    main()
