#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# stamp.py  Content stamp of a stage's inputs
# -----------------------------------------------------------------------------

"""Writes a stage's stamp only when the hash of its inputs changes, so that
make reruns a stage on a change of content and never on a date alone."""

import argparse
import hashlib
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("stamp", help="stamp file to write")
    parser.add_argument("files", nargs="*", help="input files")
    parser.add_argument("--value", action="append", default=[], help="a setting that the stage depends on")
    arguments = parser.parse_args()

    digest = hashlib.sha256()
    lines = []
    for name in arguments.files:
        path = Path(name)
        if not path.is_file():
            sys.exit(f"stamp: input {name} is missing")
        file_hash = hashlib.sha256(path.read_bytes()).hexdigest()
        lines.append(f"{file_hash}  {name}")
    for value in arguments.value:
        lines.append(f"value  {value}")
    for line in lines:
        digest.update(line.encode() + b"\n")
    text = f"{digest.hexdigest()}\n" + "\n".join(lines) + "\n"

    stamp = Path(arguments.stamp)
    if stamp.is_file() and stamp.read_text() == text:
        return
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(text)
    print(f"stamp: {stamp.name} changed")


if __name__ == "__main__":
    main()
