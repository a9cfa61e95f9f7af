#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# size.py  Die, macro and pin geometry of each level
# -----------------------------------------------------------------------------

import argparse
import json
import math
import re
import sys
from pathlib import Path

# =============================================================================
# Kit and floorplan figures (um)
# =============================================================================

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.270
CORE_MARGIN = 1.08

FILTER_MACRO = ("fakeram_256x128", 16.72, 84.0)
STAGING_MACRO = ("fakeram7_64x256", 33.25, 46.8)

# Scan flops replace DFFHQN after synthesis
SCAN_AREA_DELTA = {"DFFHQNx1": 0.3645 - 0.2916, "DFFHQNx2": 0.37908 - 0.30618, "DFFHQNx3": 0.39366 - 0.32076}

CLUSTER_ASPECT = 1.30
CLUSTER_UTILIZATION = 0.62
BANK_CHANNEL = 8.0
MACRO_HALO = 4.0
BANK_SOUTH = 21.6
STACK_GAP = 2.16
PIN_SPAN = 0.70

TOP_ASPECT = 1.60
TOP_CHANNEL = 12.0
# Placing a partition puts its pins on the routing tracks, which moved the
# east column up to 0.04 um further out than planned.
TOP_CHANNEL_ALLOWANCE = 0.1
WEIGHT_CHANNEL = 8.0


def snap(value, grid):
    return round(round(value / grid) * grid, 4)


def snap_up(value, grid):
    return round(math.ceil(value / grid - 1e-9) * grid, 4)


# =============================================================================
# Cell area after scan insertion
# =============================================================================

def cell_area(cells_report):
    area = 0.0
    flops = 0
    pattern = re.compile(r"^\s*(\d+)\s+([\d.]+)\s+(\S+)_ASAP7_75t_(L|R|SL)\s*$")
    for line in Path(cells_report).read_text().splitlines():
        match = pattern.match(line)
        if not match:
            continue
        count, cells_area, name = int(match.group(1)), float(match.group(2)), match.group(3)
        area += cells_area
        if name in SCAN_AREA_DELTA:
            area += count * SCAN_AREA_DELTA[name]
            flops += count
    if area <= 0:
        sys.exit(f"size: no standard cells found in {cells_report}")
    return area, flops


# =============================================================================
# Partition
# =============================================================================

def cluster(cells_report):
    area, flops = cell_area(cells_report)
    _, macro_width, macro_height = FILTER_MACRO
    _, staging_width, staging_height = STAGING_MACRO

    bank_width = 3 * macro_width + 2 * BANK_CHANNEL
    bank_height = 2 * macro_height + STACK_GAP
    blocked = 2 * (bank_width + MACRO_HALO) * (bank_height + 2 * MACRO_HALO)
    blocked += (staging_width + 2 * MACRO_HALO) * (staging_height + 2 * MACRO_HALO)

    core_area = blocked + area / CLUSTER_UTILIZATION
    core_width = math.sqrt(core_area / CLUSTER_ASPECT)
    least_height = BANK_SOUTH + bank_height + 2 * MACRO_HALO + 10.0
    width = snap(core_width + 2 * CORE_MARGIN, SITE_WIDTH)
    height = snap(max(CLUSTER_ASPECT * width, least_height + 2 * CORE_MARGIN), ROW_HEIGHT)
    width = max(width, snap_up(height / (CLUSTER_ASPECT * 1.005), SITE_WIDTH))
    core = [CORE_MARGIN, CORE_MARGIN, round(width - CORE_MARGIN, 4), round(height - CORE_MARGIN, 4)]

    macros = []
    bank_bottom = core[1] + BANK_SOUTH
    for bank in range(2):
        for column in range(3):
            for row in range(2):
                # The clock pin lies at the top of the pin edge, so the lower
                # row is flipped to bring it to the bank's south edge, where a
                # buffer can stand beside it.
                if bank == 0:
                    x = core[0] + column * (macro_width + BANK_CHANNEL)
                    orientation = "R180" if row == 0 else "MY"
                else:
                    x = core[2] - macro_width - column * (macro_width + BANK_CHANNEL)
                    orientation = "MX" if row == 0 else "R0"
                y = bank_bottom + row * (macro_height + STACK_GAP)
                macros.append({"master": FILTER_MACRO[0], "x": round(x, 4), "y": round(y, 4),
                               "orientation": orientation, "group": "bank_west" if bank == 0 else "bank_east"})

    staging_x = (width - staging_width) / 2
    staging_y = core[3] - staging_height - MACRO_HALO
    macros.append({"master": STAGING_MACRO[0], "x": round(staging_x, 4), "y": round(staging_y, 4),
                   "orientation": "R0", "group": "staging"})

    # Keep-outs cover each bank with its channels, so no short rows remain there
    blockages = []
    west = [core[0], bank_bottom - MACRO_HALO, core[0] + bank_width + MACRO_HALO, bank_bottom + bank_height + MACRO_HALO]
    east = [core[2] - bank_width - MACRO_HALO, west[1], core[2], west[3]]
    blockages += [west, east]

    usable = (core[2] - core[0]) * (core[3] - core[1]) - blocked
    span = PIN_SPAN * width
    return {
        "level": "meq_cluster",
        "die": [0.0, 0.0, width, height],
        "core": core,
        "aspect": round(height / width, 4),
        "cell_area": round(area, 1),
        "scan_flops": flops,
        "utilization": round(area / usable, 4),
        "macros": macros,
        "blockages": [[round(v, 4) for v in box] for box in blockages],
        "pins": {"south": [round((width - span) / 2, 3), round((width + span) / 2, 3)]},
        "routing_layers": ["M2", "M6"],
        "trunk_layers": ["M5", "M6"],
    }


# =============================================================================
# Top
# =============================================================================

def lef_size(lef, macro):
    text = Path(lef).read_text()
    match = re.search(rf"MACRO\s+{macro}\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S)
    if not match:
        sys.exit(f"size: no SIZE of {macro} in {lef}")
    return float(match.group(1)), float(match.group(2))


def top(cells_report, cluster_lef):
    area, flops = cell_area(cells_report)
    cluster_width, cluster_height = lef_size(cluster_lef, "meq_cluster")

    planned_channel = TOP_CHANNEL - TOP_CHANNEL_ALLOWANCE
    width = 2 * cluster_width + planned_channel + 2 * CORE_MARGIN
    width = snap_up(width, SITE_WIDTH)
    height = snap(TOP_ASPECT * width, ROW_HEIGHT)
    core = [CORE_MARGIN, CORE_MARGIN, round(width - CORE_MARGIN, 4), round(height - CORE_MARGIN, 4)]
    strip = [core[0], core[1] + cluster_height, core[2], core[3] - cluster_height]
    channel = [core[0] + cluster_width, core[1], core[0] + cluster_width + planned_channel, core[3]]

    partitions = []
    for index, (column, row) in enumerate([(0, 1), (1, 1), (0, 0), (1, 0)]):
        x = core[0] if column == 0 else channel[2]
        y = strip[3] if row == 1 else core[1]
        partitions.append({"instance": f"u_cluster_{index}", "x": round(x, 4), "y": round(y, 4),
                           "orientation": "R0" if row == 1 else "MX"})

    _, macro_width, macro_height = FILTER_MACRO
    centre = (core[0] + core[2]) / 2
    row_width = 3 * macro_width + 2 * WEIGHT_CHANNEL
    weight_y = (strip[1] + strip[3] - macro_height) / 2
    macros = []
    for index in range(3):
        x = centre - row_width / 2 + index * (macro_width + WEIGHT_CHANNEL)
        macros.append({"master": FILTER_MACRO[0], "x": round(x, 4), "y": round(weight_y, 4),
                       "orientation": "MY", "group": "weights"})

    macro_area = 4 * cluster_width * cluster_height + 3 * macro_width * macro_height
    usable = (core[2] - core[0]) * (core[3] - core[1]) - macro_area
    return {
        "level": "meq_top",
        "die": [0.0, 0.0, width, height],
        "core": core,
        "aspect": round(height / width, 4),
        "cell_area": round(area, 1),
        "scan_flops": flops,
        "utilization": round(area / usable, 4),
        "strip": [round(v, 4) for v in strip],
        "channel": [round(v, 4) for v in channel],
        "partitions": partitions,
        "macros": macros,
        "blockages": [],
        "pins": {"west": [strip[1], strip[3]], "east": [strip[1], strip[3]], "north": [channel[0], channel[2]]},
        "routing_layers": ["M2", "M7"],
        "trunk_layers": ["M6", "M7"],
    }


# =============================================================================
# Outputs
# =============================================================================

def tcl_value(value):
    if isinstance(value, dict):
        return "{" + " ".join(f"{key} {tcl_value(item)}" for key, item in value.items()) + "}"
    if isinstance(value, list):
        return "{" + " ".join(tcl_value(item) for item in value) + "}"
    return str(value)


def main():
    parser = argparse.ArgumentParser(description="Write the floorplan geometry of a level.")
    parser.add_argument("level", choices=["meq_cluster", "meq_top"])
    parser.add_argument("--cells", required=True, help="cell report of synthesis")
    parser.add_argument("--cluster-lef", help="abstract of the partition (top only)")
    parser.add_argument("--out", required=True, help="folder for geometry.json, .tcl and .mk")
    arguments = parser.parse_args()

    if arguments.level == "meq_cluster":
        geometry = cluster(arguments.cells)
    else:
        if not arguments.cluster_lef:
            sys.exit("size: the top needs --cluster-lef")
        geometry = top(arguments.cells, arguments.cluster_lef)

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "geometry.json").write_text(json.dumps(geometry, indent=2) + "\n")
    (out / "geometry.tcl").write_text(f"set ::meq_geometry {tcl_value(geometry)}\n")
    die = " ".join(str(v) for v in geometry["die"])
    core = " ".join(str(v) for v in geometry["core"])
    (out / "floorplan.mk").write_text(f"export DIE_AREA  = {die}\nexport CORE_AREA = {core}\n")
    print(f"size: {arguments.level} die {geometry['die'][2]} x {geometry['die'][3]} um, "
          f"aspect {geometry['aspect']}, cells {geometry['cell_area']} um2, utilization {geometry['utilization']}")


if __name__ == "__main__":
    main()
