#!/usr/bin/env python3
# usage: scan_spare.py loose|tied NETLIST COPY [MODULE]
#        scan_spare.py used|chained NETLIST COPY MODULE LIST
#   loose: the SE of the first spare flop goes to scan_en, and a spare flop is added for that if there is none
#   tied: a spare flop is added with CLK, D, SI and SE on a tie cell of its own
#   used: the first spare flop of MODULE takes the CLK and D nets of the module's first chain flop, with
#   SI and SE left on their ties, so that it is used and on no chain. LIST names it as a used spare.
#   chained: the same spare flop goes onto the chain just ahead of that chain flop, with its CLK, D and
#   SE, and the chain flop's SI comes from the spare's QN.
import re
import sys

FLOP = "SDFHx1_ASAP7_75t_R"
TIE = "TIELOx1_ASAP7_75t_R"

CONNECTION = r"\(\s*((?:\\\S+\s*)|[^()]*?)\s*\)"

mode, source, copy = sys.argv[1:4]
text = open(source).read()
modules = re.findall(r"^\s*module\s+(\w+)", text, re.M)
if not modules:
    sys.exit(f"scan_spare.py: no module in {source}")
module = sys.argv[4] if len(sys.argv) > 4 else modules[0]


def add_flop(text, scan_enable):
    header = re.search(rf"^\s*module\s+{module}\b", text, re.M)
    if not header:
        sys.exit(f"scan_spare.py: no module {module} in {source}")
    end = text.find("endmodule", header.end())
    if end < 0:
        sys.exit(f"scan_spare.py: module {module} has no end")
    groups = [int(number) for number in re.findall(r"\bspare_g(\d+)_", text)]
    group = f"spare_g{max(groups) + 1 if groups else 0:03d}"
    tie = f"{group}_tie1"
    net = f"{tie}_net"
    enable = net if scan_enable is None else scan_enable
    cells = (f" wire {net};\n"
             f" {TIE} {tie} (.L({net}));\n"
             f" {FLOP} {group}_flop (.CLK({net}),\n    .D({net}),\n    .SE({enable}),\n    .SI({net}));\n")
    print(f"scan_spare.py: {group}_flop added to {module} with SE on {enable}")
    return text[:end] + cells + text[end:]


if mode == "loose":
    spare = re.search(r"SDFH\w+\s+(spare_\w+)\s*\([^;]*?\.SE\(\s*((?:\\\S+\s*)|[^()]*?)\s*\)", text, re.S)
    if spare:
        text = text[:spare.start(2)] + "scan_en" + text[spare.end(2):]
        print(f"scan_spare.py: SE of {spare.group(1)} moved from {spare.group(2).strip()} to scan_en")
    else:
        text = add_flop(text, "scan_en")
elif mode == "tied":
    text = add_flop(text, None)
elif mode in ("used", "chained"):
    if len(sys.argv) != 6:
        sys.exit(f"scan_spare.py: {mode} takes NETLIST COPY MODULE LIST")
    header = re.search(rf"^\s*module\s+{module}\b", text, re.M)
    if not header:
        sys.exit(f"scan_spare.py: no module {module} in {source}")
    end = text.find("endmodule", header.end())
    spare = re.compile(r"(SDFH\w+)\s+(spare_\w+)\s*\((.*?)\)\s*;", re.S).search(text, header.end(), end)
    chain = re.compile(r"SDFH\w+\s+(?!spare_)(\\\S+|\w+)\s*\((.*?)\)\s*;", re.S).search(text, header.end(), end)
    if not spare or not chain:
        sys.exit(f"scan_spare.py: no spare flop or no chain flop in {module}")
    name, flop = spare.group(2), chain.group(1).strip()
    output = f"{name}_qn"

    body = spare.group(3)
    for pin in ("CLK", "D") if mode == "used" else ("CLK", "D", "SE", "SI"):
        net = re.search(rf"\.{pin}{CONNECTION}", chain.group(2))
        if not net:
            sys.exit(f"scan_spare.py: {flop} has no {pin}")
        body, found = re.subn(rf"\.{pin}{CONNECTION}", lambda _: f".{pin}({net.group(1)})", body, count=1)
        if not found:
            sys.exit(f"scan_spare.py: {name} has no {pin}")
    edits = [(spare.start(3), spare.end(3), body)]
    if mode == "chained":
        edits[0] = (spare.start(3), spare.end(3), body + f",\n    .QN({output})")
        edits.append((chain.start(2), chain.end(2), re.sub(rf"\.SI{CONNECTION}", f".SI({output})", chain.group(2), count=1)))
        ports = text.find(";", header.end()) + 1
        edits.append((ports, ports, f"\n wire {output};"))
    for start, stop, replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[stop:]

    open(sys.argv[5], "w").write(f"{name} {spare.group(1)} DFFHQNx1_ASAP7_75t_R\n")
    if mode == "used":
        print(f"scan_spare.py: {name} takes CLK and D of {flop}, SI and SE stay tied")
    else:
        print(f"scan_spare.py: {name} goes onto the chain ahead of {flop}, whose SI now comes from {output}")
else:
    sys.exit(f"scan_spare.py: unknown mode {mode}")

open(copy, "w").write(text)
