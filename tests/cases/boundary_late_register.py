#!/usr/bin/env python3
# usage: boundary_late_register.py BOUNDARY LATE_BOUNDARY [--delay PS | --skew PS]
# The latest register inside the first slice is clocked 80 ps later, or DELAY ps later, or so late
# that it lies SKEW ps after the earliest top register of that boundary.
import argparse
import sys

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("late")
choice = parser.add_mutually_exclusive_group()
choice.add_argument("--delay", type=float, default=80.0)
choice.add_argument("--skew", type=float, default=None)
arguments = parser.parse_args()

lines = open(arguments.source).read().split("\n")
rows = [line.split() for line in lines if line.strip()]
targets = [index for index, row in enumerate(rows) if len(row) == 7 and row[2] == "slice"]
if not targets:
    sys.exit(f"boundary_late_register.py: no slice line in {arguments.source}")
row = rows[targets[0]]
if arguments.skew is None:
    row[6] = f"{float(row[6]) + arguments.delay / 1000.0:.4f}"
else:
    top = next((other for other in rows if len(other) == 7 and other[:2] == row[:2] and other[2] == "top"), None)
    if top is None:
        sys.exit(f"boundary_late_register.py: no top line for {row[1]} in {arguments.source}")
    late = float(top[5]) + arguments.skew / 1000.0
    print(f"boundary_late_register.py: latest register of {row[1]} from {row[6]} to {late:.4f} ns")
    row[6] = f"{late:.4f}"
open(arguments.late, "w").write("\n".join(" ".join(row) for row in rows) + "\n")
