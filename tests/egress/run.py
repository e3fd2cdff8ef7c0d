#!/usr/bin/env python3
# ============================================================================
# run.py  Unit test of the egress reader epochs
# ============================================================================

# The test runs on the egress of the RTL. --fault NAME runs it on a copy of
# the egress with that fault planted in its epoch logic, and the test must
# then fail. The exit status is 1 when a check fails and 2 when the fault
# cannot be planted or the bench does not compile, so that make counts only a
# failed check as the fault found.

import argparse
import re
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT      = Path(__file__).resolve().parents[2]
EGRESS    = ROOT / "rtl" / "blc_egress.sv"
SYNC      = ROOT / "rtl" / "blc_sync.sv"
BENCH     = Path(__file__).resolve().parent / "blc_egress_unit_tb.sv"
TIMEOUT_S = 120

# ============================================================================
# Faults
# ============================================================================
# Each fault names the text of the egress that it replaces and the new text.
# following-bit-low holds bit 0 of the following epoch at 0, so that the
# epochs after 00 and 01 are taken as ended. following-epoch-ended takes an
# entry of the following epoch as ended, so that a new epoch's entry 0 that
# arrives before the synchronizer shows the epoch is discarded.
# stale-epoch-kept never drops the copy of the lost epoch, so that it matches
# the current epoch again four restarts on. These three are the survivors of
# the mutant draw in the egress. The other faults show that each remaining
# check can fail. ended-epoch-kept takes no entry as ended, stale-epoch-ignored
# forgets the lost epoch while seeking, restart-not-requested drops the
# restart request of a loss, start-without-marker starts a turn at entry 0
# without a marker, and answer-from-q drives Q on both outputs.
FAULTS = {
    "following-bit-low": (
        "assign epoch_following = {epoch_seen[0], ~epoch_seen[1]};",
        "assign epoch_following = {epoch_seen[0], 1'b0};",
    ),
    "following-epoch-ended": (
        "assign head_ended      = (head_epoch != epoch_seen) & (head_epoch != epoch_following);",
        "assign head_ended      = (head_epoch != epoch_seen) & 1'b1;",
    ),
    "stale-epoch-kept": (
        "stale_known && stale_epoch != epoch_seen && stale_epoch != epoch_following)",
        "stale_known && stale_epoch != epoch_seen && 1'b0)",
    ),
    "ended-epoch-kept": (
        "assign head_ended      = (head_epoch != epoch_seen) & (head_epoch != epoch_following);",
        "assign head_ended      = 1'b0;",
    ),
    "stale-epoch-ignored": (
        ": stale_known & head_epoch == stale_epoch));",
        ": 1'b0));",
    ),
    "restart-not-requested": (
        "restart_toggle <= ~restart_toggle;",
        "restart_toggle <= restart_toggle;",
    ),
    "start-without-marker": (
        "assign start   = seeking & marker & queue_valid",
        "assign start   = seeking & queue_valid",
    ),
    "answer-from-q": (
        "answer_i     <= head_i;",
        "answer_i     <= head_q;",
    ),
}


def faulty_egress(name: str, folder: Path) -> Path:
    original, replacement = FAULTS[name]
    source = EGRESS.read_text()
    if source.count(original) != 1:
        print(f"egress: fault {name}, '{original}' was not found once in {EGRESS.name}")
        sys.exit(2)
    target = folder / EGRESS.name
    target.write_text(source.replace(original, replacement))
    return target


def main():
    parser = argparse.ArgumentParser(description="unit test of the egress reader epochs")
    parser.add_argument("--fault", choices=sorted(FAULTS),
                        help="run on a copy of the egress with this fault planted")
    options = parser.parse_args()

    with tempfile.TemporaryDirectory() as work:
        folder = Path(work)
        egress = faulty_egress(options.fault, folder) if options.fault else EGRESS

        # Compile
        binary  = folder / "blc_egress_unit_tb.vvp"
        command = ["iverilog", "-g2012", "-s", "blc_egress_unit_tb", "-o", str(binary),
                   str(SYNC), str(egress), str(BENCH)]
        try:
            result = subprocess.run(command, capture_output=True, text=True, timeout=TIMEOUT_S)
        except (OSError, subprocess.TimeoutExpired) as error:
            print(f"egress: compile FAIL, {error}")
            sys.exit(2)
        if result.returncode != 0:
            print(result.stdout + result.stderr)
            print("egress: compile FAIL")
            sys.exit(2)

        # Run
        try:
            result = subprocess.run(["vvp", "-n", str(binary)], capture_output=True, text=True,
                                    timeout=TIMEOUT_S)
        except (OSError, subprocess.TimeoutExpired) as error:
            print(f"egress: run FAIL, {error}")
            sys.exit(2)
        print(result.stdout, end="")
        counts = re.findall(r"^(\d+) passed, (\d+) failed$", result.stdout, re.MULTILINE)
        passed, failed = (int(n) for n in counts[-1]) if counts else (0, 1)
        if result.returncode != 0 and failed == 0:
            failed = 1

    label = f"fault {options.fault}" if options.fault else "egress of the RTL"
    print(f"egress: {label}, {passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
