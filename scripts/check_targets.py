#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_targets.py  Routed layouts against the targets sign-off does not judge
# -----------------------------------------------------------------------------

"""Holds each routed level (build/LEVEL/final/LEVEL.def with the kit's LEFs,
and the partition's abstract LEF at the top) to the targets that the sign-off
command does not measure:

* SLVT share: instances of masters ending in _ASAP7_75t_SL over all standard
  cell instances less the physical-only ones (LEF class CORE SPACER, CORE
  WELLTAP, CORE ANTENNACELL, ENDCAP: fill, decap, tap), at most 25%. The share
  of all instances, physical-only ones included, is printed beside it.
* Utilization of the routed core: standard-cell area (physical-only cells
  left out) over the core (the rows' bounding box) less the area of the
  macros and partitions within it. Printed for the record; the target of 62%
  holds at floorplan and is judged by check_floorplan.py.
* Channels at the top: each gap between a partition or macro and its nearest
  facing partition, macro or die edge, at most 12 um. A gap counts as a
  channel when it is narrower than half the length over which its two sides
  face each other, so the open strip between the partition rows (about 147 um
  across 211 um) and the strip's ends beside the weight macros are no
  channels.
* Clock latency and skew of each level from the flow's own routed timing
  reports, where they exist; printed only.

Exits 0 when every target is met, 1 on a miss, and 2 when an input is missing
or cannot be read."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_floorplan import TARGETS, Layout, master_sizes  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
SLVT_SUFFIX = "_ASAP7_75t_SL"
SLVT_SHARE_LIMIT = 0.25
PHYSICAL_CLASSES = ("CORE SPACER", "CORE WELLTAP", "CORE ANTENNACELL", "ENDCAP")
CHANNEL_LIMIT = TARGETS["meq_top"]["channel"]
CHANNEL_SHAPE = 0.5
CHANNEL_TOLERANCE = 0.01
KIT_LEFS = ("asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
            "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x128.lef", "fakeram7_64x256.lef")


class Unreadable(Exception):
    pass


class Check:
    def __init__(self):
        self.misses = 0

    def expect(self, condition, level, text):
        print(f"{'ok  ' if condition else 'FAIL'} {level}: {text}")
        if not condition:
            self.misses += 1

    @staticmethod
    def note(level, text):
        print(f"     {level}: {text}")


# =============================================================================
# Inputs
# =============================================================================

def master_classes(lefs):
    """LEF class of each master, such as 'CORE SPACER' or 'BLOCK'."""
    classes = {}
    for lef in lefs:
        text = Path(lef).read_text()
        for match in re.finditer(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.S | re.M):
            kind = re.search(r"^\s*CLASS\s+([A-Z0-9_ ]+?)\s*;", match.group(2), re.M)
            classes[match.group(1)] = kind.group(1) if kind else ""
    return classes


def core_box(path, units, row_height):
    """Bounding box of the DEF's rows in um: the core. A row is one site high,
    the height of a standard cell."""
    height = round(row_height * units)
    boxes = []
    for match in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)"
                             r"\s+STEP\s+(\d+)\s+(\d+)", Path(path).read_text(), re.M):
        x, y, count_x, count_y, step_x, step_y = map(int, match.groups())
        boxes.append((x, y, x + max(count_x - 1, 0) * step_x + (step_x if count_y == 1 else 0),
                      y + max(count_y - 1, 0) * step_y + height))
    if not boxes:
        raise Unreadable(f"{path}: no ROW statements")
    return [min(b[0] for b in boxes) / units, min(b[1] for b in boxes) / units,
            max(b[2] for b in boxes) / units, max(b[3] for b in boxes) / units]


def placed_blocks(layout, sizes, classes):
    """Boxes (name, master, x0, y0, x1, y1) of placed macros and partitions."""
    blocks = []
    for name, (master, x, y, orientation) in layout.components.items():
        if classes.get(master, "").split(" ")[0] != "BLOCK" or x is None:
            continue
        width, height, _ = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        blocks.append((name, master, x, y, x + width, y + height))
    return blocks


# =============================================================================
# Targets
# =============================================================================

def slvt_share(check, level, layout, classes):
    logic = physical = slvt_logic = slvt_all = 0
    for master, *_ in layout.components.values():
        kind = classes.get(master, "")
        if kind.split(" ")[0] == "BLOCK":
            continue
        slvt = master.endswith(SLVT_SUFFIX)
        if kind.startswith(PHYSICAL_CLASSES):
            physical += 1
        else:
            logic += 1
            slvt_logic += slvt
        slvt_all += slvt
    if not logic:
        raise Unreadable(f"{level}: no standard-cell instances in the DEF")
    share = slvt_logic / logic
    everything = slvt_all / (logic + physical)
    check.expect(share <= SLVT_SHARE_LIMIT, level,
                 f"SLVT share {100 * share:.1f}% of {logic} logic instances (at most "
                 f"{100 * SLVT_SHARE_LIMIT:.0f}%); {100 * everything:.1f}% of all {logic + physical} "
                 f"instances with {physical} fill, decap and tap")
    return share


def utilization(check, level, layout, sizes, classes, core, blocks):
    cell_area = 0.0
    for master, x, _, _ in layout.components.values():
        kind = classes.get(master, "")
        if x is None or kind.split(" ")[0] == "BLOCK" or kind.startswith(PHYSICAL_CLASSES):
            continue
        cell_area += sizes[master][0] * sizes[master][1]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    blocked = 0.0
    for _, _, x0, y0, x1, y1 in blocks:
        width = max(0.0, min(x1, core[2]) - max(x0, core[0]))
        height = max(0.0, min(y1, core[3]) - max(y0, core[1]))
        blocked += width * height
    free = core_area - blocked
    if free <= 0:
        raise Unreadable(f"{level}: macros cover the whole core")
    figure = cell_area / free
    check.note(level, f"routed utilization {100 * figure:.1f}% ({cell_area:.0f} um2 of cells over "
                      f"{free:.0f} um2, core {core_area:.0f} um2 less {blocked:.0f} um2 of macros; "
                      f"for the record, the target of 62% holds at floorplan)")
    return figure


def gaps(blocks, die):
    """Each block side's gap to its nearest facing block or the die edge:
    (width, facing length, text, the channel's ends)."""
    found = []
    for name, master, x0, y0, x1, y1 in blocks:
        label = f"{name} ({master})"
        sides = {"west": (x0, (y0, y1)), "east": (x1, (y0, y1)), "south": (y0, (x0, x1)), "north": (y1, (x0, x1))}
        for side, (edge, (low, high)) in sides.items():
            horizontal = side in ("west", "east")
            outward = side in ("east", "north")
            best = (die[2] - edge if side == "east" else die[3] - edge if side == "north"
                    else edge - die[0] if side == "west" else edge - die[1])
            best_facing, best_other, other_name = high - low, "die edge", None
            for other in blocks:
                if other[0] == name:
                    continue
                o_low, o_high = (other[3], other[5]) if horizontal else (other[2], other[4])
                facing = min(high, o_high) - max(low, o_low)
                if facing <= 0:
                    continue
                o_edge = (other[2] if outward else other[4]) if horizontal else (other[3] if outward else other[5])
                width = o_edge - edge if outward else edge - o_edge
                if width < -1e-6:
                    continue
                if width < best:
                    best, best_facing, best_other, other_name = width, facing, f"{other[0]} ({other[1]})", other[0]
            ends = frozenset((name, other_name)) if other_name else (name, side)
            found.append((max(best, 0.0), best_facing, f"{label} {side} to {best_other}", ends))
    return found


def channels(check, level, layout, blocks):
    """Channels, each once (a gap between two blocks is seen from both)."""
    found = {}
    for width, facing, text, ends in gaps(blocks, layout.die):
        if width < CHANNEL_SHAPE * facing:
            found.setdefault(ends, (width, facing, text))
    if not found:
        check.note(level, "no channels between macros, partitions and the die edge")
        return None
    over = sorted((item for item in found.values() if item[0] > CHANNEL_LIMIT + CHANNEL_TOLERANCE),
                  key=lambda item: -item[0])
    for width, facing, text in over:
        check.note(level, f"channel {width:.2f} um wide along {facing:.1f} um: {text}")
    widest = max(item[0] for item in found.values())
    narrowest = min(item[0] for item in found.values())
    check.expect(not over, level,
                 f"{len(found)} channels {narrowest:.2f} to {widest:.2f} um wide, {len(over)} over "
                 f"{CHANNEL_LIMIT:g} um")
    return widest


def clock_latency(check, level, folder):
    """Latency lines of the flow's routed timing reports (report only)."""
    for corner in ("slow", "fast"):
        report = folder / "reports" / f"final_func_{corner}.txt"
        if not report.is_file():
            check.note(level, f"clock latency {corner}: no report {report}")
            continue
        clock = None
        found = []
        lines = report.read_text().splitlines()
        for index, line in enumerate(lines):
            named = re.match(r"^Clock (\S+)\s*$", line)
            if named:
                clock = named.group(1)
            figures = re.match(r"^\s*(-?[\d.]+)\s+(-?[\d.]+) latency\s*$", line)
            if figures and clock and clock not in [item[0] for item in found]:
                skew = re.match(r"^\s*(-?[\d.]+) skew", lines[index + 1]) if index + 1 < len(lines) else None
                found.append((clock, figures.group(1), figures.group(2), skew.group(1) if skew else "?"))
        if not found:
            check.note(level, f"clock latency {corner}: not in {report.name}")
        for clock, low, high, skew in found:
            check.note(level, f"clock latency {corner} {clock}: {low} to {high} ps, skew {skew} ps "
                              f"(flow report, early to late with derates, macros in)")


# =============================================================================
# Main
# =============================================================================

def check_level(check, folder, grade, level=None):
    level = level or folder.name
    if level not in TARGETS:
        raise Unreadable(f"{folder} is no level's build folder")
    lefs = [grade / "lef" / name for name in KIT_LEFS]
    if level == "meq_top":
        lefs.append(folder.parent / "meq_cluster" / "abstract" / "meq_cluster.lef")
    sizes = master_sizes(lefs)
    classes = master_classes(lefs)
    def_file = folder / "final" / f"{level}.def"
    layout = Layout(def_file)
    missing = sorted({master for master, *_ in layout.components.values() if master not in sizes})
    if missing:
        raise Unreadable(f"{def_file}: masters with no LEF: {', '.join(missing[:5])}")
    heights = [sizes[master][1] for master, *_ in layout.components.values() if classes.get(master) == "CORE"]
    if not heights:
        raise Unreadable(f"{def_file}: no standard cells to take the row height from")
    core = core_box(def_file, layout.units, min(heights))
    blocks = placed_blocks(layout, sizes, classes)
    slvt_share(check, level, layout, classes)
    utilization(check, level, layout, sizes, classes, core, blocks)
    if level == "meq_top":
        channels(check, level, layout, blocks)
    clock_latency(check, level, folder)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("levels", nargs="+",
                        help="build folders of the levels, such as build/meq_cluster, or FOLDER:LEVEL for a "
                             "folder that holds a level of another name, such as build/meq_top_eco:meq_top")
    parser.add_argument("--grade", default=str(ROOT / "build" / "flow" / "grade" / "asap7"),
                        help="graded kit copy, for its LEFs")
    arguments = parser.parse_args()

    check = Check()
    try:
        for entry in arguments.levels:
            folder, _, level = entry.partition(":")
            check_level(check, Path(folder), Path(arguments.grade), level or None)
    except (OSError, UnicodeDecodeError, AttributeError, KeyError, ValueError, Unreadable) as error:
        print(f"check_targets: cannot read the inputs: {error}")
        return 2
    print(f"{check.misses} failed")
    return 1 if check.misses else 0


if __name__ == "__main__":
    sys.exit(main())
