#!/usr/bin/env python3
"""Copies a timing view with the first cell_rise table scaled by 5%, for the view comparison's case."""

import re
import sys

source, target = sys.argv[1:3]
with open(source) as handle:
    lines = handle.readlines()

inside = False
for number, line in enumerate(lines):
    if re.match(r"\s*cell_rise\s*\(", line):
        inside = True
    if inside and "values" in line:
        if not line.rstrip().endswith(");"):
            sys.exit(f"liberty_value_changed.py: the first cell_rise table of {source} spans lines")
        values = re.findall(r"-?\d+\.?\d*(?:e-?\d+)?", line.split("values", 1)[1])
        scaled = ",".join(f"{float(v) * 1.05:g}" for v in values)
        lines[number] = line.split("values", 1)[0] + f'values("{scaled}");\n'
        break
else:
    sys.exit(f"liberty_value_changed.py: no cell_rise table in {source}")

with open(target, "w") as handle:
    handle.writelines(lines)
print(f"liberty_value_changed.py: {len(values)} values of line {number + 1} scaled by 1.05")
