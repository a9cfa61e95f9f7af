#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# strip_ports.py  Copy of a netlist with output ports made wires
# -----------------------------------------------------------------------------

import argparse
import re
import sys


def fail(message):
    sys.exit(f"strip_ports.py: {message}")


parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--top", required=True)
parser.add_argument("--port", action="append", required=True)
args = parser.parse_args()

with open(args.netlist) as source:
    text = source.read()

# Header
header = re.search(r"\bmodule\s+" + re.escape(args.top) + r"\s*\((.*?)\);", text, re.S)
if not header:
    fail(f"no module {args.top} in {args.netlist}")
names = [name.strip() for name in header.group(1).split(",")]
for port in args.port:
    if port not in names:
        fail(f"{args.top} has no port {port}")
kept = ",\n    ".join(name for name in names if name not in args.port)

# Declarations
body_start = header.end()
body_end = text.find("endmodule", body_start)
body = text[body_start:body_end]
for port in args.port:
    pattern = r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;"
    body, count = re.subn(pattern, r"\g<1>wire\g<2>" + port + ";", body, count=1, flags=re.M)
    if count != 1:
        fail(f"no output declaration of {port} in {args.top}")

with open(args.output, "w") as target:
    target.write(text[:header.start(1)] + kept + ");" + body + text[body_end:])
