#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_hierarchy.py  Flat timing and clock skew across the levels against
#                     their limits and pending
# -----------------------------------------------------------------------------

"""Reads the flat-timing reports of the top with its partitions linked in
(flow/scripts/flat_timing.tcl, one a mode and corner) and judges flat setup
and hold slack in each mode and corner, the clock skew across the hierarchy
and the skew within a partition at each corner. A negative slack or a skew
over its limit passes only if its key is listed in the pending file. Exits 0
when every figure passes, 1 on a miss, and 2 when a report is missing or its
first line is not understood."""

import argparse
import pathlib
import re
import sys

MODES = ("func", "shift", "capture")
CORNERS = ("slow", "fast")
SKEW_HIERARCHY_LIMIT = 120.0
SKEW_PARTITION_LIMIT = 60.0
NUMBER = r"(-?[0-9.]+)"
HEADLINE = re.compile(rf"^(\S+) flat (\S+) (\S+): setup wns {NUMBER} ps, tns {NUMBER} ps, "
                      rf"hold wns {NUMBER} ps, tns {NUMBER} ps, skew hierarchy {NUMBER} ps, "
                      rf"skew partition {NUMBER} ps \((\S+)\)")


def pending_keys(path):
    """Keys of the pending file: the first word of each row that is no comment."""
    keys = set()
    for line in pathlib.Path(path).read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            keys.add(line.split()[0])
    return keys


def read_headline(path, mode, corner):
    """Figures of a report's first line, or a reason why there are none."""
    if not path.is_file():
        return None, f"{path}: missing"
    try:
        lines = path.read_text().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        return None, f"{path}: cannot be read: {error}"
    match = HEADLINE.match(lines[0]) if lines else None
    if not match:
        return None, f"{path}: first line not understood"
    if (match[2], match[3]) != (mode, corner):
        return None, f"{path}: headline is for {match[2]} {match[3]}, not {mode} {corner}"
    try:
        figures = {"setup": float(match[4]), "hold": float(match[6]),
                   "skew_hierarchy": float(match[8]), "skew_partition": float(match[9]),
                   "skew_partition_at": match[10]}
    except ValueError:
        return None, f"{path}: first line not understood"
    return figures, None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pending", required=True, help="pending file, one row a key")
    parser.add_argument("reports", help="folder of the flat-timing reports (flat_MODE_CORNER.txt)")
    parser.add_argument("--modes", nargs="+", default=list(MODES))
    parser.add_argument("--corners", nargs="+", default=list(CORNERS))
    args = parser.parse_args()

    try:
        listed = pending_keys(args.pending)
    except (OSError, UnicodeDecodeError) as error:
        print(f"error: pending file {args.pending}: {error}")
        return 2

    folder = pathlib.Path(args.reports)
    unread = []
    misses = []

    def judge(key, value, limit, what, note=""):
        if limit is None:
            within = value >= 0
            bound = ">= 0"
        else:
            within = value <= limit
            bound = f"<= {limit:g}"
        state = "met" if within else ("listed" if key in listed else "NOT LISTED")
        print(f"{key:34} {what:>9} {value:9.1f}  {bound:>7}  {state}{'  ' + note if note else ''}")
        if not within and key not in listed:
            misses.append(f"{key}: {what} of {value:.1f} misses {bound} and is not in the pending list")

    for corner in args.corners:
        skews = []
        for mode in args.modes:
            path = folder / f"flat_{mode}_{corner}.txt"
            figures, problem = read_headline(path, mode, corner)
            if problem:
                unread.append(problem)
                continue
            judge(f"flat_setup_{mode}_{corner}", figures["setup"], None, "setup ps")
            judge(f"flat_hold_{mode}_{corner}", figures["hold"], None, "hold ps")
            skews.append((mode, figures))
        # Skew is a property of the tree at a corner; the worst mode counts.
        if skews:
            mode, worst = max(skews, key=lambda item: item[1]["skew_hierarchy"])
            judge(f"skew_hierarchy_{corner}", worst["skew_hierarchy"], SKEW_HIERARCHY_LIMIT, "skew ps",
                  f"({mode})")
            mode, worst = max(skews, key=lambda item: item[1]["skew_partition"])
            judge(f"skew_partition_{corner}", worst["skew_partition"], SKEW_PARTITION_LIMIT, "skew ps",
                  f"({mode}, {worst['skew_partition_at']})")

    for problem in unread:
        print(f"error: {problem}")
    for miss in misses:
        print(f"error: {miss}")
    if unread:
        return 2
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
