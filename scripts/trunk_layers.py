#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# trunk_layers.py  Clock wire by layer, trunk layers held
# -----------------------------------------------------------------------------

"""Sums the routed clock wire of a level's DEF by layer, for the trunk (clock
nets that reach no register or SRAM) and the leaves apart. Exits 1 when less
than the required share of the trunk wire lies on the allowed layers, and 2
when the DEF cannot be read or holds no routed trunk."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

# Clock pins at the end of the tree: flops, latches and SRAMs. Clock gates and
# the partitions' clock pins stand on the trunk.
LEAF_MASTERS = re.compile(r"^(DFF|SDF|DHL|DLL|fakeram)")
REQUIRED_SHARE = 0.95


# =============================================================================
# DEF reading
# =============================================================================

def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    if not match:
        raise ValueError(f"no {name} section")
    return match.group(1)


def wire_lengths(routing, units):
    """Length of each layer's wire in one net's routing, in um."""
    lengths = defaultdict(float)
    for statement in re.split(r"\+ ROUTED|\bNEW\b", routing)[1:]:
        tokens = statement.split()
        if not tokens:
            continue
        layer = tokens[0]
        points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", statement)
        previous = None
        for x, y in points:
            if previous is None:
                previous = (float(x), float(y))
                continue
            point = (previous[0] if x == "*" else float(x), previous[1] if y == "*" else float(y))
            lengths[layer] += (abs(point[0] - previous[0]) + abs(point[1] - previous[1])) / units
            previous = point
    return lengths


def read_clock_wire(path):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    masters = {}
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)", section(text, "COMPONENTS"), re.M):
        masters[match.group(1)] = match.group(2)

    trunk = defaultdict(float)
    leaves = defaultdict(float)
    counts = {"trunk": 0, "leaf": 0}
    for match in re.finditer(r"^\s*-\s+(\S+)(.*?);\s*$", section(text, "NETS"), re.S | re.M):
        body = match.group(2)
        if "+ USE CLOCK" not in body:
            continue
        head = body.split("+")[0]
        sinks = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        leaf = any(instance != "PIN" and LEAF_MASTERS.match(masters.get(instance, "")) for instance, _ in sinks)
        target = leaves if leaf else trunk
        counts["leaf" if leaf else "trunk"] += 1
        for layer, length in wire_lengths(body[len(head):], units).items():
            target[layer] += length
    return trunk, leaves, counts


# =============================================================================
# Report
# =============================================================================

def layer_key(name):
    number = re.sub(r"\D", "", name)
    return (int(number) if number else 0, name)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="routed DEF of a level")
    parser.add_argument("--layers", nargs="+", required=True, help="layers allowed for the trunk, such as M5 M6")
    parser.add_argument("--share", type=float, default=REQUIRED_SHARE, help="least share of trunk wire on them")
    arguments = parser.parse_args()

    try:
        trunk, leaves, counts = read_clock_wire(arguments.def_file)
    except (OSError, ValueError, AttributeError) as error:
        print(f"trunk_layers: cannot read {arguments.def_file}: {error}")
        sys.exit(2)

    total = sum(trunk.values())
    if not total:
        print(f"trunk_layers: {arguments.def_file} has no routed clock trunk ({counts['trunk']} trunk nets)")
        sys.exit(2)

    print(f"{'Layer':<6} {'Trunk (um)':>12} {'Leaves (um)':>12}")
    for layer in sorted(set(trunk) | set(leaves), key=layer_key):
        print(f"{layer:<6} {trunk.get(layer, 0.0):12.1f} {leaves.get(layer, 0.0):12.1f}")
    print(f"{'All':<6} {total:12.1f} {sum(leaves.values()):12.1f}")
    print(f"clock nets: {counts['trunk']} trunk, {counts['leaf']} leaf")

    allowed = sum(length for layer, length in trunk.items() if layer in arguments.layers)
    share = allowed / total
    verdict = "PASS" if share >= arguments.share else "FAIL"
    print(f"{verdict} trunk on {'-'.join(arguments.layers)}: {100 * share:.1f}% "
          f"(at least {100 * arguments.share:.0f}%)")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
