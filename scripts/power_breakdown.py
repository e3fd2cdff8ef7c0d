#!/usr/bin/env python3
# ============================================================================
# power_breakdown.py  Power by group, unit, clock gate and register
# ============================================================================
"""Break one power run down by group, unit, clock gate and register group.

Reads build/power/LABEL/: the netlist and SAIF of scripts/power_activity.py
and the instance and net tables of flow/power.tcl. Prints reStructuredText
tables and writes them to build/power/LABEL/breakdown.txt.
"""

import argparse
import re
import sys
from collections import Counter, defaultdict, deque
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from power_activity import (FLOP_CELL, OWN_CELLS, ROOT, SRAM_CELL, SRAM_DIR, SRAMS, ClockNetwork,
                            Netlist, RunError, base_name)

CLOCK_ROLES = [
    (re.compile(r"sg13g2_(buf|dlygate)\w*$"), "buffer"),
    (re.compile(r"sg13g2_inv_\d+$"),          "inverter"),
    (re.compile(r"sg13g2_s?lgcp_\d+$"),       "clock gate"),
    (re.compile(r"sg13g2_mux2_\d+$"),         "clock mux"),
    (re.compile(r"sg13g2_or2_\d+$"),          "clock OR"),
]
DOMAINS     = ("core_clk", "bin_clk", "ring_clk", "ref_a", "ref_b")
SHARED      = "(shared clock trunk)"
TOP_UNIT    = "blc (top level)"
PORT_UNIT   = "(unattributed)"
FANOUT_BINS = [(count, count) for count in range(1, 9)] + [(9, 16), (17, 10 ** 6)]
STA_GROUPS  = ("total", "sequential", "combinational", "clock", "macro", "pad")


class BreakdownError(Exception):
    pass


# ============================================================================
# Inputs
# ============================================================================

def unescape(name):
    return name.replace("\\", "")


def read_tsv(path):
    if not path.is_file():
        raise BreakdownError(f"{path} does not exist")
    lines = path.read_text().splitlines()
    header = lines[0].split("\t")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(header):
            raise BreakdownError(f"{path}:{number}: {len(fields)} fields, {len(header)} expected")
        rows.append(dict(zip(header, fields)))
    return rows


def read_summary(path):
    if not path.is_file():
        raise BreakdownError(f"{path} does not exist")
    groups = {}
    facts = {}
    for line in path.read_text().splitlines()[1:]:
        fields = line.split()
        if fields[0] in STA_GROUPS:
            groups[fields[0]] = [float(value) for value in fields[1:]]
        elif len(fields) >= 2:
            facts[fields[0]] = " ".join(fields[1:])
    if "total" not in groups:
        raise BreakdownError(f"{path} has no total")
    return groups, facts


def read_facts(path):
    if not path.is_file():
        raise BreakdownError(f"{path} does not exist")
    return dict(line.split(" ", 1) for line in path.read_text().splitlines() if " " in line)


class Saif:
    """Toggle counts and high times of the pins and nets below the dut."""

    def __init__(self, path, scope):
        if not path.is_file() or path.stat().st_size == 0:
            raise BreakdownError(f"{path} is missing or empty")
        self.pins = {}
        self.duration = None
        scale = {"fs": 1e-15, "ps": 1e-12, "ns": 1e-9, "us": 1e-6}
        self.timescale = None
        stack = []
        in_net = False
        depth = len(scope)
        entry = re.compile(r"\s*\((\S+) \(T0 \d+\) \(T1 (\d+)\).*\(TC (\d+)\)\)")
        with path.open() as handle:
            for line in handle:
                stripped = line.strip()
                if stripped.startswith("(INSTANCE "):
                    stack.append(unescape(stripped[10:].strip()))
                    continue
                if stripped == "(NET":
                    in_net = True
                    continue
                if stripped == ")":
                    if in_net:
                        in_net = False
                    elif stack:
                        stack.pop()
                    continue
                if stripped.startswith("(DURATION"):
                    self.duration = int(stripped.split()[1].rstrip(")"))
                    continue
                if stripped.startswith("(TIMESCALE"):
                    match = re.match(r"\(TIMESCALE (\d+)\s*(\w+)\)", stripped)
                    self.timescale = int(match.group(1)) * scale[match.group(2)]
                    continue
                if stack[:depth] != scope:
                    continue
                match = entry.match(line)
                if match:
                    instance = ".".join(stack[depth:]) if len(stack) > depth else ""
                    self.pins[(instance, unescape(match.group(1)))] = (int(match.group(2)), int(match.group(3)))
        if not self.duration or not self.timescale:
            raise BreakdownError(f"{path} has no duration or timescale")
        if not self.pins:
            raise BreakdownError(f"{path} has no nets below scope {'/'.join(scope)}")

    def toggles(self, instance, pin):
        if (instance, pin) not in self.pins:
            raise BreakdownError(f"no activity of {instance}/{pin} in the SAIF")
        return self.pins[(instance, pin)][1]

    def seconds(self):
        return self.duration * self.timescale


# ============================================================================
# Classification
# ============================================================================

def clock_role(cell):
    for pattern, role in CLOCK_ROLES:
        if pattern.match(cell):
            return role
    return "other"


def unit_of_name(name):
    parts = name.split(".")
    if len(parts) > 1 and parts[0].startswith("u_"):
        if parts[0] == "u_core" and len(parts) > 2:
            return ".".join(parts[:2])
        return parts[0]
    return None


def attribute_units(netlist, clocks, cells):
    """Unit of every instance outside the clock tree.

    Instances named in the RTL's hierarchy take its prefix, and the block's
    own registers the top. Cells that synthesis or the flow named go to the
    unit of the nearest named instance that they feed, found breadth first
    against the signal flow; cells feeding only ports or nothing go to the
    unit of their nearest named driver, and what neither reaches stays
    unattributed.
    """
    units = {}
    for name in cells:
        if name in clocks.cells:
            continue
        unit = unit_of_name(name)
        if unit is None and (FLOP_CELL.match(netlist.cells.get(name, "")) or name.endswith("_reg")):
            unit = TOP_UNIT
        if unit is not None:
            units[name] = unit

    def spread(sources, neighbours):
        queue = deque(sorted(sources))
        while queue:
            name = queue.popleft()
            for other in neighbours(name):
                if other in units or other in clocks.cells or other not in netlist.cells:
                    continue
                units[other] = units[name]
                queue.append(other)

    def drivers_of(name):
        found = []
        for pin, net in sorted(netlist.pins[name].items()):
            driver = netlist.drivers.get(net)
            if driver and driver[0] != name:
                found.append(driver[0])
        return found

    def loads_of(name):
        found = []
        for pin, net in sorted(netlist.pins[name].items()):
            if netlist.drivers.get(net, (None,))[0] == name:
                found += [load for load, _ in netlist.loads.get(net, [])]
        return found

    spread([name for name in units if name in netlist.cells], drivers_of)
    spread([name for name in units if name in netlist.cells], loads_of)
    for name in cells:
        if name not in units and name not in clocks.cells:
            units[name] = PORT_UNIT
    return units


def clock_units(clocks, units):
    """Unit of each clock cell from the sinks below it.

    A leaf cell, which drives sinks itself, goes to the unit holding most of
    its sinks; any other clock cell to the one unit of every sink below it,
    or else to the shared trunk.
    """
    below = defaultdict(Counter)
    direct = defaultdict(Counter)
    for sink, record in clocks.sinks.items():
        unit = units.get(sink) or unit_of_name(sink) or TOP_UNIT
        driver = clocks.nets[record["net"]]["driver"]
        if driver:
            direct[driver][unit] += 1
        for cell in clocks.cells_above(record["net"]):
            below[cell][unit] += 1
    result = {}
    for cell in clocks.cells:
        if direct[cell]:
            result[cell] = direct[cell].most_common(1)[0][0]
        elif len(below[cell]) == 1:
            result[cell] = next(iter(below[cell]))
        else:
            result[cell] = SHARED
    return result, direct


# ============================================================================
# Tables
# ============================================================================

def rst_table(headers, rows, right=None):
    right = right if right is not None else [False] + [True] * (len(headers) - 1)
    text_rows = [[str(value) for value in row] for row in rows]
    widths = [max([len(headers[i])] + [len(row[i]) for row in text_rows]) for i in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)

    def line(values):
        cells = [value.rjust(width) if align else value.ljust(width)
                 for value, width, align in zip(values, widths, right)]
        return "  ".join(cells).rstrip()

    return "\n".join([rule, line(headers), rule] + [line(row) for row in text_rows] + [rule])


def milliwatts(value, digits=3):
    return f"{round(value, digits) + 0.0:.{digits}f}"


def percent(value, digits=1):
    return f"{100.0 * value:.{digits}f}"


# ============================================================================
# Report
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--label", required=True, help="folder under build/power")
    parser.add_argument("--rows", type=int, default=30, help="register groups listed (30)")
    parser.add_argument("--scope", default="blc_power_top/blc_tb/dut", help="SAIF scope of the block")
    options = parser.parse_args()
    folder = ROOT / "build" / "power" / options.label

    groups_sta, facts = read_summary(folder / "summary.txt")
    facts.update(read_facts(folder / "run.txt"))
    instances = read_tsv(folder / "instances.tsv")
    nets = {unescape(row["net"]): row for row in read_tsv(folder / "nets.tsv")}
    registers = read_tsv(folder / "registers.tsv")
    model_files = [folder / "cells.v", OWN_CELLS] + [SRAM_DIR / f"{name}.v" for name in SRAMS]
    netlist = Netlist(folder / "netlist.v", model_files)
    clocks = ClockNetwork(netlist)
    saif = Saif(folder / "activity.saif", options.scope.split("/"))

    power = {}
    cells = {}
    for row in instances:
        name = unescape(row["instance"])
        power[name] = [float(row[key]) for key in ("internal_mw", "switching_mw", "leakage_mw", "total_mw")]
        cells[name] = row["cell"]
    missing = [name for name in netlist.cells if name not in power]
    if missing:
        raise BreakdownError(f"{len(missing)} netlist instances have no power row, first {missing[0]}")
    total = sum(values[3] for values in power.values())

    # Fill and decap cells are in the database but not in the netlist.
    physical = [name for name in power if name not in netlist.cells]
    physical_power = [sum(power[name][i] for name in physical) for i in range(4)]
    for name in physical:
        del power[name]
    seconds = saif.seconds()
    sections = []

    def section(title, sentence, table):
        sections.append(f"{title}\n{'-' * len(title)}\n\n{sentence}\n\n{table}\n")

    # ------------------------------------------------------------------------
    # Groups
    # ------------------------------------------------------------------------
    def group_of(name):
        cell = cells[name]
        if SRAM_CELL.match(cell):
            return "SRAMs"
        if name in clocks.cells:
            return "Clock tree"
        if FLOP_CELL.match(cell):
            return "Flops"
        return "Other logic"

    group_power = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for name, values in power.items():
        record = group_power[group_of(name)]
        record[0] += 1
        record[1] += values[0]
        record[2] += values[1]
        record[3] += values[2]
    rows = []
    for group in ("Clock tree", "Flops", "SRAMs", "Other logic"):
        count, internal, switching, _ = group_power[group]
        rows.append([group, count, milliwatts(internal), milliwatts(switching),
                     milliwatts(internal + switching), percent((internal + switching) / total)])
    leakage = sum(record[3] for record in group_power.values())
    rows.append(["Leakage, all cells", len(power), "", "", milliwatts(leakage, 4), percent(leakage / total, 2)])
    if abs(physical_power[3]) > 1e-6:
        rows.append(["Fill and decap", len(physical), milliwatts(physical_power[0]), milliwatts(physical_power[1]),
                     milliwatts(physical_power[3]), percent(physical_power[3] / total)])
    rows.append(["Total", len(power), milliwatts(sum(r[1] for r in group_power.values()) + physical_power[0]),
                 milliwatts(sum(r[2] for r in group_power.values()) + physical_power[1]), milliwatts(total), "100.0"])
    section("Power by group",
            f"Dynamic power of each group and the leakage of all cells, in mW, over the whole "
            f"workload ({seconds * 1e6:.1f} us). The clock tree holds every buffer, inverter, clock "
            f"gate and clock mux on a clock net, with the switching of the nets that it drives, "
            f"and the tree's load cells. {len(physical)} fill and decap cells are left out "
            f"({physical_power[3]:.4f} mW).",
            rst_table(["Group", "Cells", "Internal", "Switching", "Dynamic", "Share (%)"], rows))

    rows = []
    for name in ("clock", "sequential", "combinational", "macro", "total"):
        internal, switching, leak, group_total = groups_sta[name]
        rows.append([name, milliwatts(internal), milliwatts(switching), milliwatts(leak, 4), milliwatts(group_total)])
    section("OpenSTA groups",
            f"OpenSTA's own grouping of the same run, in mW, as report_power gives it "
            f"(parasitics: {facts.get('parasitics', 'unknown')}).",
            rst_table(["Group", "Internal", "Switching", "Leakage", "Total"], rows))

    # ------------------------------------------------------------------------
    # Units
    # ------------------------------------------------------------------------
    units = attribute_units(netlist, clocks, list(power))
    clock_unit, direct = clock_units(clocks, units)
    unit_rows = defaultdict(lambda: {"cells": 0, "Flops": 0.0, "SRAMs": 0.0, "Other logic": 0.0,
                                     "Clock tree": 0.0, "leakage": 0.0})
    for name, values in power.items():
        group = group_of(name)
        unit = clock_unit[name] if group == "Clock tree" else units.get(name, PORT_UNIT)
        record = unit_rows[unit]
        record[group] += values[0] + values[1]
        record["leakage"] += values[2]
        if group != "Clock tree":
            record["cells"] += 1
    rows = []
    for unit, record in sorted(unit_rows.items(), key=lambda item: -sum(v for k, v in item[1].items() if k != "cells")):
        unit_total = sum(value for key, value in record.items() if key != "cells")
        rows.append([unit, record["cells"], milliwatts(record["Flops"]), milliwatts(record["SRAMs"]),
                     milliwatts(record["Other logic"]), milliwatts(record["Clock tree"]),
                     milliwatts(record["leakage"], 4), milliwatts(unit_total), percent(unit_total / total)])
    rows.append(["Total", sum(record["cells"] for record in unit_rows.values()), "", "", "", "", "",
                 milliwatts(sum(sum(power[name][:3]) for name in power)), "100.0"])
    section("Power by unit",
            "Power of each unit in mW. Cells named in the RTL hierarchy take its prefix, and cells that "
            "synthesis or the flow named go to the unit of the nearest named cell that they feed. A "
            "clock cell that drives flops goes to the unit holding most of them, and any other clock "
            "cell to the one unit below it or else to the shared trunk.",
            rst_table(["Unit", "Cells", "Flops", "SRAMs", "Logic", "Clock tree", "Leakage", "Total",
                       "Share (%)"], rows))

    # ------------------------------------------------------------------------
    # Clock gates
    # ------------------------------------------------------------------------
    counts = {(row["kind"], row["name"]): row for row in registers}
    rows = []
    for gate in clocks.gates():
        clock_toggles = saif.toggles(gate, "CLK")
        gated_toggles = saif.toggles(gate, "GCLK")
        duty = gated_toggles / clock_toggles if clock_toggles else 0.0
        sinks = clocks.gated_sinks(gate)
        flops = [name for name in sinks if FLOP_CELL.match(netlist.cells[name])]
        record = counts.get(("gate", gate))
        if record is None or int(record["cycles"]) < 2:
            change = "n/a"
        else:
            change = percent(int(record["changes"]) / (int(record["cycles"]) - 1))
        below = [cell for cell in clocks.cells if gate in clocks.cells_above(clocks.cells[cell]["input"])]
        if clocks.cells[gate]["domain"] in ("ref_a", "ref_b"):
            below = [cell for cell in clocks.cells if clocks.cells[cell]["domain"] == "core_clk"]
        below_power = sum(power[name][3] for name in [gate] + below + flops)
        rows.append([gate, clocks.cells[gate]["domain"], len(flops), percent(duty), change,
                     milliwatts(below_power)])
    section("Clock gates",
            "Each clock gate with its clock, the flops below it, the share of its clock's cycles in "
            "which it passes a pulse (enable duty, GCLK against CLK toggles in the SAIF), the share "
            "of cycles in which any of its flops changes (counted in the run at each falling edge), "
            "and the power in mW of the gate, the clock cells and the flops below it. The clock "
            "switch's two gates pass every core_clk flop.",
            rst_table(["Gate", "Clock", "Flops", "Duty (%)", "Change (%)", "Power below"], rows))

    # ------------------------------------------------------------------------
    # Ungated register groups
    # ------------------------------------------------------------------------
    rates = {}
    for domain, root in (("core_clk", clocks.core_net), ("bin_clk", "bin_clk"), ("ring_clk", "ring_clk"),
                         ("ref_a", "ref_a"), ("ref_b", "ref_b")):
        toggles = saif.pins.get(("", root), (0, 0))[1]
        rates[domain] = toggles / 2 / seconds / 1e6
    flop_groups = defaultdict(list)
    for name, sink in clocks.sinks.items():
        if FLOP_CELL.match(netlist.cells[name]) and sink["gate"] is None:
            flop_groups[(base_name(name), sink["domain"])].append(name)
    rows = []
    for (base, domain), flops in flop_groups.items():
        record = counts.get(("registers", base))
        if record is None or record["domain"] != domain or int(record["cycles"]) < 2:
            change = None
        else:
            change = int(record["changes"]) / (int(record["cycles"]) - 1)
        group_power_mw = sum(power[name][3] for name in flops)
        rows.append((group_power_mw, base, domain, len(flops), rates[domain], change))
    rows.sort(key=lambda row: (-row[0], row[1]))
    shown = rows[:options.rows]
    table_rows = [[base, domain, bits, f"{rate:.1f}", f"{bits * rate:.0f}",
                   "n/a" if change is None else percent(change), milliwatts(group_power_mw)]
                  for group_power_mw, base, domain, bits, rate, change in shown]
    rest = rows[options.rows:]
    if rest:
        table_rows.append([f"{len(rest)} further groups", "", sum(row[3] for row in rest), "", "", "",
                           milliwatts(sum(row[0] for row in rest))])
    table_rows.append(["All ungated groups", "", sum(row[3] for row in rows), "", "", "",
                       milliwatts(sum(row[0] for row in rows))])
    section("Ungated registers",
            f"Flops on an ungated clock grouped by register name, largest power first. The change "
            f"column is the exact share of the clock's cycles in which any bit of the group changes, "
            f"counted in the run at each falling edge of the clock. MHz is the clock's mean rate over "
            f"the run, so core_clk's mixes its time on ref_a and on ref_b. The power is the flops' "
            f"own, their clock pins included, in mW. {len(rows)} groups in all.",
            rst_table(["Register", "Clock", "Bits", "MHz", "Bits x MHz", "Change (%)", "Power"],
                      table_rows))

    # ------------------------------------------------------------------------
    # Clock tree composition
    # ------------------------------------------------------------------------
    leaf_cells = {cell for cell in clocks.cells if direct[cell]}
    by_type = defaultdict(lambda: [0, 0, 0, 0.0, 0.0])
    for cell, record in clocks.cells.items():
        entry = by_type[netlist.cells[cell]]
        entry[0] += 1
        if cell in leaf_cells:
            entry[1] += 1
        if not record["output"] or not netlist.loads.get(record["output"]):
            entry[2] += 1
        entry[3] += power[cell][0] + power[cell][1]
        entry[4] += power[cell][2]
    rows = []
    for cell_type, (count, leaves, dummies, dynamic, leak) in sorted(by_type.items(), key=lambda item: -item[1][3]):
        rows.append([cell_type, clock_role(cell_type), count, leaves, dummies, milliwatts(dynamic),
                     milliwatts(leak, 5)])
    rows.append(["Total", "", len(clocks.cells), len(leaf_cells), sum(entry[2] for entry in by_type.values()),
                 milliwatts(sum(entry[3] for entry in by_type.values())),
                 milliwatts(sum(entry[4] for entry in by_type.values()), 5)])
    section("Clock tree cells",
            "Clock cells by type, with the leaves (cells that drive flops or SRAM clock pins), the "
            "cells whose output drives nothing (load cells), and their dynamic and leakage power in mW.",
            rst_table(["Cell", "Role", "Count", "Leaves", "No load", "Dynamic", "Leakage"], rows))

    rows = []
    for domain in DOMAINS:
        sinks = [record for record in clocks.sinks.values() if record["domain"] == domain]
        if not sinks:
            continue
        levels = [record["level"] for record in sinks]
        switch = ""
        if domain == "core_clk":
            switch = ", ".join(f"{port} {clocks.switch_levels[port]}" for port in ("ref_a", "ref_b"))
        srams = sum(1 for name in clocks.sinks if clocks.sinks[name]["domain"] == domain
                    and SRAM_CELL.match(netlist.cells[name]))
        histogram = Counter(levels)
        spread = ", ".join(f"{level}: {histogram[level]}" for level in sorted(histogram))
        rows.append([domain, switch or "none", len(sinks) - srams, srams, min(levels),
                     f"{sum(levels) / len(levels):.1f}", max(levels), f"{rates[domain]:.1f}", spread])
    section("Clock tree levels",
            "Cells between each clock's root and its sinks. core_clk counts from the core mux's "
            "output, which ref_a and ref_b reach through the switch cells given; the other clocks "
            "count from their port. The last column gives the number of sinks at each level.",
            rst_table(["Clock", "Switch cells", "Flops", "SRAMs", "Min", "Mean", "Max", "MHz",
                       "Sinks by level"], rows, right=[False, False] + [True] * 6 + [False]))

    fanouts = defaultdict(Counter)
    for cell in leaf_cells:
        fanout = sum(direct[cell].values())
        for low, high in FANOUT_BINS:
            if low <= fanout <= high:
                fanouts[clocks.cells[cell]["domain"]][(low, high)] += 1
    present = [domain for domain in DOMAINS if fanouts[domain]]
    rows = []
    for low, high in FANOUT_BINS:
        label = str(low) if low == high else (f"{low} to {high}" if high < 10 ** 6 else f"{low} or more")
        counts_row = [fanouts[domain][(low, high)] for domain in present]
        rows.append([label] + counts_row + [sum(counts_row)])
    rows.append(["Leaves"] + [sum(fanouts[domain].values()) for domain in present] + [len(leaf_cells)])
    section("Leaf fanout",
            "Leaf cells by the number of flops and SRAM clock pins that each drives.",
            rst_table(["Sinks"] + present + ["All"], rows))

    rows = []
    missing_nets = []
    total_pin = total_wire = 0.0
    domain_caps = defaultdict(lambda: [0, 0.0, 0.0])
    for net, record in clocks.nets.items():
        row = nets.get(net)
        if row is None:
            missing_nets.append(net)
            continue
        pin_ff = float(row["pin_ff"])
        wire_ff = float(row["wire_ff"])
        entry = domain_caps[record["domain"]]
        entry[0] += 1
        entry[1] += pin_ff
        entry[2] += wire_ff
    if missing_nets:
        raise BreakdownError(f"{len(missing_nets)} clock nets are not in nets.tsv, first {missing_nets[0]}")
    switching = defaultdict(float)
    for cell, record in clocks.cells.items():
        switching[record["domain"]] += power[cell][1]
    for domain in DOMAINS:
        if domain not in domain_caps:
            continue
        count, pin_ff, wire_ff = domain_caps[domain]
        total_pin += pin_ff
        total_wire += wire_ff
        rows.append([domain, count, f"{pin_ff / 1e3:.2f}", f"{wire_ff / 1e3:.2f}",
                     f"{(pin_ff + wire_ff) / 1e3:.2f}", milliwatts(switching[domain])])
    rows.append(["Total", len(clocks.nets), f"{total_pin / 1e3:.2f}", f"{total_wire / 1e3:.2f}",
                 f"{(total_pin + total_wire) / 1e3:.2f}", milliwatts(sum(switching.values()))])
    section("Clock net capacitance",
            "Capacitance of the clock nets in pF, pin and wire, and the switching power of the nets "
            "that clock cells drive, in mW. Nets driven by a port carry no switching power in OpenSTA.",
            rst_table(["Clock", "Nets", "Pin", "Wire", "Total", "Switching"], rows))

    title = f"Power breakdown, {options.label}"
    heading = (f"{title}\n{'=' * len(title)}\n\n"
               f"{facts.get('database', 'Database unknown')} at the typical corner (1.2 V, 25 C), "
               f"{facts.get('parasitics', 'parasitics unknown')}, {total:.3f} mW in all. Activity of "
               f"{facts.get('workload', 'the workload')} over {seconds * 1e6:.1f} us, with "
               f"{facts.get('annotated_pct', '?')}% of pins annotated from the SAIF.\n")
    text = heading + "\n" + "\n".join(sections)
    (folder / "breakdown.txt").write_text(text)
    print(text)


if __name__ == "__main__":
    try:
        main()
    except (RunError, BreakdownError, OSError, ValueError) as error:
        print(f"POWER-BREAKDOWN FAIL {error}")
        sys.exit(1)
