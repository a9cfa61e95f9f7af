#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# route_overflow.py  Global-route overflow from the router's log
# -----------------------------------------------------------------------------

"""Prints the gcell edges that the last global-routing pass left short of real
tracks. Edges over the adjusted capacity that still have free tracks do not
count. Exits 2 when the log shows no global routing."""

import re
import sys
from pathlib import Path

SHORT = re.compile(r"\[INFO GRT-9038\] Overflow: .*?(\d+) edges short of tracks")
OVER = re.compile(r"\[INFO GRT-9010\] (\d+) gcell edges exceed the adjusted capacity")
FREE = re.compile(r"all have free tracks")
ROUTED = re.compile(r"\[INFO GRT-0018\] Total wirelength")


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: route_overflow.py GLOBAL_ROUTE_LOG")
    log = Path(sys.argv[1])
    if not log.is_file():
        print(f"route_overflow: {log} is missing", file=sys.stderr)
        sys.exit(2)
    routed = False
    edges = None
    for line in log.read_text(errors="replace").splitlines():
        if ROUTED.search(line):
            routed = True
        match = SHORT.search(line)
        if match:
            edges = int(match.group(1))
            continue
        match = OVER.search(line)
        if match:
            edges = 0 if FREE.search(line) else int(match.group(1))
    if not routed:
        print(f"route_overflow: {log} shows no global route", file=sys.stderr)
        sys.exit(2)
    print(edges or 0)


if __name__ == "__main__":
    main()
