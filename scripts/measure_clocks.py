#!/usr/bin/env python3
# ============================================================================
# measure_clocks.py  Clock insertion, skew and utilization against budgets
# ============================================================================
"""Measure the clock trees of a built database and hold them to the plan.

Runs flow/measure_clocks.tcl in openroad for func_a and func_b at the slow
corner and fails on a figure over its limit, or when a figure is missing. A
routed stage is timed on its slow-corner parasitics, STAGE_slow.spef, and
the run fails unless both modes report that file and it carries the slow
corner's capacitance scale.
"""

import argparse
import os
import pathlib
import re
import subprocess
import sys

# ----------------------------------------------------------------------------
# Budgets
# ----------------------------------------------------------------------------
#   figure                   limit (ns)
CORE_INSERTION = 2.7
CORE_SKEW = 0.6
BIN_WEST_SKEW = 0.5
START_UTILIZATION = 0.52
START_TOLERANCE = 0.01

MODES = ("func_a", "func_b")
CONFIG = pathlib.Path("flow/config.tcl")


def measure(build, stage, mode, parasitics, threads):
    environment = dict(os.environ, FLOW_DIR=str(build), STAGE=stage, MODE=mode,
                       PARASITICS=parasitics, THREADS=str(threads),
                       OMP_NUM_THREADS=str(threads))
    command = ["openroad", "-no_init", "-threads", str(threads), "-exit",
               "flow/measure_clocks.tcl"]
    try:
        result = subprocess.run(command, env=environment, capture_output=True,
                                text=True, timeout=1200)
    except (OSError, subprocess.TimeoutExpired) as error:
        sys.exit(f"measure_clocks: cannot run openroad: {error}")
    figures = {}
    for line in result.stdout.splitlines():
        match = re.match(r"CLOCK (\S+) (\S+)(?: (\S+))?", line)
        if match:
            figures[match.group(1)] = (float(match.group(2)), match.group(3) or "")
    if result.returncode != 0 or not figures:
        tail = "\n".join((result.stdout + result.stderr).splitlines()[-15:])
        sys.exit(f"measure_clocks: openroad failed on {stage} in {mode}\n{tail}")
    return figures


def slow_scale():
    match = re.search(r"^set extraction_scale\s+\{([^}]*)\}", CONFIG.read_text(), re.MULTILINE)
    if not match:
        sys.exit(f"measure_clocks: no extraction_scale in {CONFIG}")
    words = match.group(1).split()
    return float(dict(zip(words[0::2], words[1::2]))["slow"])


def capacitance_unit(spef):
    with spef.open() as handle:
        for line in handle:
            match = re.match(r"\*C_UNIT\s+(\S+)\s+PF", line)
            if match:
                return float(match.group(1))
            if line.startswith("*D_NET"):
                break
    return None


def start_utilization(build):
    report = build / "reports" / "2_floorplan.txt"
    if not report.is_file():
        return None
    match = re.search(r"^utilization\s+(\S+)", report.read_text(), re.MULTILINE)
    return float(match.group(1)) if match else None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--build", type=pathlib.Path, default=pathlib.Path("build/flow"))
    parser.add_argument("--stage", default="6_cts")
    parser.add_argument("--parasitics", choices=("extracted", "placement"),
                        help="default: extracted at the final stage, else placement")
    parser.add_argument("--threads", type=int, default=8)
    arguments = parser.parse_args()
    parasitics = arguments.parasitics or ("extracted" if arguments.stage == "final" else "placement")

    if not (arguments.build / f"{arguments.stage}.odb").is_file():
        sys.exit(f"measure_clocks: no database {arguments.build}/{arguments.stage}.odb")

    # Slow-corner parasitics of a routed stage
    spef = arguments.build / f"{arguments.stage}_slow.spef"
    if parasitics == "extracted":
        if not spef.is_file():
            sys.exit(f"measure_clocks: no slow-corner parasitics {spef}")
        unit, scale = capacitance_unit(spef), slow_scale()
        if unit is None or abs(unit - scale) > 1e-6:
            sys.exit(f"measure_clocks: {spef} has a capacitance unit of {unit} PF, "
                     f"not the slow corner's {scale} PF")

    rows = []

    def check(name, value, limit, passed, where=""):
        rows.append((name, value, limit, passed, where))

    figures = {}
    for mode in MODES:
        figures[mode] = measure(arguments.build, arguments.stage, mode, parasitics, arguments.threads)

    # Parasitics that each mode reports it read
    for mode in MODES:
        extracted, where = figures[mode].get("parasitics_extracted", (None, ""))
        if parasitics == "extracted":
            if extracted != 1 or not where or pathlib.Path(where).resolve() != spef.resolve():
                sys.exit(f"measure_clocks: {mode} read {where or 'parasitics that it does not name'}, "
                         f"not the slow-corner {spef}")
        elif extracted != 0:
            sys.exit(f"measure_clocks: {mode} read extracted parasitics, not placement estimates")

    # Core clock in both functional modes
    for mode in MODES:
        found = figures[mode]
        for name in ("core_clk_insertion", "core_clk_skew", "bin_clk_west_skew",
                     "core_clk_sinks", "bin_clk_west_sinks"):
            if name not in found:
                sys.exit(f"measure_clocks: {mode} gave no figure {name}")
        if found["core_clk_sinks"][0] == 0 or found["bin_clk_west_sinks"][0] == 0:
            sys.exit(f"measure_clocks: {mode} found no sinks")
        value, where = found["core_clk_insertion"]
        check(f"{mode} core_clk insertion", value, f"<= {CORE_INSERTION}",
              value <= CORE_INSERTION, where)
        value, _ = found["core_clk_skew"]
        check(f"{mode} core_clk skew", value, f"<= {CORE_SKEW}", value <= CORE_SKEW,
              f"earliest {found['core_clk_earliest'][1]}")
        value, where = found["sram_earliest"]
        check(f"{mode} SRAM clock earliest", value, "info", True, where)
        value, _ = found["sram_insertion"]
        check(f"{mode} SRAM clock latest", value, "info", True)
        value, _ = found["bin_clk_west_skew"]
        check(f"{mode} bin_clk west skew", value, f"<= {BIN_WEST_SKEW}",
              value <= BIN_WEST_SKEW,
              f"{int(found['bin_clk_west_sinks'][0])} registers")

    # Utilization, started at 52% and grown by the tree and repair
    start = start_utilization(arguments.build)
    if start is None:
        sys.exit("measure_clocks: no floorplan utilization in reports/2_floorplan.txt")
    check("floorplan utilization", start, f"{START_UTILIZATION} +- {START_TOLERANCE}",
          abs(start - START_UTILIZATION) <= START_TOLERANCE)
    value, _ = figures["func_a"]["utilization"]
    check(f"{arguments.stage} utilization", value, "info", True)

    if parasitics == "extracted":
        source = f"{spef}, capacitance unit {capacitance_unit(spef)} PF, in both modes"
    else:
        source = "placement estimates"
    print(f"{arguments.stage}: parasitics from {source}")
    failed = 0
    print(f"{'figure':32s} {'value':>8s}  {'limit':14s} verdict")
    for name, value, limit, passed, where in rows:
        verdict = "pass" if passed else "FAIL"
        failed += not passed
        print(f"{name:32s} {value:8.3f}  {limit:14s} {verdict}  {where}")
    if failed:
        sys.exit(f"measure_clocks: {failed} figures over their limits")


if __name__ == "__main__":
    main()
