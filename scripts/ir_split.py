#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# ir_split.py  Static drop from bump to partition pin, by layer
# -----------------------------------------------------------------------------

"""Splits the sign-off drop analysis's worst path from a supply bump to each
partition's pins into its layers. It reads the analysis's segment currents
(NET.current.csv) and partition centres (NET.voltage.csv), prices each
segment from its layer's resistance and the grid's strap widths and cut
counts, and follows the path of least drop from the bumps to the worst M6
node of each partition. It is an analysis of the command's own currents, and
judges nothing. Exits 2 when a file is missing or a line cannot be read."""

import argparse
import collections
import csv
import heapq
import math
import sys
import tomllib
from pathlib import Path

# Sign-off's resistances for this kit: ohm a square, ohm a cut
SHEET = {"M6": 0.38, "M7": 0.401, "M8": 0.401, "M9": 0.401}
CUT = {"V6": 8.2, "V7": 8.2, "V8": 6.3}
VIA_LAYERS = {("M6", "M7"): "V6", ("M7", "M8"): "V7", ("M8", "M9"): "V8"}
ORDER = ["feed", "M9", "V8", "M8", "V7", "M7", "V6", "M6"]


# =============================================================================
# Reading
# =============================================================================

def pairs(text, kind):
    values = {}
    for item in text.split(","):
        name, _, value = item.partition("=")
        values[name.strip()] = kind(value)
    return values


def read_feeds(path, net, half):
    sources = tomllib.loads(Path(path).read_text())["power"]["sources"][net]
    return [(x, y) for _, x, y in sources], half


def read_blocks(path, name_prefix, width, height):
    blocks = {}
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            if row["Instance"].startswith(name_prefix):
                x, y = float(row["X location"]), float(row["Y location"])
                blocks[row["Instance"]] = (x - width / 2, y - height / 2, x + width / 2, y + height / 2)
    if not blocks:
        raise ValueError(f"{path}: no instance named {name_prefix}*")
    return blocks


def read_network(path, widths, cuts, feeds, half):
    def is_feed(node):
        return node[0] == "M9" and any(abs(node[1] - x) <= half and abs(node[2] - y) <= half for x, y in feeds)

    edges = collections.defaultdict(list)
    with open(path, newline="") as handle:
        rows = csv.reader(handle)
        header = next(rows)
        if len(header) != 7 or header[-1] != "Current":
            raise ValueError(f"{path}: unexpected header {header}")
        for number, row in enumerate(rows, start=2):
            if len(row) != 7:
                raise ValueError(f"{path}:{number}: {len(row)} fields")
            first = (row[0], float(row[1]), float(row[2]))
            second = (row[3], float(row[4]), float(row[5]))
            current = float(row[6])
            if first[0] not in SHEET or second[0] not in SHEET:
                continue
            if first[0] == second[0]:
                length = math.hypot(first[1] - second[1], first[2] - second[2])
                ohms = SHEET[first[0]] * length / widths[first[0]]
                kind = first[0]
            else:
                kind = VIA_LAYERS[tuple(sorted((first[0], second[0])))]
                ohms = CUT[kind] / cuts[kind]
            if is_feed(first) != is_feed(second):
                kind = "feed"
            drop = current * ohms
            edges[first].append((second, drop, kind))
            edges[second].append((first, drop, kind))
    starts = [node for node in edges if is_feed(node)]
    if not starts:
        raise ValueError(f"{path}: no node at a feed point")
    return edges, starts


# =============================================================================
# Least-drop paths
# =============================================================================

def least_drop(edges, starts):
    """Each node's drop along its path of least drop from a feed point. The
    currents all flow away from the feeds, so this equals the node's drop."""
    drop = {node: 0.0 for node in starts}
    previous = {}
    queue = [(0.0, node) for node in starts]
    heapq.heapify(queue)
    while queue:
        value, node = heapq.heappop(queue)
        if value > drop[node]:
            continue
        for neighbour, step, kind in edges[node]:
            if value + step < drop.get(neighbour, math.inf):
                drop[neighbour] = value + step
                previous[neighbour] = (node, step, kind)
                heapq.heappush(queue, (value + step, neighbour))
    return drop, previous


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="the sign-off run's ir folder")
    parser.add_argument("--net", default="VDD")
    parser.add_argument("--feeds", required=True, help="the TOML file with power.sources")
    parser.add_argument("--widths", default="M6=0.288,M7=0.544,M8=2.0,M9=2.0", help="strap width by layer, um")
    parser.add_argument("--cuts", default="V6=6,V7=182,V8=289", help="cuts a crossing by via layer")
    parser.add_argument("--block", default="u_cluster_", help="prefix of the partition instances")
    parser.add_argument("--block-size", default="211.518,274.86", help="partition width,height in um")
    arguments = parser.parse_args()

    folder = Path(arguments.folder)
    try:
        widths = pairs(arguments.widths, float)
        cuts = pairs(arguments.cuts, int)
        width, height = (float(value) for value in arguments.block_size.split(","))
        feeds, half = read_feeds(arguments.feeds, arguments.net, 0.8)
        blocks = read_blocks(folder / f"{arguments.net}.voltage.csv", arguments.block, width, height)
        edges, starts = read_network(folder / f"{arguments.net}.current.csv", widths, cuts, feeds, half)
    except (OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"ir_split: {error}")
        return 2

    drop, previous = least_drop(edges, starts)
    print(f"{arguments.net}: drop along the path of least drop, mV")
    print(f"{'instance':<14}{'node (um)':>22}" + "".join(f"{kind:>7}" for kind in ORDER) + f"{'total':>8}")
    for name, (x_low, y_low, x_high, y_high) in sorted(blocks.items()):
        nodes = [(value, node) for node, value in drop.items()
                 if node[0] == "M6" and x_low < node[1] < x_high and y_low < node[2] < y_high]
        if not nodes:
            print(f"ir_split: no M6 node inside {name}")
            return 2
        value, node = max(nodes)
        parts = collections.Counter()
        while node in previous:
            node, step, kind = previous[node]
            parts[kind] += step
        where = f"({max(nodes)[1][1]:.1f}, {max(nodes)[1][2]:.1f})"
        print(f"{name:<14}{where:>22}" + "".join(f"{parts[kind] * 1000:>7.1f}" for kind in ORDER)
              + f"{value * 1000:>8.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
