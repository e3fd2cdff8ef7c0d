#!/usr/bin/env python3
# ============================================================================
# compare_releases.py  Sign-off figures of two releases side by side
# ============================================================================
"""Print reStructuredText tables of two signoff report.json files: slack of
every mode and corner, the layout figures and, for an ECO, its frozen
figures. A mode that only the later release signs off, such as capture
from release 1.3, shows a dash for the earlier one."""

import argparse
import json
import sys

MODES   = ("func_a", "func_b", "shift", "capture")
NEW     = ("capture",)
CORNERS = (("slow", "slow_1p08V_125C"), ("typ", "typ_1p20V_25C"), ("fast", "fast_1p32V_m40C"))
LAYOUT  = (("placed_cells", "Placed cells", "{:,.0f}"),
           ("cell_area_um2", "Cell area (um2)", "{:,.0f}"),
           ("utilisation_pct", "Utilization (%)", "{:.1f}"),
           ("wire_length_um", "Wire length (um)", "{:,.0f}"),
           ("vias", "Vias", "{:,.0f}"),
           ("power_mw", "Power, workload_a (mW)", "{:.2f}"),
           ("ir_drop_pct", "IR drop (%)", "{:.3f}"),
           ("registers", "Registers", "{:,.0f}"),
           ("synth_cells", "Synthesized cells", "{:,.0f}"))
FROZEN  = ("cells_added", "cells_removed", "cells_resized", "cells_moved", "nets_rerouted")


def load(path):
    try:
        return json.load(open(path))
    except (OSError, ValueError) as error:
        sys.exit(f"compare_releases: cannot read {path}: {error}")


def figure(report, name):
    if name not in report["figures"]:
        sys.exit(f"compare_releases: {report['name']} has no figure {name}")
    return report["figures"][name]


def table(title, header, rows):
    widths = [max(len(str(row[k])) for row in [header] + rows) for k in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [f".. table:: {title}", "", "   " + rule,
             ("   " + "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths))).rstrip(),
             "   " + rule]
    lines += [("   " + "  ".join(str(cell).ljust(width) for cell, width in zip(row, widths))).rstrip() for row in rows]
    lines += ["   " + rule, ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("before", help="report.json of the earlier release")
    parser.add_argument("after", help="report.json of the later release")
    parser.add_argument("--frozen", action="store_true", help="add the later release's frozen check")
    parser.add_argument("--labels", nargs=2, metavar=("BEFORE", "AFTER"),
                        help="column titles, the configurations' names by default")
    args = parser.parse_args()
    before, after = load(args.before), load(args.after)
    first, second = args.labels or (before["name"], after["name"])

    rows = []
    for mode in MODES:
        for label, corner in CORNERS:
            for kind in ("setup", "hold"):
                name = f"{kind}_slack_{mode}_{corner}_ns"
                new = figure(after, name)
                if mode in NEW and name not in before["figures"]:
                    rows.append([mode, label, kind, "-", f"{new:+.3f}", "-"])
                    continue
                old = figure(before, name)
                rows.append([mode, label, kind, f"{old:+.3f}", f"{new:+.3f}", f"{new - old:+.3f}"])
    print(table("Worst slack in ns by mode and corner", ["Mode", "Corner", "Check", first, second, "Change"],
                rows))

    rows = []
    for name, label, style in LAYOUT:
        old, new = figure(before, name), figure(after, name)
        rows.append([label, style.format(old), style.format(new)])
    print(table("Layout figures", ["Figure", first, second], rows))

    if not args.frozen:
        return
    frozen = after["checks"].get("frozen")
    if frozen is None:
        sys.exit(f"compare_releases: {after['name']} has no frozen check")
    rows = [[item["name"], item["status"], item["text"]] for item in frozen["items"]]
    rows += [[name, "figure", frozen["figures"][name]["value"]] for name in FROZEN]
    print(table("Frozen check of the ECO'd layout", ["Item", "Status", "Result"], rows))


if __name__ == "__main__":
    main()
