#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# eco_design.py  Design description of the patched source copy
# -----------------------------------------------------------------------------

"""Writes the design.json of a patched copy of the sources, with every path of
the copy under its folder, as sign-off reads paths from the project root."""

import argparse
import json
import sys
from pathlib import Path

COPIED = ("rtl/", "tb/", "model/", "tests/")


def moved(path, prefix):
    if not isinstance(path, str):
        return path
    return prefix + path if path.startswith(COPIED) else path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="design.json of the copy, rewritten in place")
    parser.add_argument("--prefix", required=True, help="folder of the copy from the project root")
    arguments = parser.parse_args()

    prefix = arguments.prefix.rstrip("/") + "/"
    path = Path(arguments.design)
    design = json.loads(path.read_text())

    design["files"] = [moved(name, prefix) for name in design["files"]]
    design["inc"] = [moved(name, prefix) for name in design["inc"]]
    bench = design["bench"]
    for key in ("files", "inc", "data"):
        bench[key] = [moved(name, prefix) for name in bench[key]]
    design["model"] = moved(design["model"], prefix)

    for name in design["files"] + bench["files"] + bench["data"] + [design["model"]]:
        if not Path(name).exists():
            sys.exit(f"eco_design: {name} is not in the copy")
    path.write_text(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main()
