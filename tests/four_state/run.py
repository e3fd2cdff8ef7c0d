#!/usr/bin/env python3
# ============================================================================
# run.py  Four-state Icarus run of the blc top level
# ============================================================================

# --broken builds a copy of the ring client whose CONTROL register lacks its
# reset value. The read-back of CONTROL then returns xxxx on ring_out_data and
# the run fails.

import argparse
import json
import os
import subprocess
import sys
from pathlib import Path

ROOT       = Path(__file__).resolve().parents[2]
BUILD      = ROOT / "build" / "tests" / "four_state"
SRAM_DIR   = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
SRAM_FILES = [
    "RM_IHPSG13_1P_512x64_c2_bm_bist.v",
    "RM_IHPSG13_1P_512x32_c2_bm_bist.v",
    "RM_IHPSG13_1P_512x16_c2_bm_bist.v",
    "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
]
TIMEOUT_S  = 600


def broken_ring_client(folder: Path) -> Path:
    source = (ROOT / "rtl/blc_ring_client.sv").read_text()
    line = "      control   <= 16'h0000;\n"
    if source.count(line) != 1:
        raise SystemExit("broken copy of the ring client: the CONTROL reset line was not found once")
    target = folder / "blc_ring_client.sv"
    target.write_text(source.replace(line, ""))
    return target


def main():
    parser = argparse.ArgumentParser(description="four-state run")
    parser.add_argument("--broken", action="store_true")
    options = parser.parse_args()

    folder = BUILD / ("broken" if options.broken else "design")
    folder.mkdir(parents=True, exist_ok=True)

    design = json.loads((ROOT / "design.json").read_text())
    files = []
    for name in design["files"]:
        path = ROOT / name
        if path == ROOT / "rtl/blc_ring_client.sv" and options.broken:
            files.append(broken_ring_client(folder))
        else:
            files.append(path)
    if options.broken and folder / "blc_ring_client.sv" not in files:
        raise SystemExit(f"{ROOT / 'design.json'} lists no {ROOT / 'rtl/blc_ring_client.sv'} to break")
    files += [SRAM_DIR / name for name in SRAM_FILES]
    files += [ROOT / "tb/models/sg13g2_cells.v", ROOT / "tests/four_state/blc_four_state_tb.sv"]

    # Compile
    binary = folder / "blc_four_state_tb.vvp"
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "blc_four_state_tb",
               "-o", str(binary)] + [str(f) for f in files]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    (folder / "compile.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        print(result.stdout + result.stderr)
        print("FOUR-STATE FAIL the design did not compile under Icarus")
        sys.exit(1)

    # Simulate
    log = folder / "run.log"
    try:
        result = subprocess.run(["vvp", "-n", str(binary)], cwd=ROOT, capture_output=True,
                                text=True, timeout=TIMEOUT_S)
        text = result.stdout + result.stderr
    except subprocess.TimeoutExpired:
        text = f"FOUR-STATE FAIL no result within {TIMEOUT_S} s\n"
    log.write_text(text)

    lines = [line for line in text.splitlines() if line.startswith(("FOUR-STATE", "UNKNOWN", "INFO"))]
    for line in lines:
        print(line)
    verdicts = [line for line in lines if line.startswith("FOUR-STATE")]
    if len(verdicts) != 1 or not verdicts[0].startswith("FOUR-STATE PASS"):
        if not verdicts:
            print(f"FOUR-STATE FAIL no verdict, see {log}")
        sys.exit(1)


if __name__ == "__main__":
    main()
