#!/usr/bin/env python3
# ============================================================================
# design_files.py  RTL file list of the block for synthesis
# ============================================================================
"""Print the RTL files of the block, from design.json or else rtl/*.sv."""

import json
import pathlib

design = pathlib.Path("design.json")
if design.is_file():
    files = json.loads(design.read_text())["files"]
else:
    files = sorted(str(path) for path in pathlib.Path("rtl").glob("*.sv"))
print(" ".join(files))
