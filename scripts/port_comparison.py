#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# port_comparison.py  A level's timing view against its routed layout
# -----------------------------------------------------------------------------

"""Compares the port figures of a level's Liberty view with those of its
routed layout at each corner, as written by flow/scripts/port_timing.tcl:
setup and hold constraints of the inputs, late and early clock-to-output of
the outputs. Writes a table of the worst figure of each port group, and exits
1 when a port's figures differ by more than the tolerance, when the view lies
on the unsafe side of the layout by more than the rounding allowance, or when
a port has a path in one source and none in the other. Pairs given with
--shown are listed in the table but not judged. With --pending, a failing
level passes when its key (port_comparison_LEVEL) stands in the pending file,
and a listed level that fails nothing exits 1, since its row must go. Exits 2
when a figure file is missing, unreadable or lists no port."""

import argparse
import sys
from pathlib import Path

TOLERANCE_PS = 5.0
# Both sources print 0.1 ps and the view interpolates its tables, so a
# difference up to this much on the unsafe side is taken as rounding.
ROUNDING_PS = 0.5
GROUP_NAMES = {
    ("samples", "in"): "Samples in",
    ("estimates", "in"): "Estimates in",
    ("commits", "in"): "Commits in",
    ("ready", "out"): "Estimate ready out",
    ("output", "out"): "Fused output",
    ("local", "out"): "Local estimates out",
    ("variances", "out"): "Variances out",
    ("register", "in"): "Register port in",
    ("register", "out"): "Register port out",
    ("test", "in"): "Reset and test in",
    ("test", "out"): "Scan out",
}
FIGURE_NAMES = {
    ("in", "late"): "setup",
    ("in", "early"): "hold",
    ("out", "late"): "clock to output, late",
    ("out", "early"): "clock to output, early",
}


class Unreadable(Exception):
    pass


def read_figures(path):
    """{(group, direction): {port: (late, early)}}, None where no path was found."""
    figures = {}
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}") from None
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if len(words) != 6 or (words[0], words[1]) not in GROUP_NAMES:
            raise Unreadable(f"{path}:{number}: cannot read {line!r}")
        group, direction, _, port, late, early = words
        try:
            values = tuple(None if word == "-" else float(word) for word in (late, early))
        except ValueError:
            raise Unreadable(f"{path}:{number}: cannot read {line!r}") from None
        figures.setdefault((group, direction), {})[port] = values
    if not figures:
        raise Unreadable(f"{path}: no port figures")
    return figures


def worst(values, direction, side):
    found = [value for value in values if value is not None]
    if not found:
        return None
    if direction == "out" and side == "early":
        return min(found)
    return max(found)


def unsafe(difference, direction, side):
    """True where the view promises more than the layout gives: an input that
    needs less setup or hold, an output that comes earlier late or later
    early."""
    if direction == "out" and side == "early":
        return difference > ROUNDING_PS
    return difference < -ROUNDING_PS


def pending_keys(path):
    """Keys of the pending file: the first word of each row that is no comment."""
    keys = set()
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            keys.add(line.split()[0])
    return keys


def compare(corner, view, layout, tolerance):
    rows = []
    misses = []
    for key, name in GROUP_NAMES.items():
        group_view = view.get(key, {})
        group_layout = layout.get(key, {})
        if not group_view and not group_layout:
            continue
        direction = key[1]
        for index, side in enumerate(("late", "early")):
            largest = None
            for port in sorted(set(group_view) | set(group_layout)):
                a = group_view.get(port, (None, None))[index]
                b = group_layout.get(port, (None, None))[index]
                if (a is None) != (b is None):
                    misses.append((float("inf"), f"{corner} {port} {FIGURE_NAMES[direction, side]}: "
                                                 f"{'no path in the view' if a is None else 'no path in the layout'}"))
                    continue
                if a is None:
                    continue
                if largest is None or abs(a - b) > abs(largest[0]):
                    largest = (a - b, port)
                if abs(a - b) > tolerance:
                    misses.append((a - b, f"{corner} {port} {FIGURE_NAMES[direction, side]}: "
                                          f"view {a:.1f} ps, layout {b:.1f} ps"))
                elif unsafe(a - b, direction, side):
                    misses.append((a - b, f"{corner} {port} {FIGURE_NAMES[direction, side]}: "
                                          f"view {a:.1f} ps, layout {b:.1f} ps, on the unsafe side"))
            view_worst = worst([v[index] for v in group_view.values()], direction, side)
            layout_worst = worst([v[index] for v in group_layout.values()], direction, side)
            rows.append((name, FIGURE_NAMES[direction, side], corner, view_worst, layout_worst, largest))
    return rows, misses


def pathless(view, layout):
    """Ports with no path in either source, by group."""
    found = {}
    for key in GROUP_NAMES:
        for port, values in view.get(key, {}).items():
            if values == (None, None) and layout.get(key, {}).get(port) == (None, None):
                found.setdefault(GROUP_NAMES[key], []).append(port)
    return found


def render(level, rows, misses, tolerance, sources, unjudged, untimed):
    def number(value):
        return "-" if value is None else f"{value:.1f}"

    head = ("Port group", "Figure", "Corner", "View (ps)", "Layout (ps)", "Largest port difference")
    body = []
    for name, figure, corner, view_worst, layout_worst, largest in rows:
        difference = "-" if largest is None else f"{largest[0]:+.1f} ps at {largest[1]}"
        body.append((name, figure, corner, number(view_worst), number(layout_worst), difference))
    widths = [max(len(row[column]) for row in [head] + body) for column in range(len(head))]
    rule = "  ".join("=" * width for width in widths)
    lines = [
        f"The timing view of {level} against its routed layout",
        "",
        "Inputs: setup and hold constraint against the clock edge at the clock port.",
        "Outputs: arrival from that edge. Worst port of each group; no driver, 10 fF",
        "on outputs, no uncertainty. The difference is view less layout. The view is",
        "timed with the grade's cell derates; rows marked 'view alone' time it without",
        "them and are not judged. A port fails beyond the tolerance either way, or",
        f"beyond {ROUNDING_PS:g} ps on the unsafe side (less setup or hold, an earlier late",
        "or a later early arrival in the view).",
        "",
    ]
    lines += [f"  {source}" for source in sources]
    lines += ["", rule, "  ".join(text.ljust(width) for text, width in zip(head, widths)).rstrip(), rule]
    lines += ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in body]
    lines += [rule, ""]
    for name, ports in untimed.items():
        lines.append(f"No path in either source: {name}, {len(ports)} ports ({', '.join(sorted(ports)[:6])}"
                     f"{', ...' if len(ports) > 6 else ''})")
    if untimed:
        lines.append("")
    if misses:
        lines.append(f"FAIL {len(misses)} port figures differ by more than {tolerance:g} ps, lie on the unsafe side "
                     f"or have a path on one side only:")
        lines += [f"  {text}" for _, text in misses[:40]]
        if len(misses) > 40:
            lines.append(f"  and {len(misses) - 40} more")
    else:
        lines.append(f"PASS every port figure of the view within {tolerance:g} ps of the layout")
    if unjudged:
        lines.append(f"Not judged: {len(unjudged)} port figures of the pairs shown alone differ by more than "
                     f"{tolerance:g} ps, the largest:")
        ranked = sorted(unjudged, key=lambda item: -abs(item[0]))
        lines += [f"  {text}" for _, text in ranked[:10]]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pair", nargs=3, action="append", required=True, metavar=("CORNER", "VIEW", "LAYOUT"),
                        help="a corner and the figure files of the view and of the layout")
    parser.add_argument("--shown", nargs=3, action="append", default=[], metavar=("LABEL", "VIEW", "LAYOUT"),
                        help="a pair listed in the table but not judged")
    parser.add_argument("--tolerance", type=float, default=TOLERANCE_PS, help="largest difference in ps")
    parser.add_argument("--level", default="meq_top", help="the level's name, for the title")
    parser.add_argument("--pending", help="pending file, one row a key")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    rows = []
    misses = []
    unjudged = []
    sources = []
    untimed = {}
    try:
        for judged, pairs in ((True, arguments.pair), (False, arguments.shown)):
            for corner, view_file, layout_file in pairs:
                view, layout = read_figures(view_file), read_figures(layout_file)
                corner_rows, corner_misses = compare(corner, view, layout, arguments.tolerance)
                if judged:
                    for name, ports in pathless(view, layout).items():
                        untimed.setdefault(name, set()).update(ports)
                rows += corner_rows
                (misses if judged else unjudged).extend(corner_misses)
                sources += [f"{corner}: view {view_file}", f"{corner}: layout {layout_file}"]
    except Unreadable as error:
        print(f"port_comparison: {error}")
        return 2

    key = f"port_comparison_{arguments.level}"
    try:
        listed = arguments.pending is not None and key in pending_keys(arguments.pending)
    except OSError as error:
        print(f"port_comparison: pending file: {error}")
        return 2

    text = render(arguments.level, rows, misses, arguments.tolerance, sources, unjudged, untimed)
    if misses and listed:
        text += f"OPEN the misses above are listed in the pending file as {key}\n"
    elif listed:
        text += f"FAIL {key} stands in the pending file, but nothing fails under it\n"
    Path(arguments.out).write_text(text)
    print(text, end="")
    if listed:
        return 0 if misses else 1
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
