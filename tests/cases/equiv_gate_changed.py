#!/usr/bin/env python3
# usage: equiv_gate_changed.py [--prefix NAME] NETLIST CHANGED
# The first two-input AND of the netlist, or the first whose name starts with the prefix, becomes
# an OR of the same size and threshold voltage, on the same nets. The equivalence check must find
# the difference.
import re
import sys

arguments = sys.argv[1:]
prefix = ""
if arguments[0] == "--prefix":
    prefix = arguments[1]
    arguments = arguments[2:]
source, changed = arguments
text = open(source).read()

gate = re.search(rf"^(\s*)AND2x2(_ASAP7_75t_\w+)(\s+(\\?{re.escape(prefix)}\S*\s|{re.escape(prefix)}\w*)\s*\()",
                 text, re.M)
if not gate:
    sys.exit("equiv_gate_changed.py: no AND2x2 in the netlist")
text = text[:gate.start()] + f"{gate.group(1)}OR2x2{gate.group(2)}{gate.group(3)}" + text[gate.end():]
print(f"equiv_gate_changed.py: {gate.group(4).strip()} changed from AND2x2 to OR2x2")

open(changed, "w").write(text)
