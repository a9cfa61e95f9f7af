#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# cone_copy.py  Fan-in cones of changed registers, for the layout
# -----------------------------------------------------------------------------

"""Reads the synthesized netlist of the patched RTL and writes, as a Tcl list
for the ECO's netlist stage, the gates in the fan-in cone of every changed or
added register, cut at registers, macros, partitions and ports."""

import argparse
import gzip
import hashlib
import re
import sys
from pathlib import Path

SEQUENTIAL = ("DFF", "SDF", "DHL", "DLL", "ICG", "fakeram", "meq_cluster")
CLOCK_PINS = {"CLK", "clk"}

# =============================================================================
# Netlist and library reading
# =============================================================================

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*;\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
BIT = re.compile(r"^(.*)\[(\d+)\]$")


def read_netlist(path):
    text = Path(path).read_text()
    body = text.split(");", 1)[1]
    instances = {}
    directions = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith("endmodule"):
            continue
        words = statement.split(None, 1)
        if words[0] in ("input", "output", "wire", "inout"):
            rest = words[1]
            match = re.match(r"(\[(\d+):(\d+)\]\s*)?(.*)", rest, re.S)
            names = [name.strip() for name in match.group(4).split(",")]
            for name in names:
                if match.group(1):
                    high, low = int(match.group(2)), int(match.group(3))
                    for bit in range(min(high, low), max(high, low) + 1):
                        directions[f"{name}[{bit}]"] = words[0]
                else:
                    directions[name] = words[0]
            continue
        if statement.startswith("assign"):
            sys.exit(f"cone_copy: assign statements are not handled: {statement[:80]}")
        match = INSTANCE.match(statement + ";")
        if not match:
            sys.exit(f"cone_copy: unparsed statement: {statement[:120]}")
        master, name, connections = match.groups()
        pins = {}
        for pin, net in CONNECTION.findall(connections):
            net = net.strip()
            if net.startswith("{"):
                # Bus pins of macros and partitions, most significant bit first
                bits = [unescape(bit) for bit in net.strip("{} ").split(",")]
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = bit
            elif net:
                pins[pin] = unescape(net)
        instances[unescape(name)] = (master, pins)
    ports = {name: direction for name, direction in directions.items() if direction in ("input", "output")}
    return instances, ports


def unescape(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


def read_directions(lef_files):
    directions = {}
    for path in lef_files:
        master = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
                directions.setdefault(master, {})
            elif words[0] == "PIN" and master:
                pin = words[1]
            elif words[0] == "DIRECTION" and master and pin:
                directions[master][pin] = words[1].rstrip(";")
            elif words[0] == "END" and len(words) > 1 and words[1] == master:
                master = None
    return directions


def read_functions(liberty_files):
    """Output functions of the library's cells as Python expressions on
    integer bit vectors; cells without one (flops, macros) are left out."""
    functions = {}
    for path in liberty_files:
        opener = gzip.open if str(path).endswith(".gz") else open
        cell = None
        pin = None
        output = False
        with opener(path, "rt") as handle:
            for line in handle:
                words = line.strip()
                match = re.match(r"cell\s*\(\s*\"?([\w]+)\"?\s*\)", words)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"pin\s*\(\s*\"?([\w]+)\"?\s*\)", words)
                if match:
                    pin = match.group(1)
                    output = False
                    continue
                if words.startswith("direction") and "output" in words:
                    output = True
                    continue
                match = re.match(r'function\s*:\s*"([^"]*)"', words)
                if match and cell and pin and output:
                    functions.setdefault(cell, {})[pin] = python_function(match.group(1))
    return functions


def python_function(text):
    if text.strip() in ("0", "1"):
        return compile("MASK" if text.strip() == "1" else "0", text, "eval")
    expression = text.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    if re.search(r"[^\w\s~&|^()]", expression):
        sys.exit(f"cone_copy: function {text} not understood")
    return compile(expression.strip(), text, "eval")


# Signatures are blocks of 1024 random values each, one block a bias: the
# chance of a one steps from a half down to 1/64 and up to 63/64, so that a
# decode of a few bits, whose value is rare under even odds, is exercised.
BLOCK = 1024
BIASES = [(1, False)] + [(ands, invert) for ands in range(2, 7) for invert in (False, True)]
WIDTH = BLOCK * len(BIASES)
MASK = (1 << WIDTH) - 1
BLOCK_MASK = (1 << BLOCK) - 1
# A net whose signature holds fewer ones or zeros than this is too rare to be
# told from another: its logic is copied, never matched.
RARE = WIDTH // 256
SEEDS = ("first", "second", "third")


def random_block(key, index):
    words = [hashlib.sha256(f"{key} {index} {part}".encode()).digest() for part in range(BLOCK // 256)]
    return int.from_bytes(b"".join(words), "big") & BLOCK_MASK


def random_vector(key):
    value = 0
    for position, (ands, invert) in enumerate(BIASES):
        block = BLOCK_MASK
        for index in range(ands):
            block &= random_block(key, f"{position} {index}")
        if invert:
            block ^= BLOCK_MASK
        value |= block << (position * BLOCK)
    return value


def signatures(instances, ports, functions, directions, seed):
    """Bit vectors of every net over random values of the registers,
    macros and input ports, so that nets of equal function match. A match is
    a candidate only: the equivalence proof of the ECO's netlist decides."""
    driver_of = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if directions.get(master, {}).get(pin) is None:
                sys.exit(f"cone_copy: pin {pin} of {master} has no direction in the LEF files")
            if directions[master][pin] == "OUTPUT":
                driver_of[net] = (name, pin)
    values = {}
    for port, direction in ports.items():
        if direction == "input":
            values[port] = random_vector(f"{seed} port {port}")
    for name, (master, pins) in instances.items():
        if master not in functions and not master.startswith(SEQUENTIAL):
            sys.exit(f"cone_copy: {master} of {name} has no function in the Liberty files")
        if master.startswith(SEQUENTIAL):
            for pin, net in pins.items():
                if directions[master].get(pin) == "OUTPUT":
                    values[net] = random_vector(f"{seed} pin {name} {pin}")

    def evaluate(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            if current not in driver_of:
                values[current] = 0
                stack.pop()
                continue
            name, pin = driver_of[current]
            master, pins = instances[name]
            inputs = {input_pin: input_net for input_pin, input_net in pins.items()
                      if directions[master].get(input_pin) == "INPUT"}
            pending = [input_net for input_net in inputs.values() if input_net not in values]
            if pending:
                stack.extend(pending)
                continue
            scope = {input_pin: values[input_net] for input_pin, input_net in inputs.items()}
            values[current] = eval(functions[master][pin], {"MASK": MASK}, scope) & MASK
            stack.pop()
        return values[net]

    for net in list(driver_of):
        evaluate(net)
    return values


# =============================================================================
# Cones
# =============================================================================


def sequential(master):
    return master.startswith(SEQUENTIAL)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="synthesized netlist of the patched RTL")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of every master in the netlist")
    parser.add_argument("--changed", required=True, help="file of register name patterns, one a line")
    parser.add_argument("--layout-netlist", required=True, help="netlist of the routed layout")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files of the cells")
    parser.add_argument("--out", required=True, help="Tcl file of the cones")
    arguments = parser.parse_args()

    instances, ports = read_netlist(arguments.netlist)
    directions = read_directions(arguments.lef)
    patterns = [line.split("#")[0].strip() for line in Path(arguments.changed).read_text().splitlines()]
    patterns = [pattern for pattern in patterns if pattern]
    layout_instances, layout_ports = read_netlist(arguments.layout_netlist)
    existing = {name for name, (master, _) in layout_instances.items() if sequential(master)
                and not master.startswith(("fakeram", "meq_cluster"))}

    # Drivers of every net
    drivers = {}
    for name, (master, pins) in instances.items():
        if master not in directions:
            sys.exit(f"cone_copy: no LEF for master {master}")
        for pin, net in pins.items():
            direction = directions[master].get(pin)
            if direction is None:
                sys.exit(f"cone_copy: {master} has no pin {pin}")
            if direction == "OUTPUT":
                if net in drivers:
                    sys.exit(f"cone_copy: net {net} has two drivers")
                drivers[net] = (name, pin)
    for port, direction in ports.items():
        if direction == "input":
            drivers[port] = ("", port)

    registers = sorted(name for name, (master, _) in instances.items() if sequential(master)
                       and not master.startswith(("fakeram", "meq_cluster")))
    roots = []
    for pattern in patterns:
        expression = re.compile("^" + ".*".join(re.escape(part) for part in pattern.split("*")) + "$")
        matched = [name for name in registers if expression.match(name)]
        if not matched:
            sys.exit(f"cone_copy: pattern {pattern} matches no register")
        roots.extend(matched)
    roots = sorted(set(roots))
    added = [name for name in registers if name not in existing]
    unlisted = [name for name in added if name not in roots]
    if unlisted:
        sys.exit(f"cone_copy: registers new to the layout but not listed as changed: {unlisted[:8]}")
    missing = sorted(existing - set(registers))
    if missing:
        sys.exit(f"cone_copy: layout registers absent from the netlist: {missing[:8]}")

    # Nets of the layout that give a cone's net exactly, by signature
    functions = read_functions(arguments.liberty)
    for master, _ in list(layout_instances.values()) + list(instances.values()):
        if master not in directions:
            sys.exit(f"cone_copy: no LEF for master {master}")
    # A match must hold under every seed.
    new_values = {}
    layout_values = {}
    for seed in SEEDS:
        for net, value in signatures(instances, ports, functions, directions, seed).items():
            new_values.setdefault(net, []).append(value)
        for net, value in signatures(layout_instances, layout_ports, functions, directions, seed).items():
            layout_values.setdefault(net, []).append(value)
    new_values = {net: tuple(values) for net, values in new_values.items()}
    layout_nets = {}
    for net, values in layout_values.items():
        if all(RARE <= bin(value).count("1") <= WIDTH - RARE for value in values):
            layout_nets.setdefault(tuple(values), []).append(net)
    del layout_values

    # Walk back from each root's data pins to the cone's boundary
    gates = {}
    boundary = {}

    def reference(net):
        if net in ("1'b0", "1'b1") or net.startswith(("1'h", "1'b")):
            sys.exit(f"cone_copy: constant {net} in a cone")
        if net not in drivers:
            sys.exit(f"cone_copy: net {net} has no driver")
        instance, pin = drivers[net]
        if instance == "":
            return f"port {net}"
        value = new_values.get(net)
        if value in layout_nets:
            return "net {" + " ".join(f"{{{name}}}" for name in sorted(layout_nets[value])) + "}"
        master = instances[instance][0]
        if sequential(master):
            kind = "new" if instance not in existing and instance in roots else "pin"
            return f"{kind} {{{instance}}} {pin}"
        return f"cone {{{net}}}"

    # Each net remembers the roots whose cones reach it, so that the layout
    # can take the copy of a net nearest to them.
    served = {}
    for root in roots:
        master, pins = instances[root]
        stack = [net for pin, net in pins.items() if directions[master][pin] == "INPUT" and pin not in CLOCK_PINS]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            served.setdefault(net, []).append(root)
            if net not in boundary:
                boundary[net] = reference(net)
            if not boundary[net].startswith("cone"):
                continue
            instance, _ = drivers[net]
            gates[instance] = instances[instance]
            master, pins = instances[instance]
            for pin, input_net in pins.items():
                if directions[master][pin] == "INPUT":
                    stack.append(input_net)

    # Tcl lists: roots, gates, and every net's reference
    lines = ["# Generated by eco/scripts/cone_copy.py from the patched RTL's netlist", ""]
    lines.append("set cone_roots {")
    for root in roots:
        master, pins = instances[root]
        connections = " ".join(f"{pin} {{{net}}}" for pin, net in sorted(pins.items()))
        state = "existing" if root in existing else "added"
        lines.append(f"    {{{{{root}}} {master} {state} {{{connections}}}}}")
    lines.append("}")
    lines.append("set cone_gates {")
    for name in sorted(gates):
        master, pins = gates[name]
        connections = " ".join(f"{pin} {{{net}}}" for pin, net in sorted(pins.items()))
        lines.append(f"    {{{{{name}}} {master} {{{connections}}}}}")
    lines.append("}")
    # Existing registers of the same module and clock, where an added one
    # may take its leaf of the clock tree
    lines.append("set cone_clock_peers {")
    for root in roots:
        if root in existing:
            continue
        module = root.split(".")[0]
        clock = instances[root][1].get("CLK")
        peers = [name for name in registers if name in existing and name.split(".")[0] == module
                 and instances[name][1].get("CLK") == clock]
        if not peers:
            sys.exit(f"cone_copy: no register of {module} on clock {clock} for {root}")
        lines.append(f"    {{{root}}} {{" + " ".join(f"{{{peer}}}" for peer in peers) + "}")
    lines.append("}")
    lines.append("set cone_nets {")
    for net in sorted(boundary):
        roots_served = " ".join(f"{{{root}}}" for root in sorted(set(served[net])))
        lines.append(f"    {{{net}}} {{{boundary[net]}}} {{{roots_served}}}")
    lines.append("}")
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    print(f"cone_copy: {len(roots)} registers ({len(roots) - len(added)} changed, {len(added)} added), "
          f"{len(gates)} gates, {len(boundary)} nets")


if __name__ == "__main__":
    main()
