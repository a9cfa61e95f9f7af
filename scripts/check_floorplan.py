#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_floorplan.py  Placed layouts against floorplan and scan targets
# -----------------------------------------------------------------------------

"""Holds each placed level (its DEF, floorplan geometry and flow settings) to
the floorplan, scan and grade targets. Exits 1 on any miss, and 2 when an
input is missing."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

TARGETS = {
    "meq_cluster": {"aspect": 1.30, "utilization": 0.62, "max_layer": "M6", "chains": range(0, 16),
                    "scan_ports": 16},
    "meq_top": {"aspect": 1.60, "channel": 12.0, "strip": 133.0, "max_layer": "M7", "chains": range(64, 70),
                "scan_ports": 70},
}
ASPECT_TOLERANCE = 0.01
UTILIZATION_TOLERANCE = 0.03
PLACED_UTILIZATION_LIMIT = 0.80
STRIP_TOLERANCE = 0.15
MACRO_HALO = 4.0
CHAIN_LIMIT = 2000
# Placing a partition puts its pins on the routing tracks, which moves it by
# up to 0.04 um from its planned corner.
PARTITION_SNAP = 0.05
GRADE = {
    r"-late\s+1\.10 -cell_delay": "late cell derate 1.10",
    r"-early\s+0\.95 -cell_delay": "early cell derate 0.95",
    r"-late\s+1\.05 -net_delay": "late net derate 1.05",
    r"-early\s+0\.95 -net_delay": "early net derate 0.95",
    r"-late\s+1\.15 -cell_delay \$sram_cells": "late SRAM derate 1.15",
    r"-early\s+0\.90 -cell_delay \$sram_cells": "early SRAM derate 0.90",
    r"set_max_transition 70 \[current_design\]": "data transition 70 ps",
    r"set_max_transition 40 -clock_path": "clock transition 40 ps",
}
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]


class Check:
    def __init__(self, level):
        self.level = level
        self.failures = 0

    def expect(self, condition, text):
        print(f"{'ok  ' if condition else 'FAIL'} {self.level}: {text}")
        if not condition:
            self.failures += 1


# =============================================================================
# DEF reading
# =============================================================================

class Layout:
    def __init__(self, path):
        text = Path(path).read_text()
        self.units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        self.die = [int(value) / self.units for value in die.groups()]
        self.components = {}
        section = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S).group(1)
        for match in re.finditer(r"-\s+(\S+)\s+(\S+)(.*?);", section, re.S):
            name, master, rest = match.groups()
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
            if place:
                x, y = int(place.group(2)) / self.units, int(place.group(3)) / self.units
                self.components[name] = (master, x, y, place.group(4))
            else:
                self.components[name] = (master, None, None, None)
        self.pins = {}
        section = re.search(r"\nPINS \d+ ;(.*?)\nEND PINS", text, re.S).group(1)
        for match in re.finditer(r"-\s+(\S+)\s+\+ NET (\S+)(.*?);", section, re.S):
            name, _, rest = match.groups()
            if "+ USE POWER" in rest or "+ USE GROUND" in rest:
                continue
            layer = re.search(r"\+ LAYER (\S+)", rest)
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", rest)
            if layer and place:
                self.pins[name.replace("\\", "")] = (layer.group(1), int(place.group(1)) / self.units,
                                                    int(place.group(2)) / self.units)
        self.nets = {}
        section = re.search(r"\nNETS \d+ ;(.*?)\nEND NETS", text, re.S)
        if section:
            for match in re.finditer(r"-\s+(\S+)(.*?);", section.group(1), re.S):
                name, rest = match.groups()
                self.nets[name] = re.findall(r"\( (\S+) (\S+) \)", rest.split("+")[0])


def master_sizes(lefs):
    sizes = {}
    for lef in lefs:
        text = Path(lef).read_text()
        for match in re.finditer(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            kind = re.search(r"CLASS\s+(\w+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)), kind.group(1) if kind else "")
    return sizes


def read_geometry(path):
    import json
    return json.loads(Path(path).read_text())


# =============================================================================
# Checks
# =============================================================================

def edge_of(pin, die):
    _, x, y = pin
    if abs(y - die[1]) < 0.5:
        return "south"
    if abs(y - die[3]) < 0.5:
        return "north"
    if abs(x - die[0]) < 0.5:
        return "west"
    if abs(x - die[2]) < 0.5:
        return "east"
    return "inside"


def check_level(level, folder, sizes):
    check = Check(level)
    targets = TARGETS[level]
    geometry = read_geometry(folder / "floorplan" / "geometry.json")
    layout = Layout(folder / "place" / f"{level}.def")
    die = layout.die
    width, height = die[2] - die[0], die[3] - die[1]

    aspect = height / width
    check.expect(abs(aspect / targets["aspect"] - 1) <= ASPECT_TOLERANCE,
                 f"aspect {aspect:.4f} within 1% of {targets['aspect']}")

    # Utilization: standard cells over the core less macros and keep-outs
    core = geometry["core"]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cell_area = 0.0
    macros = []
    missing = set()
    for name, (master, x, y, orientation) in layout.components.items():
        if master not in sizes:
            missing.add(master)
            continue
        cell_width, cell_height, kind = sizes[master]
        if kind == "BLOCK":
            if orientation in ("E", "W", "FE", "FW"):
                cell_width, cell_height = cell_height, cell_width
            macros.append((name, master, x, y, x + cell_width, y + cell_height, orientation))
        elif not master.startswith("TAPCELL") and x is not None:
            cell_area += cell_width * cell_height
    check.expect(not missing, f"every master has a LEF size{': missing ' + ', '.join(sorted(missing)) if missing else ''}")
    # Keep-outs hold whole macro banks; macros outside them count on their own
    boxes = geometry["blockages"]
    blocked = sum((box[2] - box[0]) * (box[3] - box[1]) for box in boxes)
    for m in macros:
        cx, cy = (m[2] + m[4]) / 2, (m[3] + m[5]) / 2
        if not any(b[0] <= cx <= b[2] and b[1] <= cy <= b[3] for b in boxes):
            blocked += (m[4] - m[2]) * (m[5] - m[3])
    if level == "meq_cluster":
        check.expect(abs(geometry["utilization"] - targets["utilization"]) <= UTILIZATION_TOLERANCE,
                     f"floorplan utilization {geometry['utilization']:.3f} within 3 points of {targets['utilization']}")
    placed = cell_area / max(core_area - blocked, 1.0)
    check.expect(placed <= PLACED_UTILIZATION_LIMIT, f"placed utilization {placed:.3f} at most {PLACED_UTILIZATION_LIMIT}")

    unplaced = [name for name, value in layout.components.items() if value[1] is None]
    check.expect(not unplaced, f"every instance placed ({len(unplaced)} unplaced)")

    # Macro orientation and keep-outs
    def_orientation = {"R0": "N", "MY": "FN", "MX": "FS", "R180": "S"}
    wanted = defaultdict(list)
    for macro in geometry["macros"]:
        wanted[macro["master"]].append(def_orientation[macro["orientation"]])
    for place in geometry.get("partitions", []):
        wanted["meq_cluster"].append(def_orientation[place["orientation"]])
    for master, orientations in wanted.items():
        found = sorted(m[6] for m in macros if m[1] == master)
        check.expect(found == sorted(orientations), f"{master} orientations {found}")

    intruders = 0
    halo = MACRO_HALO - 0.01
    boxes = [(m[2] - halo, m[3] - halo, m[4] + halo, m[5] + halo) for m in macros if m[1] != "meq_cluster"]
    boxes += [(m[2], m[3], m[4], m[5]) for m in macros if m[1] == "meq_cluster"]
    for name, (master, x, y, _) in layout.components.items():
        if x is None or master not in sizes or sizes[master][2] == "BLOCK":
            continue
        cx, cy = x + sizes[master][0] / 2, y + sizes[master][1] / 2
        if any(b[0] < cx < b[2] and b[1] < cy < b[3] for b in boxes):
            intruders += 1
    check.expect(intruders == 0, f"no cell inside a macro keep-out ({intruders} found)")

    # Pins: sides and layers
    max_layer = LAYER_ORDER.index(targets["max_layer"])
    high = [name for name, pin in layout.pins.items() if LAYER_ORDER.index(pin[0]) > max_layer]
    check.expect(not high, f"pins at or below {targets['max_layer']} ({len(high)} above)")
    sides = defaultdict(set)
    for name, pin in layout.pins.items():
        sides[re.sub(r"\[\d+\]$", "", name)].add(edge_of(pin, die))
    if level == "meq_cluster":
        check.expect(all(s == {"south"} for s in sides.values()), "every signal pin on the south edge")
        clock_x = layout.pins["clk"][1]
        check.expect(abs(clock_x - width / 2) <= 0.03 * width, f"clock pin at {clock_x:.1f} um, mid south")
    else:
        strip = geometry["strip"]
        groups = {"west": ["smp_valid", "smp_sos", "smp_data", "est_valid", "est_first", "est_subband",
                           "est_data", "est_ready", "clk", "rst_n"],
                  "east": ["out_valid", "out_sos", "out_layer", "out_data"],
                  "north": ["reg_req", "reg_write", "reg_address", "reg_write_data", "reg_ack", "reg_read_data",
                            "clk_reg", "rst_reg_n", "scan_en", "test_mode", "scan_in", "scan_out"]}
        for side, names in groups.items():
            check.expect(all(sides.get(name) == {side} for name in names), f"{', '.join(names[:3])} .. on the {side} edge")
        inside = all(strip[1] <= pin[2] <= strip[3] for name, pin in layout.pins.items()
                     if re.sub(r"\[\d+\]$", "", name) in groups["west"] + groups["east"])
        check.expect(inside, "west and east pins within the strip")
        channel = geometry["channel"]
        check.expect(channel[2] - channel[0] <= targets["channel"],
                     f"channel {channel[2] - channel[0]:.2f} um (at most {targets['channel']:.0f})")
        strip_height = strip[3] - strip[1]
        check.expect(abs(strip_height / targets["strip"] - 1) <= STRIP_TOLERANCE,
                     f"strip {strip_height:.1f} um, about {targets['strip']}")
        placed = [(m[2], m[3]) for m in macros if m[1] == "meq_cluster"]
        missed = partition_misses(placed, geometry["partitions"])
        check.expect(not missed, "partitions at the four corners" + (f" ({', '.join(missed)})" if missed else ""))

    for direction in ("scan_in", "scan_out"):
        indices = sorted(int(match.group(1)) for name in layout.pins
                         for match in [re.fullmatch(rf"{direction}\[(\d+)\]", name)] if match)
        check.expect(indices == list(range(targets["scan_ports"])),
                     f"{direction} ports 0 to {targets['scan_ports'] - 1} ({len(indices)} found)")
    check_scan(check, layout, targets["chains"])
    check_settings(check, level)
    return check.failures


def partition_misses(placed, planned):
    """Planned partition corners without a placed partition within the snap."""
    left = list(placed)
    missed = []
    for place in planned:
        near = [corner for corner in left
                if abs(corner[0] - place["x"]) <= PARTITION_SNAP and abs(corner[1] - place["y"]) <= PARTITION_SNAP]
        if near:
            left.remove(near[0])
        else:
            missed.append(f"{place['instance']} at {place['x']:.3f}, {place['y']:.3f}")
    missed += [f"unplanned partition at {x:.3f}, {y:.3f}" for x, y in left]
    return missed


def check_scan(check, layout, chains):
    by_net = layout.nets
    pin_net = {}
    for net, connections in by_net.items():
        for instance, pin in connections:
            pin_net[(instance, pin)] = net
    passing = {name for name, value in layout.components.items() if re.match(r"(BUF|INV|CKINV|HB)", value[0])}

    # Scan inputs behind a net, through the buffers and inverters that repair added
    def scan_inputs(net, seen):
        found = []
        for instance, pin in by_net.get(net, []):
            if pin == "SI":
                found.append(instance)
            elif instance in passing and pin == "A" and instance not in seen:
                seen.add(instance)
                found += scan_inputs(pin_net.get((instance, "Y")), seen)
        return found

    def reaches_port(net, port, seen):
        if ("PIN", port) in by_net.get(net, []):
            return True
        for instance, pin in by_net.get(net, []):
            if instance in passing and pin == "A" and instance not in seen:
                seen.add(instance)
                if reaches_port(pin_net.get((instance, "Y")), port, seen):
                    return True
        return False

    for chain in chains:
        net = next((n for n, c in by_net.items() if ("PIN", f"scan_in[{chain}]") in c), None)
        end = f"scan_out[{chain}]"
        count = 0
        bad = ""
        visited = set()
        ended = False
        while net is not None and net not in visited:
            visited.add(net)
            following = scan_inputs(net, set())
            if not following:
                ended = reaches_port(net, end, set())
                if not ended:
                    bad = f"net {net} leads nowhere"
                break
            if len(following) != 1:
                bad = f"net {net} feeds {len(following)} scan inputs"
                break
            instance = following[0]
            if re.search(r"stage_(first|second)", instance):
                bad = f"synchronizer {instance} in the chain"
            count += 1
            net = pin_net.get((instance, "QN"))
        check.expect(ended and not bad and 0 < count <= CHAIN_LIMIT,
                     f"chain {chain}: {count} flops{', ' + bad if bad else ''}{'' if ended else ', no end at scan_out'}")


def check_settings(check, level):
    config = (ROOT / "flow" / level / "config.mk").read_text()
    layer = re.search(r"MAX_ROUTING_LAYER\s*=\s*(\S+)", config)
    check.expect(layer and layer.group(1) == TARGETS[level]["max_layer"],
                 f"routing up to {layer.group(1) if layer else 'unset'}")


def check_grade(grade_dir):
    check = Check("grade")
    sdc = (grade_dir / "grade.sdc").read_text()
    for pattern, text in GRADE.items():
        check.expect(re.search(pattern, sdc) is not None, text)
    mk = (grade_dir / "grade.mk").read_text()
    check.expect(re.search(r"TRUNK_LAYERS_meq_cluster\s*=\s*M5 M6", mk) is not None, "partition trunks on M5-M6")
    check.expect(re.search(r"TRUNK_LAYERS_meq_top\s*=\s*M6 M7", mk) is not None, "top trunks on M6-M7")
    return check.failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("levels", nargs="+", help="build folders of the levels, such as build/meq_cluster")
    parser.add_argument("--grade", default=str(ROOT / "build" / "flow" / "grade" / "asap7"))
    arguments = parser.parse_args()

    grade_dir = Path(arguments.grade)
    lefs = [grade_dir / "lef" / name for name in ("asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
                                                 "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x128.lef",
                                                 "fakeram7_64x256.lef")]
    failures = 0
    try:
        for folder in map(Path, arguments.levels):
            level = folder.name if folder.name in TARGETS else None
            if level is None:
                sys.exit(f"check_floorplan: {folder} is no level's build folder")
            extra = [folder.parent / "meq_cluster" / "abstract" / "meq_cluster.lef"] if level == "meq_top" else []
            failures += check_level(level, folder, master_sizes(lefs + extra))
        failures += check_grade(grade_dir)
    except (OSError, AttributeError) as error:
        print(f"check_floorplan: cannot read the inputs: {error}")
        sys.exit(2)
    print(f"{failures} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
