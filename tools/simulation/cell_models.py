#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# cell_models.py  Kit cell models for every threshold voltage
# -----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("models", help="folder of the kit's RVT cell models")
parser.add_argument("output")
args = parser.parse_args()

sources = sorted(Path(args.models).glob("asap7sc7p5t_*_RVT_*.v"))
if not sources:
    sys.exit(f"cell_models.py: no cell models in {args.models}")

# The kit ships RVT models alone, and each file repeats the same primitives.
# The primitives are written once, and every module once for each threshold.
primitive = re.compile(r"^primitive\s+(\w+).*?^endprimitive\s*$", re.S | re.M)
primitives = {}
modules = []
for source in sources:
    text = source.read_text()
    for match in primitive.finditer(text):
        primitives.setdefault(match.group(1), match.group(0))
    modules.append(primitive.sub("", text))

with open(args.output, "w") as output:
    output.write("\n".join(primitives.values()) + "\n")
    for suffix in ("R", "L", "SL"):
        for text in modules:
            output.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{suffix}", text))
print(f"cell_models.py: {len(primitives)} primitives, {len(modules)} files in 3 thresholds")
