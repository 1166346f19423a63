#!/usr/bin/env python3
import argparse
import sys

parser = argparse.ArgumentParser()
parser.add_argument("changes", help="the clock step's list of changed cells (eco2_1_changes.txt)")
parser.add_argument("output")
parser.add_argument("--source", required=True, help="the list's path as the file's first line names it")
arguments = parser.parse_args()

# CHANGED CELLS
# Each line names what changed (moved, resized, regrouped, removed, or flop for a flop whose
# clock driver changed) and the cell. The check prints names without the database's escapes.
names = set()
try:
    lines = open(arguments.changes).read().split("\n")
except OSError as error:
    sys.exit(f"eco2_frozen.py: {arguments.changes}: {error.strerror}")
for number, line in enumerate(lines, 1):
    words = line.split()
    if not words:
        continue
    kinds = set(words[0].split(","))
    if len(words) < 2 or not kinds <= {"moved", "resized", "regrouped", "removed", "flop"}:
        sys.exit(f"eco2_frozen.py: {arguments.changes}:{number}: line not understood: {line}")
    names.add(words[1].replace("\\", ""))
if not names:
    sys.exit(f"eco2_frozen.py: {arguments.changes}: no changes")

lines = [
    f"# Written by scripts/eco2_frozen.py from the clock step's list of changes ({arguments.source}).",
    "[frozen]",
    "except = [",
]
lines += [f'  "{name}",' for name in sorted(names)]
lines += [
    '  "spare_*",',
    "]",
    'reason = "the clock fix moves, resizes and regroups release 1.1\'s clock copies of its new flops and removes a branch copy '
    'left without leaves; spare cells are new cells without function, and the check counts a spare flop as a clock sink"',
]
open(arguments.output, "w").write("\n".join(lines) + "\n")
