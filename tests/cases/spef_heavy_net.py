#!/usr/bin/env python3
# usage: spef_heavy_net.py SPEF HEAVY_SPEF
# The first net driven by a flop's QN gets 2 pF in all, as if it ran the width of the die twice over.
import re
import sys

source, heavy = sys.argv[1:3]
text = open(source).read()
unit = re.search(r"^\*C_UNIT\s+([\d.]+)\s+(FF|PF)\s*$", text, re.M)
if not unit:
    sys.exit("spef_heavy_net.py: no *C_UNIT")
target = 2000.0 / (float(unit.group(1)) * (1000.0 if unit.group(2) == "PF" else 1.0))

for block in re.finditer(r"^\*D_NET\s+(\S+)\s+([\d.eE+-]+)\s*\n(.*?)^\*END", text, re.M | re.S):
    if not re.search(r"^\*I\s+\S+:QN\s+O", block.group(3), re.M):
        continue
    scale = target / max(float(block.group(2)), 1e-6)
    body = re.sub(r"^(\d+[ \t]+\S+(?:[ \t]+\S+)?[ \t]+)([\d.eE+-]+)[ \t]*$",
                  lambda line: f"{line.group(1)}{float(line.group(2)) * scale:.6g}",
                  block.group(3).split("*RES")[0], flags=re.M)
    rest = block.group(3)[len(block.group(3).split("*RES")[0]):]
    patched = f"*D_NET {block.group(1)} {target:.6g}\n{body}{rest}"
    text = text[:block.start()] + patched + text[block.start() + len(block.group(0)) - len("*END"):]
    print(f"spef_heavy_net: {block.group(1)} now {target:.6g} {unit.group(2)}")
    break
else:
    sys.exit("spef_heavy_net.py: no net driven by a QN pin")

open(heavy, "w").write(text)
