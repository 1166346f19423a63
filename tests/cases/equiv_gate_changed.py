#!/usr/bin/env python3
# usage: equiv_gate_changed.py [--prefix NAME] [--gate FROM TO] NETLIST CHANGED
# The first gate of type FROM (AND2x2 unless given) in the netlist, or the first whose name starts
# with the prefix, becomes a gate of type TO (OR2x2 unless given) of the same threshold voltage,
# on the same nets. The equivalence check must find the difference.
import re
import sys

arguments = sys.argv[1:]
prefix = ""
old_type, new_type = "AND2x2", "OR2x2"
while arguments and arguments[0].startswith("--"):
    if arguments[0] == "--prefix":
        prefix = arguments[1]
        arguments = arguments[2:]
    elif arguments[0] == "--gate":
        old_type, new_type = arguments[1], arguments[2]
        arguments = arguments[3:]
    else:
        sys.exit(f"equiv_gate_changed.py: unknown option {arguments[0]}")
source, changed = arguments
text = open(source).read()

gate = re.search(rf"^(\s*){re.escape(old_type)}(_ASAP7_75t_\w+)(\s+(\\?{re.escape(prefix)}\S*\s|{re.escape(prefix)}\w*)\s*\()",
                 text, re.M)
if not gate:
    sys.exit(f"equiv_gate_changed.py: no {old_type} in the netlist")
text = text[:gate.start()] + f"{gate.group(1)}{new_type}{gate.group(2)}{gate.group(3)}" + text[gate.end():]
print(f"equiv_gate_changed.py: {gate.group(4).strip()} changed from {old_type} to {new_type}")

open(changed, "w").write(text)
