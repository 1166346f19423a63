#!/usr/bin/env python3
# usage: equiv_gate_changed.py NETLIST CHANGED
# The first two-input AND of the netlist becomes an OR of the same size and threshold voltage,
# on the same nets. The equivalence check must find the difference.
import re
import sys

source, changed = sys.argv[1:3]
text = open(source).read()

gate = re.search(r"^(\s*)AND2x2(_ASAP7_75t_\w+)(\s+(\\\S+\s|\w+)\s*\()", text, re.M)
if not gate:
    sys.exit("equiv_gate_changed.py: no AND2x2 in the netlist")
text = text[:gate.start()] + f"{gate.group(1)}OR2x2{gate.group(2)}{gate.group(3)}" + text[gate.end():]
print(f"equiv_gate_changed.py: {gate.group(4).strip()} changed from AND2x2 to OR2x2")

open(changed, "w").write(text)
