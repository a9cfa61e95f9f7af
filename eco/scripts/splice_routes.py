#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# splice_routes.py  Changed nets' new wiring into the full DEF
# -----------------------------------------------------------------------------

"""Copies the statements of the changed nets from the scratch DEF of
route_changed.tcl into the input DEF. Every other line of the input is kept
as it is, so the held nets' wiring cannot change here."""

import os
import re
import sys
from pathlib import Path


def fail(message):
    sys.exit(f"splice_routes.py: {message}")


def section(text, name):
    """Statements of a DEF section by name, in order, and the section's span
    from its count line to its END line."""
    head = re.search(rf"^{name} (\d+) ;\n", text, re.M)
    if head is None:
        return {}, None
    end = text.find(f"\nEND {name}\n", head.end() - 1)
    if end < 0:
        fail(f"section {name} has no end")
    body = text[head.end():end + 1]
    statements = {}
    # Statements start at '    - NAME', and continuation lines are indented further.
    for chunk in re.split(r"(?m)^(?=    - )", body):
        if not chunk.strip():
            continue
        if not chunk.startswith("    - "):
            fail(f"section {name} holds text outside a statement: {chunk[:60]!r}")
        statements[chunk.split(None, 2)[1]] = chunk
    if len(statements) != int(head.group(1)):
        fail(f"section {name} counts {head.group(1)} statements and holds {len(statements)}")
    return statements, (head.start(), end + 1 + len(f"END {name}\n"))


def connections(statement):
    header = re.split(r"\s\+\s|;\s*$", statement, maxsplit=1)[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", header))


def normal(statement):
    return " ".join(statement.split())


def main():
    source_path = Path(os.environ["MEQ_ECO_DEF"])
    scratch_path = Path(os.environ["MEQ_ECO_SCRATCH_DEF"])
    output_path = Path(os.environ["MEQ_ECO_SPLICED_DEF"])
    changed = sorted(set(Path(os.environ["MEQ_ECO_NETS"]).read_text().split()))

    source = source_path.read_text()
    scratch = scratch_path.read_text()

    # =========================================================================
    # Cells and ports as placed
    # =========================================================================

    # The router must not have added or moved cells: a diode or repeater that
    # it put in would be lost here.
    for name in ("COMPONENTS", "PINS"):
        ours, _ = section(source, name)
        theirs, _ = section(scratch, name)
        if ours.keys() != theirs.keys():
            fail(f"{name} differ in names between {source_path} and {scratch_path}")
        moved = [key for key in ours if normal(ours[key]) != normal(theirs[key])]
        if moved:
            fail(f"{len(moved)} statements of {name} differ, such as {moved[0]}")

    # =========================================================================
    # Changed nets
    # =========================================================================

    nets, nets_span = section(source, "NETS")
    routed, _ = section(scratch, "NETS")
    faults = []
    for name in changed:
        if name not in nets:
            faults.append(f"{name} is not in {source_path}")
        elif name not in routed:
            faults.append(f"{name} is not a regular net of {scratch_path}")
        elif connections(nets[name]) != connections(routed[name]):
            faults.append(f"{name} has other pins in {scratch_path}")
        elif len(connections(nets[name])) > 1 and "+ ROUTED" not in routed[name]:
            faults.append(f"{name} has no wiring in {scratch_path}")
    if faults:
        fail("; ".join(faults))
    for name in changed:
        nets[name] = routed[name]

    # =========================================================================
    # Vias that the router defined
    # =========================================================================

    vias, vias_span = section(source, "VIAS")
    new_vias, _ = section(scratch, "VIAS")
    added = {}
    for name, statement in new_vias.items():
        if name not in vias:
            added[name] = statement
        elif normal(statement) != normal(vias[name]):
            fail(f"via {name} is defined otherwise in {scratch_path}")

    # =========================================================================
    # Output
    # =========================================================================

    pieces = []
    cursor = 0
    if added:
        if vias_span is None:
            fail(f"{source_path} has no VIAS section to take {len(added)} new vias")
        vias.update(added)
        pieces += [source[cursor:vias_span[0]], f"VIAS {len(vias)} ;\n", *vias.values(), "END VIAS\n"]
        cursor = vias_span[1]
    pieces += [source[cursor:nets_span[0]], f"NETS {len(nets)} ;\n", *nets.values(), "END NETS\n",
               source[nets_span[1]:]]
    output_path.write_text("".join(pieces))
    print(f"splice_routes.py: {len(changed)} changed nets and {len(added)} new vias into {output_path}")


if __name__ == "__main__":
    main()
