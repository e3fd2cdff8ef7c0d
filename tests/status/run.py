#!/usr/bin/env python3
# ============================================================================
# run.py  Unit test of STATUS bit 9 in the core control
# ============================================================================

# The test runs on the core control of the RTL. --broken runs it on a
# copy in which a clear of bit 9 wins over an event in the same cycle, and
# the test must then fail.

import argparse
import re
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT      = Path(__file__).resolve().parents[2]
CONTROL   = ROOT / "rtl" / "blc_core_control.sv"
GATE      = ROOT / "rtl" / "blc_clock_gate.sv"
CELLS     = ROOT / "tb" / "models" / "sg13g2_cells.v"
BENCH     = Path(__file__).resolve().parent / "blc_status_unit_tb.sv"
TIMEOUT_S = 120

EVENT_WINS = "clipped_seen   <= table_clipped    | (clipped_seen   & ~status_clear[3]);"
CLEAR_WINS = "clipped_seen   <= (table_clipped   | clipped_seen)   & ~status_clear[3];"


def broken_control(folder: Path) -> Path:
    source = CONTROL.read_text()
    if source.count(EVENT_WINS) != 1:
        raise SystemExit("broken copy of the core control: the bit 9 update was not found once")
    target = folder / "blc_core_control.sv"
    target.write_text(source.replace(EVENT_WINS, CLEAR_WINS))
    return target


def main():
    parser = argparse.ArgumentParser(description="unit test of STATUS bit 9")
    parser.add_argument("--broken", action="store_true",
                        help="run on a copy where a clear wins over an event in its cycle")
    options = parser.parse_args()

    with tempfile.TemporaryDirectory() as work:
        folder = Path(work)
        control = broken_control(folder) if options.broken else CONTROL

        # Compile
        binary = folder / "blc_status_unit_tb.vvp"
        command = ["iverilog", "-g2012", "-s", "blc_status_unit_tb", "-o", str(binary),
                   str(control), str(GATE), str(CELLS), str(BENCH)]
        result = subprocess.run(command, capture_output=True, text=True, timeout=TIMEOUT_S)
        if result.returncode != 0:
            print(result.stdout + result.stderr)
            print("status: compile FAIL")
            sys.exit(1)

        # Run
        result = subprocess.run(["vvp", "-n", str(binary)], capture_output=True, text=True,
                                timeout=TIMEOUT_S)
        print(result.stdout, end="")
        counts = re.findall(r"^(\d+) passed, (\d+) failed$", result.stdout, re.MULTILINE)
        passed, failed = (int(n) for n in counts[-1]) if counts else (0, 1)
        if result.returncode != 0 and failed == 0:
            failed = 1

    if options.broken:
        print("status: the copy in which a clear wins was tested")
    print(f"status: {passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
