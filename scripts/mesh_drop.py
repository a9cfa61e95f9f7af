#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# mesh_drop.py  Worst drop of one bump cell of the top mesh
# -----------------------------------------------------------------------------

"""Solves the resistive mesh of one bump cell of the top's grid over a
partition, repeated in both directions, under a uniform load: M9 straps along
y, M8 straps along x, M7 straps along y that carry the load, joined at every
crossing, and one bump feeding its M9 strap over the length of its pad. Nodes
are 1 um apart. It prints the worst and mean drop at the M7 nodes for each
position of the M8 straps against the bump, and is used to size the grid in
the specification's power-grid section. Exits 2 on a bad argument."""

import argparse
import sys

import numpy as np

# Sign-off's resistances for this kit: ohm a square, ohm a cut
SHEET = 0.401
CUT_V7 = 8.2
CUT_V8 = 6.3


def solve(arguments, m8_offset):
    pitch = int(arguments.bump_pitch)
    index = {}

    def node(layer, x, y):
        key = (layer, x % pitch, y % pitch)
        if key not in index:
            index[key] = len(index)
        return index[key]

    edges = []
    loads = {}
    m9 = SHEET / arguments.m9_width
    m8 = SHEET / arguments.m8_width
    m7 = SHEET / arguments.m7_width
    m9_columns = range(0, pitch, int(arguments.mesh_pitch))
    m8_rows = range(m8_offset, pitch, int(arguments.mesh_pitch))
    m7_columns = range(arguments.m7_offset, pitch, int(arguments.m7_pitch))

    # M9 and M8 straps, V8 at each crossing
    for x in m9_columns:
        for y in range(pitch):
            edges.append((node("M9", x, y), node("M9", x, y + 1), m9))
    for y in m8_rows:
        for x in range(pitch):
            edges.append((node("M8", x, y), node("M8", x + 1, y), m8))
        for x in m9_columns:
            edges.append((node("M8", x, y), node("M9", x, y), CUT_V8 / arguments.v8_cuts))

    # M7 straps with the load, V7 at each crossing
    share = arguments.load * arguments.m7_pitch
    for x in m7_columns:
        for y in range(pitch):
            here = node("M7", x, y)
            edges.append((here, node("M7", x, y + 1), m7))
            loads[here] = loads.get(here, 0.0) + share
        for y in m8_rows:
            edges.append((node("M7", x, y), node("M8", x, y), CUT_V7 / arguments.v7_cuts))

    count = len(index)
    conductance = np.zeros((count, count))
    current = np.zeros(count)
    for first, second, ohms in edges:
        siemens = 1.0 / ohms
        conductance[first, first] += siemens
        conductance[second, second] += siemens
        conductance[first, second] -= siemens
        conductance[second, first] -= siemens
    for here, amperes in loads.items():
        current[here] += amperes

    middle = pitch // 2
    half = arguments.pad / 2.0
    fed = {node("M9", 0, y) for y in range(pitch) if abs(y - middle) <= half}
    free = [here for here in range(count) if here not in fed]
    drop = np.zeros(count)
    drop[free] = np.linalg.solve(conductance[np.ix_(free, free)], current[free])
    values = [drop[here] for here in loads]
    return max(values) * 1000.0, sum(values) / len(values) * 1000.0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--bump-pitch", type=float, default=50.0)
    parser.add_argument("--pad", type=float, default=16.0)
    parser.add_argument("--mesh-pitch", type=float, default=10.0, help="M8 and M9 pitch of one rail")
    parser.add_argument("--m9-width", type=float, default=2.0)
    parser.add_argument("--m8-width", type=float, default=2.0)
    parser.add_argument("--m7-width", type=float, default=0.544)
    parser.add_argument("--m7-pitch", type=float, default=10.0, help="whole microns, dividing the bump pitch")
    parser.add_argument("--m7-offset", type=int, default=5)
    parser.add_argument("--v7-cuts", type=int, default=182)
    parser.add_argument("--v8-cuts", type=int, default=289)
    parser.add_argument("--load", type=float, default=3.97e-6, help="A/um2")
    arguments = parser.parse_args()

    for name in ("bump_pitch", "mesh_pitch", "m7_pitch"):
        value = getattr(arguments, name)
        if value <= 0 or value != int(value) or arguments.bump_pitch % value:
            print(f"mesh_drop: --{name.replace('_', '-')} must be whole microns dividing the bump pitch")
            return 2

    results = [solve(arguments, offset) for offset in range(int(arguments.mesh_pitch))]
    worst = max(result[0] for result in results)
    print(f"cell {arguments.bump_pitch:g} um, M8/M9 {arguments.m8_width:g} um every {arguments.mesh_pitch:g} um, "
          f"M7 {arguments.m7_width:g} um every {arguments.m7_pitch:g} um, load {arguments.load * 1e6:.2f} uA/um2")
    for offset, (largest, mean) in enumerate(results):
        print(f"  M8 {offset} um off the bump: worst {largest:.2f} mV, mean {mean:.2f} mV")
    print(f"worst over all positions: {worst:.2f} mV")
    return 0


if __name__ == "__main__":
    sys.exit(main())
