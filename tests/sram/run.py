#!/usr/bin/env python3
# ============================================================================
# run.py  Unit test of the three SRAM wrappers
# ============================================================================

# The test runs on the wrappers of the RTL with the kit's functional SRAM
# models. --fault NAME runs it on a copy of one wrapper with that fault
# planted, and the test must then fail. The exit status is 1 when a check
# fails and 2 when the fault cannot be planted or the bench does not compile,
# so that make counts only a failed check as the fault found.

import argparse
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT      = Path(__file__).resolve().parents[2]
RTL       = ROOT / "rtl"
GATE      = RTL / "blc_clock_gate.sv"
CELLS     = ROOT / "tb" / "models" / "sg13g2_cells.v"
BENCH     = Path(__file__).resolve().parent / "blc_sram_unit_tb.sv"
SRAM_DIR  = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
SIZES     = ["512x64", "512x32", "512x16"]
TIMEOUT_S = 120

# ============================================================================
# Faults
# ============================================================================
# Each fault names the wrapper, the text that it replaces and the new text.
FAULTS = {
    "read-gate-open": (
        "512x16",
        ".enable      (read_done),",
        ".enable      (1'b1),",
    ),
    "enable-high": (
        "512x32",
        ".A_MEN       (enable & ~test_mode),",
        ".A_MEN       (~test_mode),",
    ),
    "gate-after-write": (
        "512x32",
        "read_done <= macro_read;",
        "read_done <= enable & ~test_mode;",
    ),
}


def wrapper_path(size: str) -> Path:
    return RTL / f"blc_sram_{size}.sv"


def faulty_wrapper(name: str, folder: Path) -> tuple[str, Path]:
    size, original, replacement = FAULTS[name]
    source = wrapper_path(size).read_text()
    if source.count(original) != 1:
        print(f"sram: fault {name}, '{original}' was not found once in the {size} wrapper")
        sys.exit(2)
    target = folder / wrapper_path(size).name
    target.write_text(source.replace(original, replacement))
    return size, target


def main():
    parser = argparse.ArgumentParser(description="unit test of the SRAM wrappers")
    parser.add_argument("--fault", choices=sorted(FAULTS),
                        help="run on a copy of one wrapper with this fault planted")
    parser.add_argument("--seed", type=int, default=1, help="stimulus seed")
    options = parser.parse_args()

    with tempfile.TemporaryDirectory() as work:
        folder   = Path(work)
        wrappers = {size: wrapper_path(size) for size in SIZES}
        if options.fault:
            size, copy = faulty_wrapper(options.fault, folder)
            wrappers[size] = copy

        # Compile
        binary = folder / "blc_sram_unit_tb.vvp"
        models = [SRAM_DIR / f"RM_IHPSG13_1P_{size}_c2_bm_bist.v" for size in SIZES]
        models.append(SRAM_DIR / "RM_IHPSG13_1P_core_behavioral_bm_bist.v")
        command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "blc_sram_unit_tb", "-o", str(binary)]
        command += [str(path) for path in list(wrappers.values()) + [GATE, CELLS] + models + [BENCH]]
        result = subprocess.run(command, capture_output=True, text=True, timeout=TIMEOUT_S)
        if result.returncode != 0:
            print(result.stdout + result.stderr)
            print("sram: compile FAIL")
            sys.exit(2)

        # Run
        result = subprocess.run(["vvp", "-n", str(binary), f"+seed={options.seed}"],
                                capture_output=True, text=True, timeout=TIMEOUT_S)
        print(result.stdout, end="")
        counts = re.findall(r"^(\d+) passed, (\d+) failed$", result.stdout, re.MULTILINE)
        passed, failed = (int(n) for n in counts[-1]) if counts else (0, 1)
        if result.returncode != 0 and failed == 0:
            failed = 1

    label = f"fault {options.fault}" if options.fault else "clean wrappers"
    print(f"sram: {label}, seed {options.seed}, {passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
