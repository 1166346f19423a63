#!/usr/bin/env python3
# usage: boundary_late_register.py BOUNDARY LATE_BOUNDARY
# The latest register inside the first slice is clocked 80 ps later.
import sys

source, late = sys.argv[1:3]
lines = open(source).read().split("\n")
rows = [line.split() for line in lines if line.strip()]
targets = [index for index, row in enumerate(rows) if len(row) == 7 and row[2] == "slice"]
if not targets:
    sys.exit(f"boundary_late_register.py: no slice line in {source}")
row = rows[targets[0]]
row[6] = f"{float(row[6]) + 0.080:.4f}"
open(late, "w").write("\n".join(" ".join(row) for row in rows) + "\n")
