#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# compare_held.py  Held DEF statements, input against the ECO output
# -----------------------------------------------------------------------------

"""Counts, section by section, the DEF statements that differ between the
input layout and the routed ECO layout, the changed nets left out, and the
lines outside those sections. Exits with 1 if anything held differs."""

import difflib
import os
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
from splice_routes import section  # noqa: E402

SECTIONS = ("VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "SPECIALNETS", "NETS")


def outside(text):
    """The file's lines with every statement section taken out"""
    for name in SECTIONS:
        _, span = section(text, name)
        if span is not None:
            text = text[:span[0]] + f"{name}\n" + text[span[1]:]
    return text.splitlines()


def main():
    source_path = Path(os.environ["MEQ_ECO_DEF"])
    output_path = Path(os.environ["MEQ_ECO_OUT_DEF"])
    report_path = Path(os.environ["MEQ_ECO_REPORTS"]) / "held.rpt"
    changed = set(Path(os.environ["MEQ_ECO_NETS"]).read_text().split())

    source = source_path.read_text()
    output = output_path.read_text()
    lines = [f"{'section':<16} {'held':>8} {'same':>8} {'differ':>7} {'missing':>8} {'added':>6}"]
    faults = []
    for name in SECTIONS:
        ours, _ = section(source, name)
        theirs, _ = section(output, name)
        held = [key for key in ours if not (name == "NETS" and key in changed)]
        missing = [key for key in held if key not in theirs]
        differ = [key for key in held if key in theirs and ours[key] != theirs[key]]
        added = [key for key in theirs if key not in ours]
        same = len(held) - len(missing) - len(differ)
        lines.append(f"{name:<16} {len(held):>8} {same:>8} {len(differ):>7} {len(missing):>8} {len(added):>6}")
        faults += [f"{name} {key} differs" for key in differ]
        faults += [f"{name} {key} missing" for key in missing]
        faults += [f"{name} {key} added" for key in added]
        if name == "NETS":
            unrouted = [key for key in sorted(changed) if "+ ROUTED" not in theirs.get(key, "")]
            faults += [f"NETS {key} changed and not routed" for key in unrouted]

    ours = outside(source)
    theirs = outside(output)
    changes = [line for line in difflib.unified_diff(ours, theirs, lineterm="", n=0)
               if line[:1] in "+-" and line[:3] not in ("+++", "---")]
    lines.append(f"{'other lines':<16} {len(ours):>8} {len(ours) - sum(line[0] == '-' for line in changes):>8} "
                 f"{sum(line[0] == '-' for line in changes):>7} {'':>8} {sum(line[0] == '+' for line in changes):>6}")
    faults += [f"line {line}" for line in changes]
    lines.append(f"changed nets {len(changed)}, routed in the output {len(changed) - len(unrouted)}")

    report_path.write_text("\n".join(lines + faults) + "\n")
    print("\n".join(lines))
    for entry in faults[:20]:
        print(entry)
    if faults:
        sys.exit(f"compare_held.py: {len(faults)} held items differ, listed in {report_path}")


if __name__ == "__main__":
    main()
