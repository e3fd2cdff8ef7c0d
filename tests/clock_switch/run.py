#!/usr/bin/env python3
# ============================================================================
# run.py  Clock-switch run over 16 seeds, with late synchronizers
# ============================================================================

# Builds blc with tb/models/blc_sync_late.sv in place of rtl/blc_sync.sv and
# runs blc_switch_tb once per seed, at most four at a time. Seeds 1 to 8 make
# three switches and seeds 9 to 16 two, 40 in all. Odd seeds change the
# bin_clk rate at the early end of the allowed interval, even seeds at the
# late end, and the bin count alternates between 64 and 128 in pairs.
#
# --broken switch builds a copy of the clock switch whose enables no longer
# wait for the other side. All 16 seeds then fail on core_clk low phases of
# 0.2 to 4.2 ns. --broken neighbour changes the bin_clk rate one turn after
# the allowed interval. All 16 seeds then fail on STATUS.INGRESS_OVERFLOW and
# a muted turn Tm + 3. --late-percent 0 gives synchronizers that never
# resolve late, and --late-scope confines late resolution to one part.

import argparse
import concurrent.futures
import json
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))

from model.blc_model import Settings, window_table  # noqa: E402

BUILD      = ROOT / "build" / "tests" / "clock_switch"
SRAM_DIR   = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
SRAM_FILES = [
    "RM_IHPSG13_1P_512x64_c2_bm_bist.v",
    "RM_IHPSG13_1P_512x32_c2_bm_bist.v",
    "RM_IHPSG13_1P_512x16_c2_bm_bist.v",
    "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
]
TABLES     = 160
SEEDS      = range(1, 17)
TIMEOUT_S  = 600

# ============================================================================
# Settings and expected tables
# ============================================================================

# WINDOW 2, lookahead 3, a second tap and a light low-pass, so that every bin
# has its own table entry and a shifted bin shows.
SETTINGS = Settings(window=2, lookahead=3, normalize=4, lowpass=0xC000,
                    taps=[(0x4000, 0x0000), (0xF000, 0x0800)])
SETTING_WRITES = [
    (0x001, 2),
    (0x002, 3),
    (0x003, 4),
    (0x004, 0xC000),
    (0x008, 0x4000),
    (0x009, 0x0000),
    (0x00A, 0xF000),
    (0x00B, 0x0800),
]


def pattern(bins: int):
    state = 0x1234567 + bins
    errors = []
    gains = []
    for _ in range(bins):
        values = []
        for _ in range(3):
            state = (state * 1103515245 + 12345) & 0x7FFFFFFF
            values.append(state >> 8)
        i = (64 + values[0] % 500) * (1 if values[0] & 1 else -1)
        q = (64 + values[1] % 500) * (1 if values[1] & 2 else -1)
        errors.append((i & 0xFFFF, q & 0xFFFF))
        gains.append(0x2000 + values[2] % 0x4000)
    return errors, gains


def write_cases(bins: int, folder: Path):
    errors, gains = pattern(bins)

    # Table k is table k - 1 plus one window, since every turn is the same.
    tables = []
    live = None
    for _ in range(TABLES):
        live = window_table([errors, errors], SETTINGS, gains, live, bins if live else 0)
        tables.append(live)

    # A shift by one bin must change the turn, and no table may repeat.
    first = tables[0]
    if first[0] == (0, 0) or len(set(first)) < bins * 3 // 4:
        raise SystemExit(f"pattern for N = {bins} gives too few distinct entries")
    if any(a == b for a, b in zip(tables, tables[1:])):
        raise SystemExit(f"pattern for N = {bins} saturates within {TABLES} tables")

    def word(pair):
        return f"{pair[0] & 0xFFFF:04x}{pair[1] & 0xFFFF:04x}"

    (folder / f"errors_{bins}.hex").write_text("".join(word(e) + "\n" for e in errors))
    writes = SETTING_WRITES + [(0x200 + b, g) for b, g in enumerate(gains)]
    (folder / f"writes_{bins}.hex").write_text(
        "".join(f"{a:04x}{d & 0xFFFF:04x}\n" for a, d in writes) + "ffffffff\n")
    (folder / f"tables_{bins}.hex").write_text(
        "".join(word(entry) + "\n" for table in tables for entry in table))

# ============================================================================
# Build
# ============================================================================


def broken_switch(folder: Path) -> Path:
    source = (ROOT / "rtl/blc_clock_switch.sv").read_text()
    patched = source
    for old, new in [("(~select_b & ~enable_b)", "(~select_b)"), ("(select_b & ~enable_a)", "(select_b)")]:
        if patched.count(old) != 1:
            raise SystemExit(f"broken copy of the clock switch: '{old}' not found once")
        patched = patched.replace(old, new)
    target = folder / "blc_clock_switch.sv"
    target.write_text(patched)
    return target


def build(folder: Path, broken: str) -> Path:
    folder.mkdir(parents=True, exist_ok=True)
    design = json.loads((ROOT / "design.json").read_text())
    late_sync = ROOT / "tb/models/blc_sync_late.sv"
    files = []
    for name in design["files"]:
        path = ROOT / name
        if path == ROOT / "rtl/blc_sync.sv":
            files.append(late_sync)
        elif path == ROOT / "rtl/blc_clock_switch.sv" and broken == "switch":
            files.append(broken_switch(folder))
        else:
            files.append(path)
    if late_sync not in files:
        raise SystemExit(f"{ROOT / 'design.json'} lists no {ROOT / 'rtl/blc_sync.sv'} to replace")
    files += [SRAM_DIR / name for name in SRAM_FILES]
    files += [ROOT / "tb/models/sg13g2_cells.v", ROOT / "tests/clock_switch/blc_switch_tb.sv"]

    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-DFUNCTIONAL", "--timescale", "1ns/1ps", "-j", "4",
               "--top-module", "blc_switch_tb", "--Mdir", str(folder / "obj"),
               "-o", "blc_switch_tb"] + [str(f) for f in files]
    log = folder / "build.log"
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        print(log.read_text()[-3000:])
        raise SystemExit(f"verilator failed, see {log}")
    return folder / "obj" / "blc_switch_tb"

# ============================================================================
# Seeds
# ============================================================================


def plan(seed: int, broken: str):
    switches = 3 if seed <= 8 else 2
    late = 1 if seed % 2 == 0 or broken == "neighbour" else 0
    bins = 64 if (seed - 1) % 4 < 2 else 128
    arguments = [f"+seed={seed}", f"+bins={bins}", f"+switches={switches}", f"+late={late}",
                 f"+tables={TABLES}", f"+cases={BUILD / 'cases'}"]
    if broken == "neighbour":
        arguments.append("+slip=1")
    return arguments


def run_seed(binary: Path, folder: Path, seed: int, arguments):
    log = folder / f"seed_{seed}.log"
    try:
        with open(log, "w") as handle:
            result = subprocess.run([str(binary)] + arguments, cwd=ROOT, stdout=handle,
                                    stderr=subprocess.STDOUT, timeout=TIMEOUT_S)
        code = result.returncode
    except subprocess.TimeoutExpired:
        code = "timeout"
    text = log.read_text(errors="replace")
    found = re.findall(r"^RESULT .*$", text, re.MULTILINE)
    failures = re.findall(r"^FAIL .*$", text, re.MULTILINE)
    switches = re.findall(r"^SWITCH .*$", text, re.MULTILINE)
    passed = bool(found) and " PASS " in found[-1] and not failures and code == 0
    line = found[-1] if found else f"RESULT seed {seed} FAIL no result line (exit {code})"
    return seed, passed, line, failures, switches


def main():
    parser = argparse.ArgumentParser(description="clock-switch run")
    parser.add_argument("--broken", choices=["none", "switch", "neighbour"], default="none")
    parser.add_argument("--seeds", type=int, nargs="*", default=list(SEEDS))
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--late-percent", type=int, default=50)
    parser.add_argument("--late-scope", help="late resolution only in instances whose path holds this text")
    options = parser.parse_args()
    jobs = max(1, min(options.jobs, 4))

    # Expected tables from the reference model
    cases = BUILD / "cases"
    cases.mkdir(parents=True, exist_ok=True)
    for bins in (64, 128):
        write_cases(bins, cases)

    folder = BUILD / options.broken
    binary = build(folder, options.broken)

    results = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        futures = [pool.submit(run_seed, binary, folder, seed,
                               plan(seed, options.broken) + [f"+sync_late_percent={options.late_percent}"]
                               + ([f"+sync_late_scope={options.late_scope}"] if options.late_scope else []))
                   for seed in options.seeds]
        for future in futures:
            results.append(future.result())

    passed = 0
    for seed, ok, line, failures, switches in sorted(results):
        print(line)
        for text in switches:
            print("  " + text)
        for text in failures[:3]:
            print("  " + text)
        passed += ok
    failed = len(results) - passed
    print(f"{passed} passed, {failed} failed")
    sys.exit(0 if failed == 0 and results else 1)


if __name__ == "__main__":
    main()
