#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# cone_check.py  ECO netlist against the patched netlist by simulation
# -----------------------------------------------------------------------------

"""Simulates the patched RTL's netlist and the ECO's netlist from the same
random register, macro and port values, under a seed that the cone copy
never used, and fails on any register's data input or output port that
differs. It is a quick screen before the equivalence proof, not a proof."""

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import cone_copy  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="synthesized netlist of the patched RTL")
    parser.add_argument("eco_netlist", help="netlist written from the ECO's database")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--seed", default="check")
    arguments = parser.parse_args()

    directions = cone_copy.read_directions(arguments.lef)
    functions = cone_copy.read_functions(arguments.liberty)
    new_instances, new_ports = cone_copy.read_netlist(arguments.netlist)
    eco_instances, eco_ports = cone_copy.read_netlist(arguments.eco_netlist)
    for master, _ in list(new_instances.values()) + list(eco_instances.values()):
        if master not in directions:
            sys.exit(f"cone_check: no LEF for master {master}")
    new_values = cone_copy.signatures(new_instances, new_ports, functions, directions, arguments.seed)
    eco_values = cone_copy.signatures(eco_instances, eco_ports, functions, directions, arguments.seed)

    compared = 0
    differ = []
    for name, (master, pins) in sorted(new_instances.items()):
        if not cone_copy.sequential(master) or master.startswith(("fakeram", "meq_cluster")) or "D" not in pins:
            continue
        if name not in eco_instances:
            differ.append(f"register {name} is not in the ECO's netlist")
            continue
        compared += 1
        if new_values.get(pins["D"]) != eco_values.get(eco_instances[name][1].get("D")):
            differ.append(f"register {name}: data input differs")
    for port, direction in sorted(new_ports.items()):
        if direction != "output" or port.startswith("scan_out"):
            continue
        compared += 1
        if new_values.get(port) != eco_values.get(port):
            differ.append(f"output {port} differs")

    for line in differ[:20]:
        print(f"cone_check: {line}")
    print(f"cone_check: {compared} register inputs and outputs compared, {len(differ)} differ")
    return 1 if differ or compared == 0 else 0


if __name__ == "__main__":
    sys.exit(main())
