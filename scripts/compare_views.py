#!/usr/bin/env python3
# ============================================================================
# compare_views.py  Timing views against the block's flat timing
# ============================================================================
"""Compare the hand-off timing views with flat timing of the block.

'models' sets chosen arcs of each final_MODE_CORNER.lib beside the same
figures from flat timing of that mode and corner, and fails where an arc
differs from flat timing without derates by over the tolerance. 'sdc'
sets the worst setup and hold slack under each generated SDC view beside
a reference, either flat timing under the committed constraints or a
signoff report. Either fails on a missing figure.
"""

import argparse
import bisect
import json
import pathlib
import re
import sys

MODES = ("func_a", "func_b", "shift", "capture")
MODEL_CORNERS = ("slow", "fast")
SDC_CORNERS = ("slow", "typ", "fast")
SIGNOFF_CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}

# An output arc is a table over the whole load of the pin's net. A
# top-level timer adds the pin's own capacitance, the block's wire to the
# port, to the chip's load, so the arcs are read at both together.
OUTPUT_LOAD_PF = 0.020

#   figure            ports        clock      timing type
FUNCTIONAL = (
    ("err_setup",       "err_",      "bin_clk",  "setup_rising"),
    ("err_hold",        "err_",      "bin_clk",  "hold_rising"),
    ("corr_output",     "corr_",     "bin_clk",  "rising_edge"),
    ("ring_in_setup",   "ring_in_",  "ring_clk", "setup_rising"),
    ("ring_in_hold",    "ring_in_",  "ring_clk", "hold_rising"),
    ("ring_out_output", "ring_out_", "ring_clk", "rising_edge"),
)
FIGURES = {
    "func_a": FUNCTIONAL + (("core_insertion", "ref_a", None, "max_clock_tree_path"),),
    "func_b": FUNCTIONAL + (("core_insertion", "ref_b", None, "max_clock_tree_path"),),
    "shift": (
        ("scan_in_setup",   "scan_in",   "ref_a",    "setup_rising"),
        ("scan_in_hold",    "scan_in",   "ref_a",    "hold_rising"),
        ("scan_out_output", "scan_out",  "ref_a",    "rising_edge"),
        ("core_insertion",  "ref_a",     None,       "max_clock_tree_path"),
    ),
    "capture": (
        ("err_setup",       "err_",      "ref_a",    "setup_rising"),
        ("err_hold",        "err_",      "ref_a",    "hold_rising"),
        ("ring_in_setup",   "ring_in_",  "ref_a",    "setup_rising"),
        ("ring_in_hold",    "ring_in_",  "ref_a",    "hold_rising"),
        ("scan_out_output", "scan_out",  "ref_a",    "rising_edge"),
        ("core_insertion",  "ref_a",     None,       "max_clock_tree_path"),
    ),
}

TOKEN = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{|(\w+)\s*:\s*"?([^";]*)"?\s*;|(\w+)\s*\(\s*"([^)]*)"\s*\)\s*;|(\})')


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------
def read_arcs(path):
    """Every timing() group of the model as a dict, with its pin's name
    and capacitance."""
    text = re.sub(r"/\*.*?\*/", "", path.read_text(), flags=re.S)
    stack, arcs, pin, arc, table = [], [], None, None, None
    capacitance = {}
    for match in TOKEN.finditer(text):
        group, argument, key, value, complex_key, complex_value, close = match.groups()
        if group:
            stack.append(group)
            if group == "pin":
                pin = argument.strip('" ')
            elif group == "timing":
                arc = {"pin": pin}
            elif arc is not None:
                table = arc.setdefault(group, {})
        elif key and arc is not None:
            arc[key] = value.strip()
        elif key == "capacitance" and stack and stack[-1] == "pin":
            capacitance[pin] = float(value)
        elif complex_key and table is not None:
            table[complex_key] = [float(number) for number in complex_value.replace('"', "").split(",")]
        elif close:
            ended = stack.pop() if stack else None
            if ended == "timing":
                arc["capacitance"] = capacitance.get(pin, 0.0)
                arcs.append(arc)
                arc = None
            elif arc is not None and ended not in ("pin",):
                table = None
    return arcs


def table_value(table, load):
    values = table["values"]
    if "index_1" not in table or len(values) == 1:
        return values[0]
    index = table["index_1"]
    at = min(max(bisect.bisect_left(index, load), 1), len(index) - 1)
    low, high = index[at - 1], index[at]
    return values[at - 1] + (values[at] - values[at - 1]) * (load - low) / (high - low)


def model_figure(arcs, ports, clock, timing_type):
    found = []
    for arc in arcs:
        if not arc["pin"].startswith(ports) or arc.get("timing_type") != timing_type:
            continue
        if clock and arc.get("related_pin") != clock:
            continue
        for name in ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall"):
            if name in arc:
                found.append(table_value(arc[name], OUTPUT_LOAD_PF + arc["capacitance"]))
    return max(found) if found else None


def read_tsv(path):
    figures = {}
    if path.exists():
        for line in path.read_text().splitlines():
            fields = line.split("\t")
            figures[tuple(fields[:-1])] = None if fields[-1] == "-" else float(fields[-1])
    return figures


def number(value, digits=3):
    return "-" if value is None else f"{value:.{digits}f}"


# ----------------------------------------------------------------------------
# Models against flat timing
# ----------------------------------------------------------------------------
def compare_models(build, tolerance_ps):
    reports = build / "reports"
    lines = ["Timing models against flat timing (ns); flat is the mode's SDC without the port",
             "driver, with derates as signed off and without them as write_timing_model writes.",
             f"Output arcs are read at {OUTPUT_LOAD_PF * 1000:.0f} fF plus the pin's own capacitance.", ""]
    header = f"{'mode':<7} {'corner':<6} {'figure':<16} {'model':>8} {'flat':>8} {'model-flat':>10} {'flat 1.0':>8} {'model-flat 1.0':>14}"
    lines += [header, "-" * len(header)]
    failed = []
    for mode in MODES:
        for corner in MODEL_CORNERS:
            library = build / f"final_{mode}_{corner}.lib"
            arcs_file = reports / f"final_{mode}_{corner}_arcs.tsv"
            if not library.exists() or not arcs_file.exists():
                failed.append(f"{mode} {corner}: no model or no read-back")
                continue
            arcs = read_arcs(library)
            read_back = len(arcs_file.read_text().splitlines())
            if read_back != len(arcs):
                failed.append(f"{mode} {corner}: {len(arcs)} timing groups in the file, {read_back} arc sets read back")
            flat = read_tsv(reports / f"final_{mode}_{corner}_flat.tsv")
            underated = read_tsv(reports / f"final_{mode}_{corner}_flat_underated.tsv")
            for figure, ports, clock, timing_type in FIGURES[mode]:
                model = model_figure(arcs, ports, clock, timing_type)
                derated = flat.get((figure,))
                plain = underated.get((figure,))
                difference = None if model is None or derated is None else model - derated
                plain_difference = None if model is None or plain is None else model - plain
                lines.append(f"{mode:<7} {corner:<6} {figure:<16} {number(model):>8} {number(derated):>8} "
                             f"{number(difference):>10} {number(plain):>8} {number(plain_difference):>14}")
                if plain_difference is None:
                    failed.append(f"{mode} {corner} {figure}: figure missing")
                elif abs(plain_difference) * 1000 > tolerance_ps:
                    failed.append(f"{mode} {corner} {figure}: model {plain_difference * 1000:+.1f} ps "
                                  "from flat timing without derates")
    return lines, failed


# ----------------------------------------------------------------------------
# SDC views against a reference
# ----------------------------------------------------------------------------
def compare_sdc(build, report, tolerance_ps):
    reports = build / "reports"
    reference_name = "signoff report" if report else "committed SDC"
    if report:
        figures = json.loads(report.read_text())["figures"]
    lines = [f"SDC views against the {reference_name} (worst slack, ns)", ""]
    header = f"{'mode':<7} {'corner':<6} {'check':<6} {'view':>10} {'reference':>10} {'difference ps':>14}"
    lines += [header, "-" * len(header)]
    failed = []
    notes = []
    worst = {}
    for mode in MODES:
        for corner in SDC_CORNERS:
            view = read_tsv(reports / f"8_view_generated_{mode}_{corner}.tsv")
            committed = read_tsv(reports / f"8_view_committed_{mode}_{corner}.tsv")
            for check in ("setup", "hold"):
                value = view.get((mode, corner, check))
                if report:
                    reference = figures.get(f"{check}_slack_{mode}_{SIGNOFF_CORNERS[corner]}_ns")
                else:
                    reference = committed.get((mode, corner, check))
                difference = None if value is None or reference is None else (value - reference) * 1000
                lines.append(f"{mode:<7} {corner:<6} {check:<6} {number(value, 4):>10} {number(reference, 4):>10} "
                             f"{number(difference, 1):>14}")
                if difference is None:
                    failed.append(f"{mode} {corner} {check}: figure missing")
                    continue
                if abs(difference) > tolerance_ps:
                    notes.append(f"note: {mode} {corner} {check}: {difference:.1f} ps apart at this corner")
                pair = worst.setdefault((mode, check), [value, reference])
                pair[0] = min(pair[0], value)
                pair[1] = min(pair[1], reference)

    # The bar is each mode's worst setup and hold over the corners. A
    # budget that counts from the mean clock arrival follows a register
    # that sign-off picks at each corner on its own, and one SDC names one
    # register, so a single corner may differ where it is not the worst.
    lines += ["", f"{'mode':<7} {'worst':<6} {'view':>10} {'reference':>10} {'difference ps':>14}"]
    for mode in MODES:
        for check in ("setup", "hold"):
            if (mode, check) not in worst:
                failed.append(f"{mode} worst {check}: figure missing")
                continue
            value, reference = worst[(mode, check)]
            difference = (value - reference) * 1000
            lines.append(f"{mode:<7} {check:<6} {value:>10.4f} {reference:>10.4f} {difference:>14.1f}")
            if abs(difference) > tolerance_ps:
                failed.append(f"{mode} worst {check}: {difference:.1f} ps apart")
    return lines + [""] + notes, failed


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("what", choices=("models", "sdc"))
    parser.add_argument("--build", type=pathlib.Path, default=pathlib.Path("build/flow"))
    parser.add_argument("--report", type=pathlib.Path, help="signoff report.json to compare the SDC views with")
    parser.add_argument("--tolerance-ps", type=float, default=2.0)
    parser.add_argument("--out", type=pathlib.Path)
    arguments = parser.parse_args()

    if arguments.what == "models":
        lines, failed = compare_models(arguments.build, arguments.tolerance_ps)
    else:
        lines, failed = compare_sdc(arguments.build, arguments.report, arguments.tolerance_ps)
    lines += [""] + [f"FAIL {reason}" for reason in failed] + [f"views {arguments.what}: {'FAIL' if failed else 'PASS'}"]
    text = "\n".join(lines) + "\n"
    if arguments.out:
        arguments.out.write_text(text)
    print(text, end="")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
