#!/usr/bin/env python3
# ============================================================================
# size_units.py  Logic cells by unit from the hierarchical synthesis
# ============================================================================
"""Rolls the local cell counts of Yosys's design hierarchy up to the units
of the specification and prints one table. Buffers and ties are already
left out of the report."""

import argparse
import re
import sys

# ----------------------------------------------------------------------------
# Units of the specification, by instance path
# ----------------------------------------------------------------------------
UNITS = [
    ("Ingress and its queue",      ["u_ingress", "u_ingress_fifo", "u_overflow_sync"]),
    ("Averager",                   ["u_core.u_averager"]),
    ("Forward pass, multiplier",   ["u_core.u_forward_pass.g_multiplier"]),
    ("Forward pass, low-pass",     ["u_core.u_forward_pass.u_lowpass"]),
    ("Forward pass, rest",         ["u_core.u_forward_pass"]),
    ("Backward pass, low-pass",    ["u_core.u_backward_pass.u_lowpass"]),
    ("Backward pass, rest",        ["u_core.u_backward_pass"]),
    ("Table reader",               ["u_core.u_table_reader"]),
    ("SRAM wrappers and macros",   ["u_core.u_avg", "u_core.u_scr", "u_core.u_tbl", "u_core.u_gain"]),
    ("Core control and settings",  ["u_core.u_control", "u_core.u_settings", "u_core"]),
    ("Egress and its queue",       ["u_egress", "u_egress_fifo", "u_restart_sync"]),
    ("Ring client and settings queue", ["u_ring_client", "u_settings_fifo", "u_status_sync"]),
    ("Clocks, resets and top",     [""]),
]


def unit_of(path):
    """The first unit whose prefix matches the instance path."""
    for name, prefixes in UNITS:
        for prefix in prefixes:
            if prefix == "" or path == prefix or path.startswith(prefix + ".") \
                    or (prefix.endswith(("avg", "scr", "tbl", "multiplier")) and path.startswith(prefix)):
                return name
    raise ValueError(path)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="synth_units.txt from flow/synth_units.tcl")
    args = parser.parse_args()

    text = open(args.report).read()
    if "=== design hierarchy ===" not in text:
        sys.exit("size_units: no design hierarchy in " + args.report)
    block = text.split("=== design hierarchy ===", 1)[1]

    # Local count of each instance
    counts = {}
    total = None
    for line in block.splitlines():
        match = re.match(r"^\s+(\d+)\s+\S+\s+(\S+)\$blc\.(\S+)$", line)
        if match:
            counts.setdefault(match.group(3), int(match.group(1)))
            continue
        match = re.match(r"^\s+(\d+)\s+\S+\s+blc$", line)
        if match and total is None:
            total = int(match.group(1))
    if not counts or total is None:
        sys.exit("size_units: no instance counts read from " + args.report)

    # Roll up by unit
    by_unit = {name: 0 for name, _ in UNITS}
    for path, count in counts.items():
        by_unit[unit_of(path)] += count
    by_unit["Clocks, resets and top"] += total - sum(counts.values())

    width = max(len(name) for name in by_unit)
    print(f"{'unit':<{width}}  {'cells':>7}  {'share':>6}")
    for name, _ in UNITS:
        print(f"{name:<{width}}  {by_unit[name]:>7,}  {100.0 * by_unit[name] / total:>5.1f}%")
    print(f"{'total':<{width}}  {total:>7,}  100.0%")


if __name__ == "__main__":
    main()
