#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_slack.py  Placed and routed slack and router faults against pending
# -----------------------------------------------------------------------------

import argparse
import pathlib
import re
import sys

MODES = ("func", "shift", "capture")
CORNERS = ("slow", "fast")
# Placement, with ideal clocks, is held within 5% of the period (36 ps), which
# repair after the tree wins back.
PLACED_LEAST_PS = -36.0
PLACED = re.compile(r"^(\S+) (\S+): wns (-?[0-9.]+) ps, tns (-?[0-9.]+) ps")
ROUTED = re.compile(r"^(\S+) final (\S+) (\S+): setup wns (-?[0-9.]+) ps, tns (-?[0-9.]+) ps, "
                    r"hold wns (-?[0-9.]+) ps, tns (-?[0-9.]+) ps")


def pending_keys(path):
    keys = set()
    for line in pathlib.Path(path).read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            keys.add(line.split()[0])
    return keys


def headline(path, pattern, unreadable):
    if not path.is_file():
        unreadable.append(f"{path}: missing")
        return None
    lines = path.read_text().splitlines()
    match = pattern.match(lines[0]) if lines else None
    if not match:
        unreadable.append(f"{path}: first line not understood")
    return match


def judge(key, value, listed, problems, what, least=0.0):
    state = "met" if value >= least else ("listed" if key in listed else "NOT LISTED")
    print(f"{key:40} {what:>12} {value:10.1f}  {state}")
    if value < least and key not in listed:
        problems.append(f"{key}: {what} of {value} is not in the pending list")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pending", required=True)
    parser.add_argument("levels", nargs="+", help="a level's build folder")
    args = parser.parse_args()

    listed = pending_keys(args.pending)
    problems = []
    unreadable = []

    for folder in map(pathlib.Path, args.levels):
        level = folder.name
        reports = folder / "reports"

        # Placement
        for mode in MODES:
            match = headline(reports / f"place_{mode}.txt", PLACED, unreadable)
            if match:
                judge(f"placed_wns_{level}_{mode}", float(match[3]), listed, problems, "setup ps",
                      PLACED_LEAST_PS)

        # Routing, unless the level is listed as not yet routed
        if f"route_{level}" in listed:
            print(f"route_{level:34} {'':>12} {'':>10}  listed")
            continue
        for mode in MODES:
            for corner in CORNERS:
                match = headline(reports / f"final_{mode}_{corner}.txt", ROUTED, unreadable)
                if match:
                    judge(f"final_setup_{level}_{mode}_{corner}", float(match[4]), listed, problems, "setup ps")
                    judge(f"final_hold_{level}_{mode}_{corner}", float(match[6]), listed, problems, "hold ps")

        drc = folder / "reports" / "asap7" / level / "base" / "5_route_drc.rpt"
        if not drc.is_file():
            unreadable.append(f"{drc}: missing")
        else:
            violations = len(re.findall(r"violation type", drc.read_text()))
            judge(f"route_drc_{level}", -violations, listed, problems, "violations")

    for problem in unreadable + problems:
        print(f"error: {problem}")
    if unreadable:
        return 2
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
