#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# scan_chains.py  Scan chains of a placed netlist, traced and expected
# -----------------------------------------------------------------------------

import argparse
import json
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

PASSING = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTING = re.compile(r"^(INV|CKINV)")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN"}


def fail(message):
    sys.exit(f"scan_chains.py: {message}")


# =============================================================================
# Netlist
# =============================================================================

class Netlist:
    def __init__(self, path, top):
        text = Path(path).read_text()
        module = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule", text, re.S)
        if not module:
            fail(f"no module {top} in {path}")
        self.masters = {}
        self.loads = defaultdict(list)
        self.drivers = {}
        self.pins = {}
        instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
        connection = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|[^()]*?)\s*\)")
        for match in instance.finditer(module.group(1)):
            master, name, body = match.groups()
            if master in ("input", "output", "wire", "inout", "assign"):
                continue
            name = name.lstrip("\\")
            self.masters[name] = master
            for pin, net in connection.findall(body):
                if net.startswith("{"):
                    bits = [bit.strip() for bit in net[1:-1].split(",")]
                    named = [(f"{pin}[{index}]", bit) for index, bit in enumerate(reversed(bits))]
                else:
                    named = [(pin, net)]
                for pin_name, net_name in named:
                    self.pins[(name, pin_name)] = net_name
                    if pin_name in OUTPUT_PINS or (master.startswith("meq_") and pin_name.startswith("scan_out")):
                        self.drivers[net_name] = (name, pin_name)
                    else:
                        self.loads[net_name].append((name, pin_name))

    def flops(self):
        return [name for name, master in self.masters.items() if master.startswith("SDFH")]

    # The port behind a clock pin, through buffers, inverters and clock gates
    def clock_root(self, name):
        net = self.pins.get((name, "CLK"))
        for _ in range(64):
            if net is None or net not in self.drivers:
                return net
            driver, _ = self.drivers[net]
            net = self.pins.get((driver, "CLK"), self.pins.get((driver, "A")))
        return None


# =============================================================================
# Tracing
# =============================================================================

def next_stages(netlist, net, inverted, seen):
    """Scan inputs fed by a net, through passing cells, with the inversions on the way."""
    found = []
    for name, pin in netlist.loads.get(net, []):
        master = netlist.masters[name]
        if pin == "SI" and master.startswith("SDFH"):
            found.append((name, pin, inverted))
        elif pin.startswith("scan_in[") and master.startswith("meq_"):
            found.append((name, pin, inverted))
        elif pin == "A" and PASSING.match(master) and name not in seen:
            seen.add(name)
            output = netlist.pins.get((name, "Y"))
            found += next_stages(netlist, output, inverted ^ bool(INVERTING.match(master)), seen)
    return found


def reaches(netlist, net, port, inverted, seen):
    """Inversion from a net to an output port, or None where the port is not reached."""
    if net == port:
        return inverted
    for name, pin in netlist.loads.get(net, []):
        master = netlist.masters[name]
        if pin == "A" and PASSING.match(master) and name not in seen:
            seen.add(name)
            found = reaches(netlist, netlist.pins.get((name, "Y")), port,
                            inverted ^ bool(INVERTING.match(master)), seen)
            if found is not None:
                return found
    return None


def trace(netlist, index, partitions):
    net = f"scan_in[{index}]"
    flops = []
    length = 0
    inverted = False
    through = []
    visited = set()
    while net is not None and net not in visited:
        visited.add(net)
        following = next_stages(netlist, net, inverted, set())
        if not following:
            ending = reaches(netlist, net, f"scan_out[{index}]", inverted, set())
            if ending is None:
                return {"length": length, "flops": flops, "through": through, "invert": None,
                        "error": f"net {net} reaches neither a scan input nor scan_out[{index}]"}
            return {"length": length, "flops": flops, "through": through, "invert": int(ending), "error": ""}
        if len(following) != 1:
            return {"length": length, "flops": flops, "through": through, "invert": None,
                    "error": f"net {net} feeds {len(following)} scan inputs"}
        name, pin, inverted = following[0]
        if pin == "SI":
            flops.append(name)
            length += 1
            inverted = not inverted
            net = netlist.pins.get((name, "QN"))
        else:
            chain = int(pin[len("scan_in["):-1])
            inner = partitions[netlist.masters[name]][chain]
            through.append(f"{name}/{chain}")
            length += inner["traced"]
            inverted ^= bool(inner["invert"])
            net = netlist.pins.get((name, f"scan_out[{chain}]"))
    return {"length": length, "flops": flops, "through": through, "invert": None,
            "error": f"chain stops at net {net}"}


# =============================================================================
# Expected chains from the stitching settings
# =============================================================================

def chain_settings(config):
    text = Path(config).read_text()
    setting = re.search(r"^\s*export\s+MEQ_SCAN_CHAINS\s*=\s*(.*)$", text, re.M)
    if not setting:
        fail(f"no MEQ_SCAN_CHAINS in {config}")
    return [(clock, int(first), int(count))
            for clock, first, count in re.findall(r"\{(\w+)\s+(\d+)\s+(\d+)\}", setting.group(1))]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--config", required=True, help="flow settings of the level")
    parser.add_argument("--partition", help="chains of the partition, as this script wrote them")
    parser.add_argument("--json", required=True)
    parser.add_argument("--include", required=True)
    args = parser.parse_args()

    netlist = Netlist(args.netlist, args.top)

    # Flops by clock port; the stitcher cuts each domain into equal chains in order
    by_clock = defaultdict(int)
    for flop in netlist.flops():
        by_clock[netlist.clock_root(flop)] += 1
    expected = {}
    for clock, first, count in chain_settings(args.config):
        flops = by_clock.get(clock, 0)
        length = math.ceil(flops / count) if count else 0
        for chain in range(count):
            expected[first + chain] = {"clock": clock,
                                       "expected": max(0, min(length, flops - chain * length))}

    # Chains that pass through the partitions: chain 16c + i is chain i of instance c
    partitions = {}
    if args.partition:
        inner = json.loads(Path(args.partition).read_text())
        partitions[inner["top"]] = {chain["index"]: chain for chain in inner["chains"]}
        instances = sorted(name for name, master in netlist.masters.items() if master == inner["top"])
        size = len(inner["chains"])
        for position, _ in enumerate(instances):
            for chain in inner["chains"]:
                expected[position * size + chain["index"]] = {"clock": chain["clock"],
                                                              "expected": chain["expected"]}

    ports = len([net for net in netlist.loads if re.fullmatch(r"scan_in\[\d+\]", net)])
    failures = 0
    chains = []
    stitched = set()
    print(f"{'chain':>5}  {'clock':8} {'expected':>8} {'traced':>7}  inverts  note")
    for index in range(max(ports, len(expected))):
        entry = dict(index=index, **expected.get(index, {"clock": "none", "expected": 0}))
        found = trace(netlist, index, partitions)
        entry.update(traced=found["length"], invert=found["invert"] or 0)
        note = found["error"]
        if not note and found["length"] != entry["expected"]:
            note = f"{found['length']} stages where the stitching gives {entry['expected']}"
        overlap = stitched.intersection(found["flops"])
        if overlap:
            note = f"{len(overlap)} flops already on another chain"
        stitched.update(found["flops"])
        if note:
            failures += 1
        inverts = "?" if found["invert"] is None else ("yes" if found["invert"] else "no")
        print(f"{index:>5}  {entry['clock']:8} {entry['expected']:>8} {found['length']:>7}  "
              f"{inverts:7}  {'FAIL ' + note if note else 'ok'}")
        chains.append(entry)

    loose = len(netlist.flops()) - len(stitched)
    print(f"{len(stitched)} of {len(netlist.flops())} scan flops on the chains")
    if loose:
        print(f"FAIL {loose} scan flops on no chain")
        failures += 1

    Path(args.json).write_text(json.dumps({"top": args.top, "chains": chains}, indent=1) + "\n")
    # Packed vectors with chain 0 in the low bits, which every simulator takes
    def packed(width, values):
        return "{" + ", ".join(f"{width}'d{value}" for value in reversed(values)) + "}"

    Path(args.include).write_text(
        f"localparam int SCAN_CHAINS  = {len(chains)};\n"
        f"localparam int SCAN_LONGEST = {max(chain['expected'] for chain in chains)};\n"
        f"localparam bit [SCAN_CHAINS*16-1:0] SCAN_LENGTHS =\n"
        f"  {packed(16, [chain['expected'] for chain in chains])};\n"
        f"localparam bit [SCAN_CHAINS-1:0] SCAN_INVERT =\n"
        f"  {packed(1, [chain['invert'] for chain in chains])};\n"
        f"localparam bit [SCAN_CHAINS-1:0] SCAN_REGISTER_CLOCK =\n"
        f"  {packed(1, [int(chain['clock'] == 'clk_reg') for chain in chains])};\n")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
