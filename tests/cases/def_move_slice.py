#!/usr/bin/env python3
# usage: def_move_slice.py TOP_DEF MOVED_DEF
# The easternmost slice moves 6 um east, which widens the channel west of it to 18 um.
import re
import sys

source, moved = sys.argv[1:3]
text = open(source).read()
units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
slices = list(re.finditer(r"(-\s+\S+\s+pacer_slice\b[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*)(-?\d+)", text))
if len(slices) != 4:
    sys.exit(f"def_move_slice.py: {len(slices)} slices in {source}")
east = max(slices, key=lambda match: int(match.group(2)))
text = text[:east.start(2)] + str(int(east.group(2)) + 6 * units) + text[east.end(2):]
open(moved, "w").write(text)
