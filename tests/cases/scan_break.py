#!/usr/bin/env python3
# usage: scan_break.py swap|gate NETLIST BROKEN
#   swap: the SI nets of two neighbouring flops on one chain change places
#   gate: the SE pin of the first clock gate is tied low, so its registers stop in shift
import re
import sys

mode, source, broken = sys.argv[1:4]
text = open(source).read()

if mode == "swap":
    flops = list(re.finditer(r"(SDFH\w+\s+(\\\S+|\w+)\s*\()([^;]*?)\.SI\(\s*((?:\\\S+\s*)|[^()]*?)\s*\)", text, re.S))
    outputs = {}
    for flop in re.finditer(r"SDFH\w+\s+(\\\S+|\w+)\s*\([^;]*?\.QN\(\s*((?:\\\S+\s*)|[^()]*?)\s*\)", text, re.S):
        outputs[flop.group(2).strip()] = flop.group(1)
    # a flop whose SI comes straight from another flop's QN, and that flop's own SI
    for second in flops:
        net = second.group(4).strip()
        if net in outputs:
            first = next(f for f in flops if f.group(2) == outputs[net])
            break
    else:
        sys.exit("scan_break.py: no two neighbouring flops")
    spans = sorted([(first.start(4), first.end(4), second.group(4)), (second.start(4), second.end(4), first.group(4))], reverse=True)
    for start, end, replacement in spans:
        text = text[:start] + replacement + text[end:]
elif mode == "gate":
    text, count = re.subn(r"(ICG\w+\s+(?:\\\S+|\w+)\s*\([^;]*?\.SE\()\s*(?:\\\S+\s*|[^()]*?)\s*\)", r"\g<1>1'b0)", text, count=1, flags=re.S)
    if count != 1:
        sys.exit("scan_break.py: no clock gate")
else:
    sys.exit(f"scan_break.py: unknown mode {mode}")

open(broken, "w").write(text)
