#!/usr/bin/env python3
# ============================================================================
# run.py  Unit test of the reset synchronizer and its bypass
# ============================================================================

# The test runs on the reset synchronizer of the RTL. --fault NAME runs it on
# a copy with that fault planted in the bypass, and the test must then fail.
# The exit status is 1 when a check fails and 2 when the fault cannot be
# planted or the bench does not compile, so that make counts only a failed
# check as the fault found.

import argparse
import re
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT       = Path(__file__).resolve().parents[2]
RESET_SYNC = ROOT / "rtl" / "blc_reset_sync.sv"
SYNC       = ROOT / "rtl" / "blc_sync.sv"
CELLS      = ROOT / "tb" / "models" / "sg13g2_cells.v"
BENCH      = Path(__file__).resolve().parent / "blc_reset_sync_unit_tb.sv"
TIMEOUT_S  = 120

# ============================================================================
# Faults
# ============================================================================
# Each fault names the text of the bypass select that it replaces and the new
# text. select-low is the select held at 0, so that test mode takes the
# domain reset from the synchronizer. no-bypass is the select held at 1, so
# that operation takes it from the port.
SELECT = ".S  (test_mode),"
FAULTS = {
    "select-low": (SELECT, ".S  (1'b0),"),
    "no-bypass":  (SELECT, ".S  (1'b1),"),
}


def faulty_reset_sync(name: str, folder: Path) -> Path:
    original, replacement = FAULTS[name]
    source = RESET_SYNC.read_text()
    if source.count(original) != 1:
        print(f"reset_sync: fault {name}, '{original}' was not found once in {RESET_SYNC.name}")
        sys.exit(2)
    target = folder / RESET_SYNC.name
    target.write_text(source.replace(original, replacement))
    return target


def main():
    parser = argparse.ArgumentParser(description="unit test of the reset synchronizer")
    parser.add_argument("--fault", choices=sorted(FAULTS),
                        help="run on a copy of the synchronizer with this fault planted")
    options = parser.parse_args()

    with tempfile.TemporaryDirectory() as work:
        folder     = Path(work)
        reset_sync = faulty_reset_sync(options.fault, folder) if options.fault else RESET_SYNC

        # Compile
        binary  = folder / "blc_reset_sync_unit_tb.vvp"
        command = ["iverilog", "-g2012", "-s", "blc_reset_sync_unit_tb", "-o", str(binary),
                   str(SYNC), str(reset_sync), str(CELLS), str(BENCH)]
        result = subprocess.run(command, capture_output=True, text=True, timeout=TIMEOUT_S)
        if result.returncode != 0:
            print(result.stdout + result.stderr)
            print("reset_sync: compile FAIL")
            sys.exit(2)

        # Run
        result = subprocess.run(["vvp", "-n", str(binary)], capture_output=True, text=True,
                                timeout=TIMEOUT_S)
        print(result.stdout, end="")
        counts = re.findall(r"^(\d+) passed, (\d+) failed$", result.stdout, re.MULTILINE)
        passed, failed = (int(n) for n in counts[-1]) if counts else (0, 1)
        if result.returncode != 0 and failed == 0:
            failed = 1

    label = f"fault {options.fault}" if options.fault else "clean synchronizer"
    print(f"reset_sync: {label}, {passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
