#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# label_picture.py  Unit labels, title and legend on a level picture
# -----------------------------------------------------------------------------

"""Writes the unit names at their centres on a picture from picture_units.tcl,
with a title and a legend of the highlight colours."""

import argparse
import struct
import subprocess
import sys
from pathlib import Path

# Highlight groups as they show on the cells: half the GUI's colour and half
# the cells' grey (#a0a0a4)
GROUP_COLOURS = {
    "0": "#50cf52", "1": "#cfcf52", "2": "#50cfd1", "3": "#cf50d1",
    "4": "#cf5052", "5": "#509052", "6": "#905092", "7": "#5050d1",
}
TRUNK_COLOUR = "#ffff00"
CELL_COLOUR = "#a0a0a4"
PARTITION_COLOUR = "#b6d5e4"
FONT = "DejaVu-Sans-Bold"
LABEL_SIZE = 20
PARTITION_SIZE = 30
TITLE_HEIGHT = 56
LEGEND_WIDTH = 400
LINE_HEIGHT = 34


# =============================================================================
# Inputs
# =============================================================================

def image_size(path):
    with open(path, "rb") as image:
        header = image.read(24)
    if header[:8] != b"\x89PNG\r\n\x1a\n":
        raise ValueError(f"{path} is not a PNG file")
    return struct.unpack(">II", header[16:24])


def read_labels(path):
    die = None
    entries = []
    for line in Path(path).read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "die":
            die = [float(value) for value in fields[1:5]]
        elif fields[0] in ("unit", "partition"):
            kind, group, x, y, cells, macros, name = fields
            entries.append({"kind": kind, "group": group, "x": float(x), "y": float(y),
                            "cells": int(cells), "macros": int(macros), "name": name})
        else:
            raise ValueError(f"unparsed line in {path}: {line}")
    if die is None or not entries:
        raise ValueError(f"{path} holds no die area or no units")
    return die, entries


# =============================================================================
# Label placement
# =============================================================================

def box_of(x, y, text, size):
    width = 0.62 * size * len(text) + 12
    height = 1.5 * size
    return (x - width / 2, y - height / 2, x + width / 2, y + height / 2)


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def place(entries, die, width, height):
    """Pixel centre of each label, moved up or down off the labels already placed."""
    scale_x = width / (die[2] - die[0])
    scale_y = height / (die[3] - die[1])
    placed = []
    for entry in sorted(entries, key=lambda entry: (entry["kind"] != "partition", -entry["cells"])):
        x = (entry["x"] - die[0]) * scale_x
        y = height - (entry["y"] - die[1]) * scale_y
        size = PARTITION_SIZE if entry["kind"] == "partition" else LABEL_SIZE
        for step in [0, 1, -1, 2, -2, 3, -3, 4, -4]:
            shifted = min(max(y + step * 1.6 * size, size), height - size)
            box = box_of(x, shifted, entry["name"], size)
            if not any(overlaps(box, other["box"]) for other in placed):
                break
        placed.append({**entry, "anchor": (x, y), "centre": (x, shifted), "box": box, "size": size})
    return placed


# =============================================================================
# Drawing
# =============================================================================

def label_options(placed, width, height):
    options = ["-font", FONT, "-gravity", "center"]
    for label in placed:
        (anchor_x, anchor_y), (x, y) = label["anchor"], label["centre"]
        if abs(y - anchor_y) > 1:
            options += ["-stroke", "white", "-strokewidth", "2", "-fill", "none",
                        "-draw", f"line {anchor_x:.0f},{anchor_y:.0f} {x:.0f},{y:.0f}",
                        "-draw", f"circle {anchor_x:.0f},{anchor_y:.0f} {anchor_x + 4:.0f},{anchor_y:.0f}",
                        "-stroke", "none"]
        offset = f"{x - width / 2:+.0f}{y - height / 2:+.0f}"
        options += ["-pointsize", str(label["size"]), "-fill", "white", "-undercolor", "#000000b0",
                    "-annotate", offset, f" {label['name']} "]
    return options + ["-undercolor", "none"]


def legend_options(entries, level, width):
    left = width + 20
    title = f"{level}, routed, by unit with the clock trunk"
    options = ["-gravity", "northwest", "-font", FONT, "-fill", "white", "-pointsize", "26",
               "-annotate", "+16+12", title, "-pointsize", "18"]
    top = TITLE_HEIGHT + 20
    options += ["-annotate", f"+{left}+{top}", "Unit, cells by name"]
    top += LINE_HEIGHT
    for entry in entries:
        if entry["kind"] != "unit":
            continue
        text = f"{entry['name']}, {entry['cells']:,}"
        if entry["macros"]:
            text += f" + {entry['macros']} macro{'s' if entry['macros'] > 1 else ''}"
        if entry["group"] in GROUP_COLOURS:
            options += ["-fill", GROUP_COLOURS[entry["group"]],
                        "-draw", f"rectangle {left},{top} {left + 26},{top + 22}"]
        else:
            text += ", label only"
        options += ["-fill", "white", "-annotate", f"+{left + 38}+{top}", text]
        top += LINE_HEIGHT
    top += LINE_HEIGHT // 2
    notes = [(CELL_COLOUR, "Other cells")]
    if any(entry["kind"] == "partition" for entry in entries):
        notes.append((PARTITION_COLOUR, "Partitions"))
    for colour, text in notes:
        options += ["-fill", colour, "-draw", f"rectangle {left},{top} {left + 26},{top + 22}",
                    "-fill", "white", "-annotate", f"+{left + 38}+{top}", text]
        top += LINE_HEIGHT
    options += ["-stroke", TRUNK_COLOUR, "-strokewidth", "3",
                "-draw", f"line {left},{top + 11} {left + 26},{top + 11}", "-stroke", "none",
                "-annotate", f"+{left + 38}+{top}", "Clock trunk"]
    top += 3 * LINE_HEIGHT // 2
    options += ["-pointsize", "15", "-annotate", f"+{left}+{top}",
                "Macros take their unit's colour. Only\ncells that keep the unit's name are\ncoloured, and most are registers."]
    return options


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("image", help="picture from picture_units.tcl")
    parser.add_argument("labels", help="unit centres from picture_units.tcl")
    parser.add_argument("--level", required=True, help="level name for the title")
    parser.add_argument("--comment", required=True, help="PNG comment of the output")
    parser.add_argument("--size", type=int, default=1500, help="long side of the layout in pixels")
    parser.add_argument("--out", required=True, help="labelled picture")
    arguments = parser.parse_args()

    try:
        width, height = image_size(arguments.image)
        die, entries = read_labels(arguments.labels)
    except (OSError, ValueError) as error:
        print(f"label_picture: {error}")
        sys.exit(2)

    # A larger picture is reduced first, with the trunk's lines widened to stay
    # visible at the final size.
    reduce = []
    factor = max(width, height) / arguments.size
    if factor > 1.01:
        grow = max(1, round(factor) - 1)
        reduce = ["(", "+clone", "-fill", "black", "+opaque", TRUNK_COLOUR,
                  "-morphology", "Dilate", f"Square:{grow}", "-transparent", "black", ")", "-composite",
                  "-filter", "Box", "-resize", f"{arguments.size}x{arguments.size}"]
        width, height = round(width / factor), round(height / factor)

    placed = place(entries, die, width, height)
    command = ["convert", arguments.image, *reduce, *label_options(placed, width, height),
               "-background", "#202020", "-gravity", "north", "-splice", f"0x{TITLE_HEIGHT}",
               "-gravity", "east", "-splice", f"{LEGEND_WIDTH}x0",
               *legend_options(entries, arguments.level, width),
               "+dither", "-colors", "256", "-set", "comment", arguments.comment, arguments.out]
    try:
        result = subprocess.run(command, capture_output=True, text=True)
    except OSError as error:
        print(f"label_picture: cannot run convert: {error}")
        sys.exit(2)
    if result.returncode != 0:
        print(f"label_picture: convert failed: {result.stderr.strip()}")
        sys.exit(2)


if __name__ == "__main__":
    main()
