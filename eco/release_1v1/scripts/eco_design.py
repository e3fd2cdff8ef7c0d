#!/usr/bin/env python3
# ============================================================================
# eco_design.py  Design description of a patched ECO copy
# ============================================================================
"""Print the design description of the patched copy under ROOT.

Every source, bench, data and model path of design.json is moved under
ROOT. The bench runs are ROOT/tests/bench_runs.txt, one plusargs line
each, where the patched copy has that file, and release 1.0's otherwise.
"""

import argparse
import json
import pathlib
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("root", type=pathlib.Path)
    parser.add_argument("--design", type=pathlib.Path, default=pathlib.Path("design.json"))
    args = parser.parse_args()

    design = json.loads(args.design.read_text())
    root = args.root.as_posix().rstrip("/")

    def moved(path):
        copy = f"{root}/{path}"
        if not pathlib.Path(copy).exists():
            sys.exit(f"eco_design: {copy} is missing")
        return copy

    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design["inc"]]
    bench = design["bench"]
    for key in ("files", "inc", "data"):
        bench[key] = [moved(path) for path in bench[key]]
    design["model"] = moved(design["model"])

    runs = args.root / "tests" / "bench_runs.txt"
    if runs.is_file():
        lines = [line.strip() for line in runs.read_text().splitlines()]
        bench["plusargs"] = [line for line in lines if line and not line.startswith("#")]

    json.dump(design, sys.stdout, indent=2)
    print()


if __name__ == "__main__":
    main()
