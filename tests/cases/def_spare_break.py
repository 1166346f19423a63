#!/usr/bin/env python3
# usage: def_spare_break.py group|output DEF BROKEN
#   group: the spare group nearest to the most cells is taken out, its cells, ties and tie nets
#   output: the output of the first spare inverter or buffer joins the first net of other cells
import re
import sys

mode, source, broken = sys.argv[1:4]
text = open(source).read()


def section(name):
    header = re.search(rf"^{name}\s+(\d+)\s*;", text, re.M)
    end = text.find(f"\nEND {name}", header.end() if header else 0)
    if not header or end < 0:
        sys.exit(f"def_spare_break.py: no {name} section in {source}")
    return header, end


def name_of(statement):
    match = re.match(r"\s*-\s+(\S+)", statement)
    return match.group(1) if match else None


def rewrite(text, name, keep):
    header, end = section(name)
    pieces = text[header.end():end].split(";")
    kept = [piece for piece in pieces[:-1] if keep(piece)] + [pieces[-1]]
    count = sum(1 for piece in kept if piece.strip())
    return text[:header.start()] + f"{name} {count} ;" + ";".join(kept) + text[end:], len(pieces) - len(kept)


header, end = section("COMPONENTS")
components = [piece for piece in text[header.end():end].split(";") if piece.strip()]
spares = [(name_of(piece), piece) for piece in components if (name_of(piece) or "").startswith("spare_g")]
if not spares:
    sys.exit(f"def_spare_break.py: no spare cells in {source}")

if mode == "group":
    # Cells count at their origin, and a master outside the kit is taken for a block.
    centres = {}
    cells = []
    for piece in components:
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)", piece)
        if not match:
            continue
        name, master, x, y = match.group(1), match.group(2), int(match.group(3)), int(match.group(4))
        group = re.match(r"^(spare_g\d+)_(?!tie)", name)
        if group:
            centres.setdefault(group.group(1), []).append((x, y))
        elif re.search(r"_ASAP7_75t_(R|L|SL)$", master) and not re.match(r"^(TAPCELL|PHY_EDGE|FILLER|DECAP)", master) \
                and not name.startswith("spare_"):
            cells.append((x, y))
    centres = {group: (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
               for group, points in centres.items()}
    if not centres:
        sys.exit(f"def_spare_break.py: no placed spare group in {source}")
    nearest = {group: 0 for group in centres}
    for x, y in cells:
        nearest[min(centres, key=lambda group: abs(x - centres[group][0]) + abs(y - centres[group][1]))] += 1
    group = max(nearest, key=nearest.get)
    prefix = f"{group}_"

    text, cells_removed = rewrite(text, "COMPONENTS", lambda piece: not (name_of(piece) or "").startswith(prefix))
    text, nets_removed = rewrite(text, "NETS", lambda piece: not re.search(rf"\(\s*{prefix}\S*\s+\S+\s*\)", piece.split("+", 1)[0]))
    print(f"def_spare_break.py: {group} taken out, nearest group to {nearest[group]} cells, "
          f"{cells_removed} cells and {nets_removed} nets removed")
elif mode == "output":
    victim = next((name for name, piece in spares if re.match(r"\s*-\s+\S+\s+(INV|BUF)\w*\s", piece)), None)
    if victim is None:
        sys.exit(f"def_spare_break.py: no spare inverter or buffer in {source}")
    header, end = section("NETS")
    for net in re.finditer(r"^\s*-\s+(\S+)\s+([^;+]*)", text[header.end():end], re.M):
        if "spare_" not in net.group(2) and re.search(r"\(\s*(?!PIN\b)\S+\s+\S+\s*\)", net.group(2)):
            break
    else:
        sys.exit(f"def_spare_break.py: no net of other cells in {source}")
    at = header.end() + net.end(1)
    text = text[:at] + f" ( {victim} Y )" + text[at:]
    print(f"def_spare_break.py: {victim} Y joins net {net.group(1)}")
else:
    sys.exit(f"def_spare_break.py: unknown mode {mode}")

open(broken, "w").write(text)
