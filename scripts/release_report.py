#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# release_report.py  Timing report with its derates and parasitics
# -----------------------------------------------------------------------------

"""Writes a hand-off timing report: a header with the derates of the grade and
the constraints, the clock periods and uncertainty, and the parasitics read,
followed by the timer's report. Exits 2 when an input is missing, when no
derate or uncertainty is found, when a value cannot be read, or when the
report's first line is not a slack summary."""

import argparse
import re
import sys
from pathlib import Path

SUMMARY = re.compile(r"^\S+ .*: .*wns -?\d+(\.\d+)? ps")
SOURCE = re.compile(r"^\s*source\s+\[file join .*?(\S+\.sdc)\]", re.M)
ASSIGNMENT = re.compile(r"^\s*set\s+(\w+)\s+(-?\d+(?:\.\d+)?)\s*$", re.M)
LIST_ASSIGNMENT = re.compile(r"^\s*set\s+(\w+)\s+\[get_lib_cells[^{]*\{([^}]*)\}\]", re.M)
DERATE = re.compile(r"^\s*set_timing_derate\s+(.*)$", re.M)
UNCERTAINTY = re.compile(r"^\s*set_clock_uncertainty\s+-(setup|hold)\s+(\S+)\s+(.*)$", re.M)
CLOCK = re.compile(r"^\s*create_clock\s+-name\s+(\S+)\s+-period\s+(\S+)", re.M)


class Unreadable(Exception):
    pass


# =============================================================================
# Constraint reading
# =============================================================================

def constraint_files(first):
    """The mode's file and every constraint file it sources beside it, in order."""
    files = []
    pending = [Path(first)]
    while pending:
        path = pending.pop(0)
        if path in files:
            continue
        if not path.is_file():
            raise Unreadable(f"{path} is missing")
        files.append(path)
        pending.extend(path.parent / name for name in SOURCE.findall(path.read_text()))
    return files


def value(token, variables, where):
    if token.startswith("$"):
        token = variables.get(token[1:], token)
    try:
        return float(token)
    except ValueError:
        raise Unreadable(f"{where}: cannot read the value {token}") from None


def read_constraints(paths):
    variables = {}
    cell_lists = {}
    derates = []
    uncertainty = []
    clocks = []
    for path in paths:
        text = path.read_text()
        variables.update(ASSIGNMENT.findall(text))
        cell_lists.update((name, ", ".join(p.split("/")[-1] for p in cells.split()))
                          for name, cells in LIST_ASSIGNMENT.findall(text))
        for arguments in DERATE.findall(text):
            words = arguments.split()
            side = "late" if "-late" in words else "early" if "-early" in words else "late and early"
            kind = "cell" if "-cell_delay" in words else "net" if "-net_delay" in words else "cell and net"
            numbers = [word for word in words if re.fullmatch(r"\d+(\.\d+)?", word)]
            if len(numbers) != 1:
                raise Unreadable(f"{path.name}: cannot read set_timing_derate {arguments}")
            target = [word for word in words if word.startswith("$") or word.startswith("[")]
            scope = "every cell" if kind != "net" else "every net"
            if target:
                name = target[0].lstrip("$")
                scope = cell_lists.get(name, " ".join(target))
            derates.append((kind, side, float(numbers[0]), scope, path.name))
        for check, amount, target in UNCERTAINTY.findall(text):
            clock = "every clock" if "all_clocks" in target else target.strip("[]").split()[-1]
            uncertainty.append((check, value(amount, variables, path.name), clock, path.name))
        for name, period in CLOCK.findall(text):
            clocks.append((name, value(period, variables, path.name), path.name))
    return derates, uncertainty, clocks


# =============================================================================
# Report
# =============================================================================

def header(title, grade, constraints, parasitics, liberty):
    derates, _, _ = read_constraints([grade])
    files = []
    for first in constraints:
        files.extend(constraint_files(first))
    more_derates, uncertainty, clocks = read_constraints(files)
    derates += more_derates
    if not derates:
        raise Unreadable("no set_timing_derate in the grade or the constraints")
    if not uncertainty:
        raise Unreadable("no set_clock_uncertainty in the constraints")
    if not clocks:
        raise Unreadable("no create_clock in the constraints")

    lines = [title, "=" * len(title), ""]
    lines.append(f"Constraints  {', '.join(str(path) for path in files)}")
    lines.append(f"Grade        {grade}")
    lines.append(f"Liberty      {liberty}")
    lines.append("")
    lines.append("Derates")
    for kind, side, factor, scope, source in derates:
        lines.append(f"  {kind + ' delay':<16} {side:<15} {factor:5.2f}  {scope} ({source})")
    lines.append("Clocks")
    for name, period, source in clocks:
        lines.append(f"  {name:<16} period {period:g} ps ({source})")
    lines.append("Clock uncertainty")
    for check, amount, clock, source in uncertainty:
        lines.append(f"  {check:<16} {amount:g} ps on {clock} ({source})")
    lines.append("Parasitics read")
    for item in parasitics:
        scope, _, path = item.rpartition("=")
        if not Path(path).is_file():
            raise Unreadable(f"{path} is missing")
        size = Path(path).stat().st_size / 1e6
        lines.append(f"  {scope or 'the level':<16} {path} ({size:.1f} MB)")
    lines.append("  One extraction serves every corner, since the kit has one set of RC rules.")
    lines.append("")
    lines.append("-" * 78)
    lines.append("")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("body", help="the timer's report; its first line is the slack summary")
    parser.add_argument("--title", required=True)
    parser.add_argument("--grade", required=True, help="the grade's SDC")
    parser.add_argument("--constraints", nargs="+", required=True, help="the mode's SDC files as read")
    parser.add_argument("--parasitics", nargs="+", required=True, help="SPEF files, each as [SCOPE=]PATH")
    parser.add_argument("--liberty", required=True, help="short description of the Liberty read")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        body = Path(arguments.body).read_text()
        first = body.splitlines()[0] if body else ""
        if not SUMMARY.match(first):
            raise Unreadable(f"{arguments.body}: first line is no slack summary: {first!r}")
        if not Path(arguments.grade).is_file():
            raise Unreadable(f"{arguments.grade} is missing")
        text = header(arguments.title, Path(arguments.grade), arguments.constraints,
                      arguments.parasitics, arguments.liberty)
    except (OSError, Unreadable) as error:
        print(f"release_report: {error}")
        return 2

    Path(arguments.out).write_text(text + body)
    print(f"release_report: {arguments.out}: {first}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
