diff -ruN a/tests/clock_switch/run.py b/tests/clock_switch/run.py
--- a/tests/clock_switch/run.py
+++ b/tests/clock_switch/run.py
@@ -15,6 +15,10 @@
 # the allowed interval. All 16 seeds then fail on STATUS.INGRESS_OVERFLOW and
 # a muted turn Tm + 3. --late-percent 0 gives synchronizers that never
 # resolve late, and --late-scope confines late resolution to one part.
+#
+# This release 1.1 copy in build/eco1 reads the patched sources, model and
+# bench through build/eco1/design.json, whose paths are relative to the
+# project root.
 
 import argparse
 import concurrent.futures
@@ -25,12 +29,15 @@
 import sys
 from pathlib import Path
 
-ROOT = Path(__file__).resolve().parents[2]
-sys.path.insert(0, str(ROOT))
+# build/ may be a link into a cache folder, so the copy's path is taken as
+# called and not resolved, or the project root would be lost.
+TREE = Path(os.path.abspath(__file__)).parents[2]
+ROOT = TREE.parents[1]
+sys.path.insert(0, str(TREE))
 
 from model.blc_model import Settings, window_table  # noqa: E402
 
-BUILD      = ROOT / "build" / "tests" / "clock_switch"
+BUILD      = TREE / "checks" / "clock_switch"
 SRAM_DIR   = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
 SRAM_FILES = [
     "RM_IHPSG13_1P_512x64_c2_bm_bist.v",
@@ -111,7 +118,7 @@
 
 
 def broken_switch(folder: Path) -> Path:
-    source = (ROOT / "rtl/blc_clock_switch.sv").read_text()
+    source = (TREE / "rtl/blc_clock_switch.sv").read_text()
     patched = source
     for old, new in [("(~select_b & ~enable_b)", "(~select_b)"), ("(select_b & ~enable_a)", "(select_b)")]:
         if patched.count(old) != 1:
@@ -124,19 +131,21 @@
 
 def build(folder: Path, broken: str) -> Path:
     folder.mkdir(parents=True, exist_ok=True)
-    design = json.loads((ROOT / "design.json").read_text())
+    design = json.loads((TREE / "design.json").read_text())
+    late_sync = TREE / "tb/models/blc_sync_late.sv"
     files = []
     for name in design["files"]:
-        if name == "rtl/blc_sync.sv":
-            files.append(ROOT / "tb/models/blc_sync_late.sv")
-        elif name == "rtl/blc_clock_switch.sv" and broken == "switch":
+        path = ROOT / name
+        if path == TREE / "rtl/blc_sync.sv":
+            files.append(late_sync)
+        elif path == TREE / "rtl/blc_clock_switch.sv" and broken == "switch":
             files.append(broken_switch(folder))
         else:
-            files.append(ROOT / name)
-    if ROOT / "tb/models/blc_sync_late.sv" not in files:
-        raise SystemExit("design.json lists no rtl/blc_sync.sv to replace")
+            files.append(path)
+    if late_sync not in files:
+        raise SystemExit(f"{TREE / 'design.json'} lists no {TREE / 'rtl/blc_sync.sv'} to replace")
     files += [SRAM_DIR / name for name in SRAM_FILES]
-    files += [ROOT / "tb/models/sg13g2_cells.v", ROOT / "tests/clock_switch/blc_switch_tb.sv"]
+    files += [TREE / "tb/models/sg13g2_cells.v", TREE / "tests/clock_switch/blc_switch_tb.sv"]
 
     command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                "-DFUNCTIONAL", "--timescale", "1ns/1ps", "-j", "4",
diff -ruN a/tests/four_state/run.py b/tests/four_state/run.py
--- a/tests/four_state/run.py
+++ b/tests/four_state/run.py
@@ -6,6 +6,10 @@
 # --broken builds a copy of the ring client whose CONTROL register lacks its
 # reset value. The read-back of CONTROL then returns xxxx on ring_out_data and
 # the run fails.
+#
+# This release 1.1 copy in build/eco1 reads the patched sources and bench
+# through build/eco1/design.json, whose paths are relative to the project
+# root.
 
 import argparse
 import json
@@ -14,8 +18,11 @@
 import sys
 from pathlib import Path
 
-ROOT       = Path(__file__).resolve().parents[2]
-BUILD      = ROOT / "build" / "tests" / "four_state"
+# build/ may be a link into a cache folder, so the copy's path is taken as
+# called and not resolved, or the project root would be lost.
+TREE       = Path(os.path.abspath(__file__)).parents[2]
+ROOT       = TREE.parents[1]
+BUILD      = TREE / "checks" / "four_state"
 SRAM_DIR   = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
 SRAM_FILES = [
     "RM_IHPSG13_1P_512x64_c2_bm_bist.v",
@@ -27,7 +34,7 @@
 
 
 def broken_ring_client(folder: Path) -> Path:
-    source = (ROOT / "rtl/blc_ring_client.sv").read_text()
+    source = (TREE / "rtl/blc_ring_client.sv").read_text()
     line = "      control   <= 16'h0000;\n"
     if source.count(line) != 1:
         raise SystemExit("broken copy of the ring client: the CONTROL reset line was not found once")
@@ -44,15 +51,18 @@
     folder = BUILD / ("broken" if options.broken else "design")
     folder.mkdir(parents=True, exist_ok=True)
 
-    design = json.loads((ROOT / "design.json").read_text())
+    design = json.loads((TREE / "design.json").read_text())
     files = []
     for name in design["files"]:
-        if name == "rtl/blc_ring_client.sv" and options.broken:
+        path = ROOT / name
+        if path == TREE / "rtl/blc_ring_client.sv" and options.broken:
             files.append(broken_ring_client(folder))
         else:
-            files.append(ROOT / name)
+            files.append(path)
+    if options.broken and folder / "blc_ring_client.sv" not in files:
+        raise SystemExit(f"{TREE / 'design.json'} lists no {TREE / 'rtl/blc_ring_client.sv'} to break")
     files += [SRAM_DIR / name for name in SRAM_FILES]
-    files += [ROOT / "tb/models/sg13g2_cells.v", ROOT / "tests/four_state/blc_four_state_tb.sv"]
+    files += [TREE / "tb/models/sg13g2_cells.v", TREE / "tests/four_state/blc_four_state_tb.sv"]
 
     # Compile
     binary = folder / "blc_four_state_tb.vvp"
diff -ruN a/tests/run_checks.py b/tests/run_checks.py
--- a/tests/run_checks.py
+++ b/tests/run_checks.py
@@ -3,15 +3,26 @@
 # run_checks.py  Project's own simulation checks, one verdict each
 # ============================================================================
 
+# The release 1.1 copy in build/eco1. Its checks read the patched sources
+# through build/eco1/design.json, whose paths are relative to the project
+# root, and the scan shift simulation compares every chain with the lengths
+# that the ECO stage reports.
+
 import argparse
+import os
 import subprocess
 import sys
+import time
 from pathlib import Path
 
-ROOT   = Path(__file__).resolve().parents[1]
-CHECKS = [
-    ("clock_switch", ["tests/clock_switch/run.py"]),
-    ("four_state",   ["tests/four_state/run.py"]),
+# build/ may be a link into a cache folder, so the copy's path is taken as
+# called and not resolved, or the project root would be lost.
+TREE    = Path(os.path.abspath(__file__)).parents[1]
+ROOT    = TREE.parents[1]
+LENGTHS = TREE / "flow/reports/eco1_scan_chains.txt"
+CHECKS  = [
+    ("clock_switch", [str(TREE / "tests/clock_switch/run.py")]),
+    ("four_state",   [str(TREE / "tests/four_state/run.py")]),
 ]
 
 
@@ -19,18 +30,23 @@
     parser = argparse.ArgumentParser(description="the project's own simulation checks")
     parser.add_argument("--scan-netlist", type=Path,
                         help="placed or final .odb, or its netlist, for the scan shift simulation")
+    parser.add_argument("--lengths", type=Path, default=LENGTHS,
+                        help="expected chain lengths, rows of 'chain flops' (default: the ECO stage's "
+                             "chain report)")
     options = parser.parse_args()
 
     # The scan shift simulation needs a placed design, so it runs only when asked.
     checks = list(CHECKS)
     if options.scan_netlist is not None:
-        checks.append(("scan_shift", ["tests/scan_shift/run.py", str(options.scan_netlist.resolve())]))
+        checks.append(("scan_shift", [str(TREE / "tests/scan_shift/run.py"), str(options.scan_netlist.resolve()),
+                                      "--lengths", os.path.abspath(options.lengths)]))
 
     failed = []
     for name, command in checks:
+        start = time.monotonic()
         result = subprocess.run([sys.executable] + command, cwd=ROOT)
         verdict = "PASS" if result.returncode == 0 else "FAIL"
-        print(f"CHECK {name} {verdict}")
+        print(f"CHECK {name} {verdict} in {time.monotonic() - start:.0f} s")
         if result.returncode != 0:
             failed.append(name)
     print(f"{len(checks) - len(failed)} passed, {len(failed)} failed")
diff -ruN a/tests/scan_shift/run.py b/tests/scan_shift/run.py
--- a/tests/scan_shift/run.py
+++ b/tests/scan_shift/run.py
@@ -27,6 +27,14 @@
 # reset ports high. --broken swap swaps the scan inputs of flops 100 and 101
 # of chain 0, which cuts flop 100 out of the chain, and the chain check
 # failed with 3576 of 3577 scan flops on chains.
+#
+# --lengths names the expected length of each chain, as rows of "chain
+# flops" after that header, the format of the flow's chain reports. The run
+# fails if a traced chain is longer or shorter, and names the chain. Without
+# the option the lengths are not compared, and the run lists that as skipped.
+#
+# This release 1.1 copy in build/eco1 takes its bench and cell models from
+# the patched copy and writes under build/eco1/checks.
 
 import argparse
 import os
@@ -38,13 +46,16 @@
 from collections import defaultdict
 from pathlib import Path
 
-ROOT      = Path(__file__).resolve().parents[2]
-BUILD     = ROOT / "build" / "scan_shift"
+# build/ may be a link into a cache folder, so the copy's path is taken as
+# called and not resolved, or the project root would be lost.
+TREE      = Path(os.path.abspath(__file__)).parents[2]
+ROOT      = TREE.parents[1]
+BUILD     = TREE / "checks" / "scan_shift"
 PDK       = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
 LIBERTY   = PDK / "sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
 SRAM_DIR  = PDK / "sg13g2_sram/verilog"
-OWN_CELLS = ROOT / "tb/models/sg13g2_cells.v"
-TESTBENCH = ROOT / "tests/scan_shift/blc_scan_shift_tb.sv"
+OWN_CELLS = TREE / "tb/models/sg13g2_cells.v"
+TESTBENCH = TREE / "tests/scan_shift/blc_scan_shift_tb.sv"
 
 CHAINS        = 8
 MACROS        = 7
@@ -267,6 +278,28 @@
     return chains, on_chain
 
 
+# Expected length of each chain from a chain report. Lines starting with #
+# are comments.
+def expected_lengths(path):
+    if not path.is_file():
+        raise RunError(f"chain lengths: {path} does not exist")
+    rows = [line.split() for line in path.read_text(errors="replace").splitlines()
+            if line.strip() and not line.lstrip().startswith("#")]
+    if not rows or rows[0] != ["chain", "flops"]:
+        raise RunError(f"chain lengths: {path} has no header 'chain flops'")
+    lengths = {}
+    for row in rows[1:]:
+        if len(row) != 2 or not all(field.isdigit() for field in row):
+            raise RunError(f"chain lengths: '{' '.join(row)}' in {path} is not a row of chain and flops")
+        chain, flops = int(row[0]), int(row[1])
+        if chain >= CHAINS or chain in lengths:
+            raise RunError(f"chain lengths: chain {chain} in {path} is out of range or repeated")
+        lengths[chain] = flops
+    if len(lengths) != CHAINS:
+        raise RunError(f"chain lengths: {path} gives {len(lengths)} of {CHAINS} chains")
+    return lengths
+
+
 # ============================================================================
 # Bad inputs
 # ============================================================================
@@ -387,11 +420,14 @@
     parser.add_argument("--broken", choices=["bypass", "swap"])
     parser.add_argument("--seed", type=int, default=1)
     parser.add_argument("--build", type=Path, default=BUILD, help="folder for the run's files")
+    parser.add_argument("--lengths", type=Path,
+                        help="expected chain lengths, rows of 'chain flops' as in the flow's chain report")
     options = parser.parse_args()
 
     folder = ROOT / options.build / (f"broken_{options.broken}" if options.broken else "design")
     folder.mkdir(parents=True, exist_ok=True)
     results = []
+    skipped = []
 
     def verdict(name, passed, text):
         results.append(passed)
@@ -402,6 +438,8 @@
             if shutil.which(tool) is None:
                 raise RunError(f"{tool} is not installed")
 
+        lengths = expected_lengths(Path(os.path.abspath(options.lengths))) if options.lengths else None
+
         # Netlist, models and chains
         netlist_file = netlist_from(options.database.resolve(), folder)
         models = cell_models(folder)
@@ -485,6 +523,23 @@
         text = f"{length:4d} flops, {checked} bits out after {length} cycles, " + ", ".join(parts)
         verdict(label, not mismatches, text + (f"; first: {first}" if first else ""))
 
+    # Chain lengths against the chain report
+    if lengths is None:
+        skipped.append("lengths")
+        print(f"{'lengths':<12} SKIP  no --lengths file given, chain lengths not compared")
+    else:
+        wrong = []
+        for chain in chains:
+            expected = lengths[chain.index]
+            if chain.error is not None:
+                wrong.append(f"chain {chain.index} could not be traced, {expected} expected")
+            elif len(chain.flops) != expected:
+                wrong.append(f"chain {chain.index} has {len(chain.flops)} flops, {expected} expected")
+        report = Path(os.path.abspath(options.lengths))
+        report = report.relative_to(ROOT) if report.is_relative_to(ROOT) else report
+        text = "; ".join(wrong) if wrong else f"{CHAINS} chains of {sum(lengths.values())} flops as in {report}"
+        verdict("lengths", not wrong, text)
+
     # Whole-netlist checks
     scan_flops = len(netlist.scan_flops())
     verdict("chains", len(on_chain) == scan_flops,
@@ -506,7 +561,7 @@
             f"functional outputs off zero in {len(driven)} cycles" + (f"; {driven[0]}" if driven else ""))
 
     passed = sum(results)
-    print(f"{passed} passed, {len(results) - passed} failed")
+    print(f"{passed} passed, {len(results) - passed} failed" + (f", {len(skipped)} skipped" if skipped else ""))
     sys.exit(0 if passed == len(results) else 1)
 
 
