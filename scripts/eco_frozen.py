#!/usr/bin/env python3
import json
import sys

# The [frozen] exceptions of the ECO's sign-off configuration, from the netlist patch: the cells
# that the patch removes. Fill that gives way to new cells counts as no change.
patch = json.load(open(sys.argv[1]))
names = sorted(patch["remove_instances"])
lines = [
    "# Written by scripts/eco_frozen.py from the ECO's netlist patch (build/pacer_eco1/patch.json).",
    "[frozen]",
    "except = [",
]
lines += [f'  "{name}",' for name in names]
lines += [
    "]",
    'reason = "the patch removes the gates and flops whose function changed or that lost their loads"',
]
open(sys.argv[2], "w").write("\n".join(lines) + "\n")
