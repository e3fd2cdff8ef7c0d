#!/usr/bin/env python3
# ============================================================================
# stamp.py  Stage input digest, rewritten only when it changes
# ============================================================================
"""Write the digest of a flow stage's inputs.

make compares file dates, so each stage depends on a digest file that this
script touches only when the content of an input, a setting or a tool
version differs from the last run.
"""

import argparse
import hashlib
import pathlib
import subprocess
import sys


def tool_version(command):
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=60)
    except (OSError, subprocess.TimeoutExpired) as error:
        sys.exit(f"stamp: cannot run {command[0]}: {error}")
    return (result.stdout + result.stderr).strip().splitlines()[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("digest", type=pathlib.Path)
    parser.add_argument("inputs", nargs="*", type=pathlib.Path)
    parser.add_argument("--value", action="append", default=[], metavar="NAME=VALUE")
    parser.add_argument("--tool", action="append", default=[], metavar="COMMAND")
    arguments = parser.parse_intermixed_args()

    digest = hashlib.sha256()
    for value in sorted(arguments.value):
        digest.update(f"value {value}\n".encode())
    for tool in arguments.tool:
        digest.update(f"tool {tool_version(tool.split())}\n".encode())
    for path in arguments.inputs:
        if not path.is_file():
            sys.exit(f"stamp: missing input {path}")
        digest.update(f"file {path}\n".encode())
        digest.update(hashlib.sha256(path.read_bytes()).digest())

    text = digest.hexdigest() + "\n"
    if arguments.digest.is_file() and arguments.digest.read_text() == text:
        return
    arguments.digest.parent.mkdir(parents=True, exist_ok=True)
    arguments.digest.write_text(text)
    print(f"stamp: {arguments.digest} changed")


if __name__ == "__main__":
    main()
