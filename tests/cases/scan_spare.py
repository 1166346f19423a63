#!/usr/bin/env python3
# usage: scan_spare.py loose|tied NETLIST COPY [MODULE]
#   loose: the SE of the first spare flop goes to scan_en, and a spare flop is added for that if there is none
#   tied: a spare flop is added with CLK, D, SI and SE on a tie cell of its own
import re
import sys

FLOP = "SDFHx1_ASAP7_75t_R"
TIE = "TIELOx1_ASAP7_75t_R"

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
else:
    sys.exit(f"scan_spare.py: unknown mode {mode}")

open(copy, "w").write(text)
