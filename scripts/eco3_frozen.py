#!/usr/bin/env python3
"""Writes the [frozen] exceptions of release 1.3's sign-off configuration from the map step's list."""

import argparse
import re
import sys

MARKER = "# Written by scripts/eco3_frozen.py"

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("changes", help="the map step's list of used spares and reclocked flops (eco3_1_changes.txt)")
parser.add_argument("toml", help="configuration whose exception block is rewritten in place")
parser.add_argument("--source", required=True, help="the list's path as the block's first line names it")
arguments = parser.parse_args()

# CHANGES
# "clock_tree NAME" for a used spare flop or clock buffer, "logic NAME" for any other used spare
# and "clock NAME" for a release flop whose clock net changed. Only the clock tree's new members
# and the reclocked flops change an item that the check keeps; an exception that matches no change
# fails it. The check prints names without the database's escapes.
names = {}
logic = 0
try:
    lines = open(arguments.changes).read().split("\n")
except OSError as error:
    sys.exit(f"eco3_frozen.py: {arguments.changes}: {error.strerror}")
for number, line in enumerate(lines, 1):
    words = line.split()
    if not words:
        continue
    if len(words) != 2 or words[0] not in ("clock_tree", "logic", "clock"):
        sys.exit(f"eco3_frozen.py: {arguments.changes}:{number}: line not understood: {line}")
    if words[0] == "logic":
        logic += 1
    else:
        names[words[1].replace("\\", "")] = words[0]
if not names and not logic:
    sys.exit(f"eco3_frozen.py: {arguments.changes}: no changes")

# BLOCK
# From the marker line to the reason that closes the block
try:
    text = open(arguments.toml).read()
except OSError as error:
    sys.exit(f"eco3_frozen.py: {arguments.toml}: {error.strerror}")
block = re.search(rf"^{re.escape(MARKER)}.*?^reason = .*?$\n?", text, re.M | re.S)
if not block:
    sys.exit(f"eco3_frozen.py: {arguments.toml} has no block that starts with '{MARKER}' and ends with a reason")

notes = {"clock_tree": "used spare, a new member of the clock tree", "clock": "release flop on another clock net"}
lines = [f"{MARKER} from the map step's list ({arguments.source}).", "except = ["]
lines += [f'  "{name}",  # {notes[kind]}' for name, kind in sorted(names.items())]
lines += [
    "]",
    'reason = "the used spare flops and clock buffers join the clock tree as new sinks and buffers, and a release '
    'flop listed here takes its clock from another net; spares used as logic or hold buffers change no kept item '
    f'and are not listed ({logic} of them)"',
]
open(arguments.toml, "w").write(text[:block.start()] + "\n".join(lines) + "\n" + text[block.end():])
print(f"eco3_frozen: {len(names)} exceptions written to {arguments.toml}")
