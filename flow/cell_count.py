#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# cell_count.py  Cell counts and threshold shares of a synthesized level
# -----------------------------------------------------------------------------

import re
import sys
from collections import Counter
from pathlib import Path

SLVT_SHARE_LIMIT = 0.25


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: cell_count.py CELLS_REPORT")
    pattern = re.compile(r"^\s*(\d+)\s+([\d.]+)\s+(\S+)\s*$")
    cells = Counter()
    area = Counter()
    flops = 0
    macros = Counter()
    for line in Path(sys.argv[1]).read_text().splitlines():
        match = pattern.match(line)
        if not match:
            continue
        count, cell_area, name = int(match.group(1)), float(match.group(2)), match.group(3)
        if name == "cells":
            continue
        vt = re.search(r"_ASAP7_75t_(L|R|SL)$", name)
        if not vt:
            macros[name] += count
            continue
        cells[vt.group(1)] += count
        area[vt.group(1)] += cell_area
        if re.match(r"(DFF|SDF)", name):
            flops += count

    total = sum(cells.values())
    if not total:
        sys.exit("cell_count: no standard cells in the report")
    print(f"standard cells {total}, flops {flops}, area {sum(area.values()):.1f} um2")
    for vt in ("L", "R", "SL"):
        print(f"  {vt:>2}VT {cells[vt]:>8} ({100 * cells[vt] / total:.1f}%), {area[vt]:.1f} um2")
    for name, count in sorted(macros.items()):
        print(f"  macro {name} x {count}")
    share = cells["SL"] / total
    if share > SLVT_SHARE_LIMIT:
        print(f"SLVT share {100 * share:.1f}% is over {100 * SLVT_SHARE_LIMIT:.0f}%")
        sys.exit(1)


if __name__ == "__main__":
    main()
