#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# route_gate.py  Timing and overflow gate ahead of detailed routing
# -----------------------------------------------------------------------------

"""Passes a level on to detailed routing when its global-route setup and hold
slack are within the given share of the period and no gcell edge is short of
tracks. With --advisory a failure is reported but does not stop the flow."""

import argparse
import sys
from pathlib import Path


def read_figures(path):
    figures = {}
    for line in Path(path).read_text().splitlines():
        name, _, value = line.partition(" ")
        if value:
            figures[name] = float(value)
    for name in ("period_ps", "setup_wns_ps", "hold_wns_ps"):
        if name not in figures:
            sys.exit(f"route gate: {path} has no {name}")
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level")
    parser.add_argument("--figures", required=True, help="timing figures at global route")
    parser.add_argument("--overflow", required=True, type=int, help="gcell edges short of tracks")
    parser.add_argument("--limit-pct", type=float, default=5.0, help="worst slack allowed, percent of the period")
    parser.add_argument("--advisory", action="store_true", help="report a failure without stopping")
    parser.add_argument("--out", required=True, help="verdict file, written when the level may route")
    arguments = parser.parse_args()

    figures = read_figures(arguments.figures)
    limit = -arguments.limit_pct / 100 * figures["period_ps"]
    faults = []
    for check in ("setup", "hold"):
        slack = figures[f"{check}_wns_ps"]
        if slack < limit:
            faults.append(f"{check} WNS {slack:.1f} ps is below {limit:.1f} ps "
                          f"({arguments.limit_pct:g}% of {figures['period_ps']:g} ps)")
    if arguments.overflow > 0:
        faults.append(f"{arguments.overflow} gcell edges are short of tracks")

    summary = (f"{arguments.level} global route: setup WNS {figures['setup_wns_ps']:.1f} ps, "
               f"hold WNS {figures['hold_wns_ps']:.1f} ps, overflow {arguments.overflow}")
    print(f"route gate: {summary}")
    if faults:
        for fault in faults:
            print(f"route gate: {arguments.level}: {fault}")
        if not arguments.advisory:
            print(f"route gate: {arguments.level} stops before detailed routing; "
                  "make ROUTE_GATE=0 routes it all the same")
            sys.exit(1)
        print(f"route gate: {arguments.level} routed all the same (ROUTE_GATE=0)")
    verdict = "FAIL (overridden)" if faults else "PASS"
    Path(arguments.out).write_text(f"{verdict}  {summary}\n")


if __name__ == "__main__":
    main()
