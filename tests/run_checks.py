#!/usr/bin/env python3
# ============================================================================
# run_checks.py  Project's own simulation checks, one verdict each
# ============================================================================

import subprocess
import sys
from pathlib import Path

ROOT   = Path(__file__).resolve().parents[1]
CHECKS = [
    ("clock_switch", ["tests/clock_switch/run.py"]),
    ("four_state",   ["tests/four_state/run.py"]),
]


def main():
    failed = []
    for name, command in CHECKS:
        result = subprocess.run([sys.executable] + command, cwd=ROOT)
        verdict = "PASS" if result.returncode == 0 else "FAIL"
        print(f"CHECK {name} {verdict}")
        if result.returncode != 0:
            failed.append(name)
    print(f"{len(CHECKS) - len(failed)} passed, {len(failed)} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
