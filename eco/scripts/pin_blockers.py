#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# pin_blockers.py  Held nets whose wires cover a new cell's pins
# -----------------------------------------------------------------------------

"""Lists the nets of a placed DEF whose routed wires or vias on the pin
layer, or the layer above it, come within a spacing of a pin of a new
cell. Such a net is routed again with the changed nets, since a held wire
there leaves the pin with no access. A clock net is listed only where it
is a leaf net of the tree: a trunk that covers a pin fails the script."""

import argparse
import fnmatch
import re
import sys
from pathlib import Path

SUPPLY_PINS = {"VDD", "VSS"}
ORIENTATIONS = {"N", "S", "FN", "FS", "E", "W", "FE", "FW"}


def read_pins(lef_files, layers):
    """Pin rectangles of every macro on the given layers, in microns."""
    masters = {}
    for path in lef_files:
        master = None
        pin = None
        layer = None
        in_port = False
        for line in Path(path).read_text().splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
                masters[master] = {"size": (0.0, 0.0), "pins": []}
            elif master and words[0] == "SIZE":
                masters[master]["size"] = (float(words[1]), float(words[3]))
            elif master and words[0] == "PIN":
                pin = words[1]
            elif master and pin and words[0] == "PORT":
                in_port = True
            elif in_port and words[0] == "LAYER":
                layer = words[1]
            elif in_port and words[0] == "RECT" and layer in layers:
                x1, y1, x2, y2 = (float(value) for value in words[1:5])
                masters[master]["pins"].append((pin, layer, x1, y1, x2, y2))
            elif words[0] == "END":
                if in_port and len(words) == 1:
                    in_port = False
                elif pin and len(words) > 1 and words[1] == pin:
                    pin = None
                elif master and len(words) > 1 and words[1] == master:
                    master = None
    return masters


def placed_rectangle(rectangle, size, x, y, orientation):
    x1, y1, x2, y2 = rectangle
    width, height = size
    if orientation == "N":
        box = (x1, y1, x2, y2)
    elif orientation == "FS":
        box = (x1, height - y2, x2, height - y1)
    elif orientation == "S":
        box = (width - x2, height - y2, width - x1, height - y1)
    elif orientation == "FN":
        box = (width - x2, y1, width - x1, y2)
    else:
        sys.exit(f"pin_blockers: orientation {orientation} of a new cell is not handled")
    return (x + box[0], y + box[1], x + box[2], y + box[3])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed DEF with the held nets' wiring")
    parser.add_argument("--added", required=True, help="file of the new cells' names")
    parser.add_argument("--changed", required=True, help="file of the changed nets, left out of the list")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of the masters")
    parser.add_argument("--layers", nargs="+", default=["M1", "M2"], help="layers that block a pin")
    parser.add_argument("--spacing", type=float, default=0.036, help="clearance around a pin, um")
    parser.add_argument("--leaves", nargs="*", default=[], help="patterns of clock leaf nets that may be listed")
    parser.add_argument("--out", required=True, help="file of the blocking nets")
    arguments = parser.parse_args()

    added = {name.replace("\\", "") for name in Path(arguments.added).read_text().split()}
    changed = set(Path(arguments.changed).read_text().split())
    masters = read_pins(arguments.lef, {"M1"})
    text = Path(arguments.def_file).read_text()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))

    # New cells' pins, in DEF units, widened by the spacing
    components = text.split("\nCOMPONENTS ", 1)[1].split("\nEND COMPONENTS", 1)[0]
    pins = []
    for statement in components.split(";"):
        words = statement.replace("\\", "").split()
        if len(words) < 3 or words[0] != "-" or words[1] not in added:
            continue
        place = words.index("(")
        x, y = float(words[place + 1]) / units, float(words[place + 2]) / units
        orientation = words[place + 4]
        master = masters.get(words[2])
        if master is None:
            sys.exit(f"pin_blockers: no LEF for {words[2]}")
        for pin, layer, *rectangle in master["pins"]:
            if pin in SUPPLY_PINS:
                continue
            x1, y1, x2, y2 = placed_rectangle(rectangle, master["size"], x, y, orientation)
            pins.append((words[1], pin, (x1 - arguments.spacing) * units, (y1 - arguments.spacing) * units,
                         (x2 + arguments.spacing) * units, (y2 + arguments.spacing) * units))
    found = {words for words in added if words not in {pin[0] for pin in pins}}
    if found:
        sys.exit(f"pin_blockers: new cells missing from the DEF: {sorted(found)[:5]}")

    # Held nets' segments and vias on the blocking layers
    nets = text.split("\nNETS ", 1)[1].split("\nEND NETS", 1)[0]
    blocking = {}
    for statement in nets.split(";\n"):
        head = statement.split(None, 2)
        if len(head) < 2 or head[0] != "-":
            continue
        name = head[1]
        if name in changed or "+ ROUTED" not in statement:
            continue
        clock = "+ USE CLOCK" in statement
        wiring = statement.split("+ ROUTED", 1)[1].split("\n    + ", 1)[0]
        for chunk in wiring.split(" NEW "):
            tokens = chunk.replace("(", " ( ").replace(")", " ) ").split()
            layer = tokens[0]
            point = None
            index = 1
            while index < len(tokens):
                token = tokens[index]
                if token == "(":
                    close = tokens.index(")", index)
                    x, y = tokens[index + 1], tokens[index + 2]
                    x = point[0] if x == "*" else int(x)
                    y = point[1] if y == "*" else int(y)
                    if point is not None:
                        check((layer, min(point[0], x), min(point[1], y), max(point[0], x), max(point[1], y)),
                              pins, arguments.layers, name, clock, blocking)
                    point = (x, y)
                    index = close + 1
                elif token == "RECT":
                    close = tokens.index(")", index)
                    dx1, dy1, dx2, dy2 = (int(value) for value in tokens[index + 2:index + 6])
                    check((layer, point[0] + dx1, point[1] + dy1, point[0] + dx2, point[1] + dy2),
                          pins, arguments.layers, name, clock, blocking)
                    index = close + 1
                elif token in ("MASK", "VIRTUAL", "TAPER", "TAPERRULE", "STYLE") or token.isdigit() \
                        or token in ORIENTATIONS:
                    index += 1
                elif point is None:
                    sys.exit(f"pin_blockers: wiring of {name} not understood at {token}: {chunk[:120]}")
                else:
                    # a via at the point: it reaches the layer below and the layer above
                    check((layer, point[0], point[1], point[0], point[1]), pins, arguments.layers, name,
                          clock, blocking)
                    index += 1

    clocks = sorted(name for name, (is_clock, _) in blocking.items()
                    if is_clock and not any(fnmatch.fnmatchcase(name, leaf) for leaf in arguments.leaves))
    if clocks:
        sys.exit(f"pin_blockers: clock nets cover new pins: {clocks[:5]}")
    lines = [name for name in sorted(blocking)]
    Path(arguments.out).write_text("".join(f"{name}\n" for name in lines))
    for name in lines:
        print(f"pin_blockers: {name} covers {', '.join(sorted(blocking[name][1]))}")
    print(f"pin_blockers: {len(lines)} held nets cover pins of the {len(added)} new cells")


def check(segment, pins, layers, name, clock, blocking):
    layer, x1, y1, x2, y2 = segment
    if layer not in layers:
        return
    for cell, pin, u1, v1, u2, v2 in pins:
        if x1 <= u2 and x2 >= u1 and y1 <= v2 and y2 >= v1:
            entry = blocking.setdefault(name, (clock, set()))
            entry[1].add(f"{cell}/{pin}")


if __name__ == "__main__":
    main()
