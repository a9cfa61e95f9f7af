#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_handoff_gds.py  Hardened blocks drawn inside a level's GDS
# -----------------------------------------------------------------------------

"""Checks that each named block is placed in a level's GDS and drawn there,
not left as the empty cell that a stream-out writes for a LEF view. The SRAM
macros have no drawing in the kit and are not named. Exits 1 when a block is
missing, unplaced or empty, and 2 when the GDS cannot be read."""

import argparse
import sys
from pathlib import Path

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--block", nargs="+", required=True, help="cells that must be drawn")
    arguments = parser.parse_args()

    if not Path(arguments.gds).is_file():
        print(f"check_handoff_gds: {arguments.gds} is missing")
        return 2
    layout = db.Layout()
    try:
        layout.read(arguments.gds)
    except RuntimeError as error:
        print(f"check_handoff_gds: cannot read {arguments.gds}: {error}")
        return 2
    if len(layout.top_cells()) != 1:
        print(f"check_handoff_gds: {arguments.gds} has {len(layout.top_cells())} top cells, not one")
        return 2

    top = layout.top_cell()
    failed = False
    for name in arguments.block:
        cell = layout.cell(name)
        placed = 0 if cell is None else sum(1 for _ in top.each_inst() if _.cell_index == cell.cell_index())
        drawn = cell is not None and not cell.bbox().empty()
        verdict = "ok  " if placed and drawn else "FAIL"
        failed |= verdict == "FAIL"
        state = "absent" if cell is None else f"placed {placed} times, {'drawn' if drawn else 'empty'}"
        print(f"{verdict} {top.name}: {name} {state}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
