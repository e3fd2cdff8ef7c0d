#!/usr/bin/env python3
# ============================================================================
# run_checks.py  Project's own simulation checks, one verdict each
# ============================================================================

import argparse
import subprocess
import sys
from pathlib import Path

ROOT   = Path(__file__).resolve().parents[1]
CHECKS = [
    ("clock_switch", ["tests/clock_switch/run.py"]),
    ("four_state",   ["tests/four_state/run.py"]),
]


def main():
    parser = argparse.ArgumentParser(description="the project's own simulation checks")
    parser.add_argument("--scan-netlist", type=Path,
                        help="placed or final .odb, or its netlist, for the scan shift simulation")
    options = parser.parse_args()

    # The scan shift simulation needs a placed design, so it runs only when asked.
    checks = list(CHECKS)
    if options.scan_netlist is not None:
        checks.append(("scan_shift", ["tests/scan_shift/run.py", str(options.scan_netlist.resolve())]))

    failed = []
    for name, command in checks:
        result = subprocess.run([sys.executable] + command, cwd=ROOT)
        verdict = "PASS" if result.returncode == 0 else "FAIL"
        print(f"CHECK {name} {verdict}")
        if result.returncode != 0:
            failed.append(name)
    print(f"{len(checks) - len(failed)} passed, {len(failed)} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
