#!/usr/bin/env python3
# ============================================================================
# run_checks.py  Project's own simulation checks, one verdict each
# ============================================================================

# The scan shift simulation compares every chain with the lengths that the
# flow's scan stitching reports.

import argparse
import os
import subprocess
import sys
import time
from pathlib import Path

ROOT    = Path(__file__).resolve().parents[1]
LENGTHS = ROOT / "build/flow/reports/4_scan_chains.txt"
CHECKS  = [
    ("clock_switch", [str(ROOT / "tests/clock_switch/run.py")]),
    ("four_state",   [str(ROOT / "tests/four_state/run.py")]),
]


def main():
    parser = argparse.ArgumentParser(description="the project's own simulation checks")
    parser.add_argument("--scan-netlist", type=Path,
                        help="placed or final .odb, or its netlist, for the scan shift simulation")
    parser.add_argument("--lengths", type=Path, default=LENGTHS,
                        help="expected chain lengths, rows of 'chain flops' (default: the flow's "
                             "chain report)")
    options = parser.parse_args()

    # The scan shift simulation needs a placed design, so it runs only when asked.
    checks = list(CHECKS)
    if options.scan_netlist is not None:
        checks.append(("scan_shift", [str(ROOT / "tests/scan_shift/run.py"), str(options.scan_netlist.resolve()),
                                      "--lengths", os.path.abspath(options.lengths)]))

    failed = []
    for name, command in checks:
        start = time.monotonic()
        result = subprocess.run([sys.executable] + command, cwd=ROOT)
        verdict = "PASS" if result.returncode == 0 else "FAIL"
        print(f"CHECK {name} {verdict} in {time.monotonic() - start:.0f} s")
        if result.returncode != 0:
            failed.append(name)
    print(f"{len(checks) - len(failed)} passed, {len(failed)} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
