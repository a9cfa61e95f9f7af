#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_slack.py  Placed slack of every level and mode against pending
# -----------------------------------------------------------------------------

import argparse
import pathlib
import re
import sys

MODES = ("func", "shift", "capture")
HEADLINE = re.compile(r"^(\S+) (\S+): wns (-?[0-9.]+) ps, tns (-?[0-9.]+) ps")


def pending_keys(path):
    keys = set()
    for line in pathlib.Path(path).read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            keys.add(line.split()[0])
    return keys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pending", required=True)
    parser.add_argument("reports", nargs="+", help="a level's reports folder")
    args = parser.parse_args()

    listed = pending_keys(args.pending)
    problems = []

    for folder in map(pathlib.Path, args.reports):
        for mode in MODES:
            report = folder / f"place_{mode}.txt"
            if not report.is_file():
                problems.append(f"{report}: missing")
                continue
            lines = report.read_text().splitlines()
            match = HEADLINE.match(lines[0]) if lines else None
            if not match:
                problems.append(f"{report}: first line not understood")
                continue
            level, found_mode, wns, tns = match[1], match[2], float(match[3]), float(match[4])
            if found_mode != mode:
                problems.append(f"{report}: reports mode {found_mode}")
                continue
            key = f"placed_wns_{level}_{mode}"
            state = "met" if wns >= 0 else ("listed" if key in listed else "NOT LISTED")
            print(f"{level:12} {mode:8} wns {wns:8.1f} ps  tns {tns:10.1f} ps  {state}")
            if wns < 0 and key not in listed:
                problems.append(f"{key}: negative slack of {wns} ps is not in {args.pending}")

    for problem in problems:
        print(f"error: {problem}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
