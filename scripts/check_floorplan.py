#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py  Floorplan and scan targets of the placed block
# ============================================================================
"""Hold the placed database and the flow settings to the floorplan and scan
targets, and exit non-zero on any violation."""

import argparse
import fnmatch
import math
import os
import pathlib
import subprocess
import sys

try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-no_init", "-exit", __file__, *sys.argv[1:]])

SETTINGS = [
    "core_utilization", "core_aspect", "macro_plan", "halo_hard", "corner_block",
    "scan_chain_count", "scan_exclude", "scan_swap", "signal_layer_min", "signal_layer_max",
    "pin_layer_west", "pin_layer_south", "macro_gap",
]
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
WEST_PORTS = ["err_*", "corr_*", "bin_clk", "bin_rst_n"]
RING_PORTS = ["ring_*"]
CORNER_SOUTH_PORTS = ["ref_a", "ref_b", "rst_n", "test_mode", "scan_en"]
CORNER_WEST_PORTS = ["scan_in*", "scan_out*"]

failures = []


def check(condition, message):
    if not condition:
        failures.append(message)


def read_settings(config):
    script = f"source {config}\n" + "".join(
        'puts "%s\\t[string map [list \\n { }] $%s]"\n' % (name, name) for name in SETTINGS)
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode:
        sys.exit(f"check_floorplan: cannot read {config}: {result.stderr.strip()}")
    settings = {}
    for line in result.stdout.splitlines():
        name, value = line.split("\t", 1)
        settings[name] = value.split()
    return settings


def read_block(path):
    if not path.is_file():
        sys.exit(f"check_floorplan: missing database {path}")
    database = odb.dbDatabase.create()
    odb.read_db(database, str(path))
    return database, database.getChip().getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def area(block, master):
    return microns(block, master.getWidth()) * microns(block, master.getHeight())


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
def check_settings(settings):
    top = LAYERS.index("Metal5")
    low, high = (LAYERS.index(settings[name][0]) for name in ("signal_layer_min", "signal_layer_max"))
    check(0 <= low <= high <= top, f"signal layers {LAYERS[low]}..{LAYERS[high]} leave Metal1..Metal5")
    check(float(settings["core_utilization"][0]) == 0.52, "starting utilization is not 52%")
    check(float(settings["core_aspect"][0]) == 1.5, "core aspect is not 1.5:1")
    check(int(settings["scan_chain_count"][0]) == 8, "scan chain count is not eight")


# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
def utilization(block):
    core = block.getCoreArea()
    used = sum(area(block, inst.getMaster()) for inst in block.getInsts())
    return used / (microns(block, core.dx()) * microns(block, core.dy()))


def check_outline(block, settings):
    core = block.getCoreArea()
    width, height = microns(block, core.dx()), microns(block, core.dy())
    starting = utilization(block)
    target = float(settings["core_utilization"][0])
    check(abs(starting - target) <= 0.01,
          f"floorplan utilization {starting:.3f}, target {target:.2f}")
    aspect = width / height
    check(abs(aspect - float(settings["core_aspect"][0])) <= 0.02 and width > height,
          f"core {width:.1f} x {height:.1f} um is not 1.5:1 with the long side east-west")
    return starting


def check_macros(block, settings):
    core = block.getCoreArea()
    halo = int(float(settings["halo_hard"][0]) * block.getDbUnitsPerMicron())
    grid = block.getTech().getManufacturingGrid()
    track = int(0.48 * block.getDbUnitsPerMicron())
    plan = settings["macro_plan"]
    boxes = {}
    for name, master, place, orient in zip(plan[0::4], plan[1::4], plan[2::4], plan[3::4]):
        inst = block.findInst(name)
        if inst is None:
            failures.append(f"macro {name} is missing")
            continue
        box = inst.getBBox()
        boxes[name] = box
        check(inst.getMaster().getName() == master, f"{name} is not a {master}")
        check(inst.getOrient() == orient and orient in ("R0", "MX"),
              f"{name} is {inst.getOrient()}, the plan has {orient}")
        check(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"), f"{name} is not fixed")
        check(box.xMin() % grid == 0 and box.yMin() % grid == 0,
              f"{name} is off the manufacturing grid")
        check(core.xMin() <= box.xMin() and box.xMax() <= core.xMax()
              and core.yMin() <= box.yMin() and box.yMax() <= core.yMax(), f"{name} leaves the core")
        north = core.yMax() - box.yMax() <= track
        south = box.yMin() - core.yMin() <= track
        east = core.xMax() - box.xMax() <= 2 * track
        west = box.xMin() - core.xMin() <= 2 * track
        expected = {
            "north_west": north and west, "north_mid": north, "north_east": north and east,
            "south_east": south and east, "south_mid": south,
            "under_avg0": west and not north, "under_tbl0": east and not north,
        }[place]
        check(expected, f"{name} is not at its planned place {place}")

    names = list(boxes)
    for i, first in enumerate(names):
        for second in names[i + 1:]:
            a, b = boxes[first], boxes[second]
            check(a.xMax() <= b.xMin() or b.xMax() <= a.xMin()
                  or a.yMax() <= b.yMin() or b.yMax() <= a.yMin(), f"{first} overlaps {second}")

    intruders = 0
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            continue
        cell = inst.getBBox()
        for box in boxes.values():
            if (cell.xMax() > box.xMin() - halo and cell.xMin() < box.xMax() + halo
                    and cell.yMax() > box.yMin() - halo and cell.yMin() < box.yMax() + halo):
                intruders += 1
                break
    check(intruders == 0, f"{intruders} cells lie inside a macro keep-out of {halo / block.getDbUnitsPerMicron()} um")
    return boxes


def check_pins(block, settings, boxes):
    die = block.getDieArea()
    core = block.getCoreArea()
    per_micron = block.getDbUnitsPerMicron()
    corner_x = core.xMin() + float(settings["corner_block"][0]) * per_micron
    corner_y = core.yMin() + float(settings["corner_block"][1]) * per_micron
    avg1 = boxes.get("u_core.u_avg1.u_macro")
    scr0 = boxes.get("u_core.u_scr0.u_macro")
    west_layer, south_layer = settings["pin_layer_west"][0], settings["pin_layer_south"][0]
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        pins = bterm.getBPins()
        if not pins:
            failures.append(f"port {name} has no pin")
            continue
        box = pins[0].getBoxes()[0]
        layer = box.getTechLayer().getName()
        x = (box.xMin() + box.xMax()) // 2
        y = (box.yMin() + box.yMax()) // 2
        on_west = box.xMin() == die.xMin()
        on_south = box.yMin() == die.yMin()
        check(LAYERS.index(layer) <= LAYERS.index("Metal5"), f"port {name} is on {layer}")
        if matches(name, WEST_PORTS):
            top = avg1.yMin() if avg1 else die.yMax()
            check(on_west and corner_y < y < top and layer == west_layer,
                  f"port {name} is not on the west edge between the corner block and AVG1")
        elif matches(name, RING_PORTS):
            right = scr0.xMin() if scr0 else die.xMax()
            check(on_south and corner_x < x < right and layer == south_layer,
                  f"port {name} is not on the south edge between the corner block and SCR0")
        elif matches(name, CORNER_SOUTH_PORTS):
            check(on_south and x < corner_x, f"port {name} is not at the south-west corner")
        elif matches(name, CORNER_WEST_PORTS):
            check(on_west and y < corner_y, f"port {name} is not at the south-west corner")
        else:
            failures.append(f"port {name} has no planned side")


# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
def loads_through_buffers(net):
    """Input pins and port names that a net reaches through repair buffers."""
    loads, ports, pending = [], set(), [net]
    while pending:
        current = pending.pop()
        ports.update(bterm.getName() for bterm in current.getBTerms())
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if inst.getMaster().getName().startswith(("sg13g2_buf_", "sg13g2_dlygate")):
                output = inst.findITerm("X").getNet()
                if output is not None:
                    pending.append(output)
            else:
                loads.append(iterm)
    return loads, ports


def check_scan(block, settings):
    scan_masters = set(settings["scan_swap"][1::2])
    plain_masters = set(settings["scan_swap"][0::2])
    exclude = settings["scan_exclude"]
    scan_flops = set()
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        excluded = matches(inst.getName(), exclude)
        if master in scan_masters:
            scan_flops.add(inst.getName())
            check(not excluded, f"synchronizer first stage {inst.getName()} is a scan flop")
        elif master in plain_masters:
            check(excluded, f"flop {inst.getName()} is not a scan flop")

    count = int(settings["scan_chain_count"][0])
    lengths = []
    seen = set()
    for chain in range(count):
        port = block.findBTerm(f"scan_in[{chain}]")
        net = port.getNet() if port else None
        length = 0
        reaches = False
        while net is not None:
            loads, ports = loads_through_buffers(net)
            scan_loads = [iterm for iterm in loads if iterm.getMTerm().getName() == "SCD"]
            if f"scan_out[{chain}]" in ports:
                reaches = True
                break
            gates = [iterm.getInst() for iterm in loads if iterm.getInst().getName() == f"u_scan_out_gate_{chain}"]
            if gates:
                output = gates[0].findITerm("X").getNet()
                reaches = output is not None and f"scan_out[{chain}]" in loads_through_buffers(output)[1]
                break
            if len(scan_loads) != 1:
                failures.append(f"chain {chain} has {len(scan_loads)} next flops after {length}")
                break
            inst = scan_loads[0].getInst()
            if inst.getName() in seen:
                failures.append(f"chain {chain} loops at {inst.getName()}")
                break
            seen.add(inst.getName())
            check(not matches(inst.getName(), exclude), f"chain {chain} holds {inst.getName()}")
            length += 1
            net = inst.findITerm("Q").getNet()
        check(reaches, f"chain {chain} does not end at scan_out[{chain}]")
        lengths.append(length)
    check(seen == scan_flops, f"{len(scan_flops - seen)} scan flops are in no chain")
    check(len(lengths) == count and max(lengths) - min(lengths) <= 1,
          f"chains are not balanced: {lengths}")
    return lengths


# ----------------------------------------------------------------------------
# Supply and routing layers
# ----------------------------------------------------------------------------
def check_layers(block, settings):
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                layer = box.getTechLayer().getName() if box.getTechLayer() else None
                if layer == "TopMetal2":
                    failures.append(f"supply net {net.getName()} uses TopMetal2")
                    return


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--build", type=pathlib.Path, default=pathlib.Path("build/flow"))
    parser.add_argument("--config", type=pathlib.Path, default=pathlib.Path("flow/config.tcl"))
    parser.add_argument("--floorplan", type=pathlib.Path)
    parser.add_argument("--placed", type=pathlib.Path)
    arguments = parser.parse_args()
    floorplan = arguments.floorplan or arguments.build / "2_floorplan.odb"
    placed = arguments.placed or arguments.build / "5_place.odb"

    settings = read_settings(arguments.config)
    check_settings(settings)
    _, block = read_block(floorplan)
    starting = check_outline(block, settings)
    _, block = read_block(placed)
    placed_utilization = utilization(block)
    boxes = check_macros(block, settings)
    check_pins(block, settings, boxes)
    lengths = check_scan(block, settings)
    check_layers(block, settings)

    print(f"utilization {starting:.3f} at floorplan, {placed_utilization:.3f} placed; chains {lengths}")
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"check_floorplan: {'FAIL' if failures else 'PASS'} ({len(failures)} violations)")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
