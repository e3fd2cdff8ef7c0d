#!/usr/bin/env python3
# ============================================================================
# check_abstract.py  Abstract LEF against the final DEF and plan
# ============================================================================
"""Hold the block's abstract LEF to its DEF and to the pin and layer plan,
and exit non-zero on any violation."""

import argparse
import fnmatch
import pathlib
import re
import subprocess
import sys

SETTINGS = ["corner_block", "core_margin_x", "core_margin_y", "pin_layer_west", "pin_layer_south"]
SUPPLY_LAYER = "TopMetal1"
CHIP_LAYER = "TopMetal2"
OBSTRUCTED = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]

# Pin sides of the plan, in its order
WEST_PORTS = ["err_*", "corr_*", "bin_clk", "bin_rst_n"]
RING_PORTS = ["ring_*"]
CORNER_SOUTH_PORTS = ["ref_a", "ref_b", "rst_n", "test_mode", "scan_en"]
CORNER_WEST_PORTS = ["scan_in*", "scan_out*"]

failures = []


def check(condition, message):
    if not condition:
        failures.append(message)


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def read_settings(config):
    script = f"source {config}\n" + "".join(
        'puts "%s\\t[string map [list \\n { }] $%s]"\n' % (name, name) for name in SETTINGS)
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode:
        sys.exit(f"check_abstract: cannot read {config}: {result.stderr.strip()}")
    settings = {}
    for line in result.stdout.splitlines():
        name, value = line.split("\t", 1)
        settings[name] = value.split()
    return settings


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------
def read_lef(path):
    """Size, pins {name: {direction, use, shapes [(layer, box)]}} and obstructions."""
    text = path.read_text()
    macro = re.search(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M)
    if not macro:
        sys.exit(f"check_abstract: no MACRO in {path}")
    body = macro.group(2)
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
    origin = re.search(r"ORIGIN\s+([-\d.]+)\s+([-\d.]+)", body)
    pins = {}
    for match in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1\s*$", body, re.S | re.M):
        name, pin_body = match.groups()
        direction = re.search(r"DIRECTION (\w+)", pin_body)
        use = re.search(r"USE (\w+)", pin_body)
        pins[name] = {
            "direction": direction.group(1) if direction else "",
            "use": use.group(1) if use else "SIGNAL",
            "shapes": shapes(pin_body),
        }
    obstruction = re.search(r"^\s*OBS(.*?)^\s*END\s*$", body, re.S | re.M)
    return {
        "name": macro.group(1),
        "size": tuple(float(value) for value in size.groups()) if size else None,
        "origin": tuple(float(value) for value in origin.groups()) if origin else (0.0, 0.0),
        "pins": pins,
        "obstructions": shapes(obstruction.group(1)) if obstruction else [],
    }


def shapes(text):
    found, layer = [], None
    for line in text.splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            found.append((layer, tuple(float(value) for value in words[1:5])))
    return found


def read_def(path):
    """Die box in microns and the design's ports {name: use}."""
    text = path.read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(
        r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    ports = {}
    for entry in section.group(1).split(";\n"):
        name = re.search(r"^\s*-\s+(\S+)", entry)
        if name:
            use = re.search(r"\+ USE (\w+)", entry)
            ports[name.group(1).replace("\\", "")] = use.group(1) if use else "SIGNAL"
    return die, ports


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
def check_outline(lef, die):
    width, height = die[2] - die[0], die[3] - die[1]
    check(lef["size"] is not None, "abstract has no SIZE")
    if lef["size"]:
        check(abs(lef["size"][0] - width) < 0.001 and abs(lef["size"][1] - height) < 0.001,
              f"abstract size {lef['size'][0]} x {lef['size'][1]} um is not the die's {width} x {height} um")
    check(lef["origin"] == (-die[0], -die[1]), f"abstract origin {lef['origin']} does not put the die at 0 0")


def check_signal_pins(lef, ports, die, settings):
    corner_x = float(settings["core_margin_x"][0]) + float(settings["corner_block"][0])
    corner_y = float(settings["core_margin_y"][0]) + float(settings["corner_block"][1])
    west_layer, south_layer = settings["pin_layer_west"][0], settings["pin_layer_south"][0]
    width, height = die[2] - die[0], die[3] - die[1]
    signals = sorted(name for name, use in ports.items() if use not in ("POWER", "GROUND"))
    for name in signals:
        pin = lef["pins"].get(name)
        if not pin or not pin["shapes"]:
            failures.append(f"port {name} has no pin in the abstract")
            continue
        layer, (x1, y1, x2, y2) = pin["shapes"][0]
        on_west = x1 == 0.0
        on_south = y1 == 0.0
        x, y = (x1 + x2) / 2, (y1 + y2) / 2
        if matches(name, WEST_PORTS):
            check(on_west and corner_y < y < height and layer == west_layer,
                  f"port {name} is not on the west edge above the corner block on {west_layer}")
        elif matches(name, RING_PORTS):
            check(on_south and corner_x < x < width and layer == south_layer,
                  f"port {name} is not on the south edge east of the corner block on {south_layer}")
        elif matches(name, CORNER_SOUTH_PORTS):
            check(on_south and x < corner_x and layer == south_layer,
                  f"port {name} is not on the south edge at the south-west corner")
        elif matches(name, CORNER_WEST_PORTS):
            check(on_west and y < corner_y and layer == west_layer,
                  f"port {name} is not on the west edge at the south-west corner")
        else:
            failures.append(f"port {name} has no planned side")
    extra = sorted(name for name, pin in lef["pins"].items()
                   if pin["use"] not in ("POWER", "GROUND") and name not in ports)
    check(not extra, f"abstract pins not in the design: {' '.join(extra)}")
    return len(signals)


def check_supply_pins(lef, ports):
    supplies = sorted(name for name, use in ports.items() if use in ("POWER", "GROUND"))
    check(len(supplies) >= 2, f"design has supplies {supplies}, expected power and ground")
    for name in supplies:
        pin = lef["pins"].get(name)
        if not pin or not pin["shapes"]:
            failures.append(f"supply {name} has no pin in the abstract")
            continue
        check(pin["use"] == ports[name], f"supply {name} is USE {pin['use']} in the abstract, {ports[name]} in the DEF")
        layers = sorted({layer for layer, _ in pin["shapes"]})
        check(layers == [SUPPLY_LAYER], f"supply {name} is on {' '.join(layers)}, not {SUPPLY_LAYER} alone")
    return supplies


def check_obstructions(lef, die):
    width, height = die[2] - die[0], die[3] - die[1]
    layers = {layer for layer, _ in lef["obstructions"]}
    for layer in OBSTRUCTED:
        boxes = [box for name, box in lef["obstructions"] if name == layer]
        if not boxes:
            failures.append(f"no obstruction on {layer}")
            continue
        covered = sum((x2 - x1) * (y2 - y1) for x1, y1, x2, y2 in boxes)
        check(covered >= 0.95 * width * height,
              f"obstruction on {layer} covers {covered / (width * height):.0%} of the die")
    check(CHIP_LAYER not in layers, f"{CHIP_LAYER} is obstructed, though the chip routes over the block")
    return sorted(layers)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--build", type=pathlib.Path, default=pathlib.Path("build/flow"))
    parser.add_argument("--lef", type=pathlib.Path)
    parser.add_argument("--def", dest="def_file", type=pathlib.Path)
    parser.add_argument("--config", default="flow/config.tcl")
    arguments = parser.parse_args()
    lef_path = arguments.lef or arguments.build / "final.lef"
    def_path = arguments.def_file or arguments.build / "final.def"
    for path in (lef_path, def_path):
        if not path.is_file():
            sys.exit(f"check_abstract: missing {path}")

    settings = read_settings(arguments.config)
    lef = read_lef(lef_path)
    die, ports = read_def(def_path)

    check_outline(lef, die)
    signals = check_signal_pins(lef, ports, die, settings)
    supplies = check_supply_pins(lef, ports)
    layers = check_obstructions(lef, die)

    print(f"abstract {lef_path}: {lef['size'][0]} x {lef['size'][1]} um, {signals} signal pins, "
          f"supplies {' '.join(supplies)} on {SUPPLY_LAYER}, obstructions on {' '.join(layers)}")
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"abstract: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
