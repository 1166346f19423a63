#!/usr/bin/env python3
# usage: def_spare_use.py DEF COPY USED [--count N] [--left-out FILE] [--tied FILE]
#   the first N spare nand2 (2 by default) are used: input A comes off its tie onto the net between
#   two cells that feeds the nearest cell's input A, and that input moves onto a new net driven by the
#   spare's Y. USED lists them as instance, master and patch cell. --left-out writes the list without
#   the first of them, and --tied the list with that group's nor2 added, which stays on its ties.
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("copy")
parser.add_argument("used")
parser.add_argument("--count", type=int, default=2)
parser.add_argument("--left-out", default=None)
parser.add_argument("--tied", default=None)
arguments = parser.parse_args()
text = open(arguments.source).read()

PATCH_CELL = "NAND2xp5_ASAP7_75t_R"
OTHERS = re.compile(r"^(spare_|TAPCELL|PHY_EDGE|FILLER|DECAP|TIE)")


def section(name):
    header = re.search(rf"^{name}\s+(\d+)\s*;", text, re.M)
    end = text.find(f"\nEND {name}", header.end() if header else 0)
    if not header or end < 0:
        sys.exit(f"def_spare_use.py: no {name} section in {arguments.source}")
    return header, end


# PLACED CELLS
header, end = section("COMPONENTS")
places = {}
for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)", text[header.end():end], re.M):
    places[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)))
spares = sorted(name for name in places if re.fullmatch(r"spare_g\d{3}_nand2", name))[:arguments.count]
if len(spares) < arguments.count:
    sys.exit(f"def_spare_use.py: {len(spares)} spare nand2 in {arguments.source}, {arguments.count} wanted")

# NETS BY PIN
header, end = section("NETS")
pieces = text[header.end():end].split(";")
net_of = {}
signal = set()
for index, piece in enumerate(pieces[:-1]):
    head = piece.split("+", 1)[0]
    for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
        net_of[(instance, pin)] = index
    if "spare_" not in head and not re.search(r"\(\s*PIN\s", head) and not re.search(r"\+\s+USE\s+(CLOCK|POWER|GROUND)", piece):
        signal.add(index)


def move_pin(index, instance, pin, into):
    head, rest = pieces[index].split("+", 1) if "+" in pieces[index] else (pieces[index], None)
    head, found = re.subn(rf"\(\s*{re.escape(instance)}\s+{pin}\s*\)\s*", "", head, count=1)
    if not found:
        sys.exit(f"def_spare_use.py: {instance} {pin} not on its net")
    pieces[index] = head + ("+" + rest if rest is not None else "")
    if into is not None:
        name = re.match(r"\s*-\s+\S+", pieces[into])
        pieces[into] = pieces[into][:name.end()] + f" ( {instance} {pin} )" + pieces[into][name.end():]


# USE EACH SPARE
taken = set()
for spare in spares:
    _, sx, sy = places[spare]
    candidates = sorted((abs(x - sx) + abs(y - sy), name) for name, (master, x, y) in places.items()
                        if not OTHERS.match(name) and not OTHERS.match(master) and (name, "A") in net_of
                        and net_of[(name, "A")] in signal and net_of[(name, "A")] not in taken)
    if not candidates:
        sys.exit(f"def_spare_use.py: no cell input for {spare}")
    victim = candidates[0][1]
    net = net_of[(victim, "A")]
    taken.add(net)
    move_pin(net_of[(spare, "A")], spare, "A", net)
    move_pin(net, victim, "A", None)
    pieces.insert(len(pieces) - 1, f"\n    - {spare}_y ( {spare} Y ) ( {victim} A ) + USE SIGNAL ")
    net_name = re.match(r"\s*-\s+(\S+)", pieces[net]).group(1)
    print(f"def_spare_use.py: {spare} A on {net_name}, Y drives {victim} A")

count = sum(1 for piece in pieces if piece.strip())
text = text[:header.start()] + f"NETS {count} ;" + ";".join(pieces) + text[end:]
open(arguments.copy, "w").write(text)

# LISTS
lines = [f"{spare} {places[spare][0]} {PATCH_CELL}\n" for spare in spares]
open(arguments.used, "w").writelines(lines)
if arguments.left_out:
    open(arguments.left_out, "w").writelines(lines[1:])
if arguments.tied:
    idle = spares[0].replace("_nand2", "_nor2")
    if idle not in places:
        sys.exit(f"def_spare_use.py: no {idle} in {arguments.source}")
    open(arguments.tied, "w").writelines(lines + [f"{idle} {places[idle][0]} NOR2xp33_ASAP7_75t_R\n"])
