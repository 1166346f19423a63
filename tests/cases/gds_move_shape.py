#!/usr/bin/env python3
# usage: gds_move_shape.py GDS COPY LAYER/DATATYPE [NM]
#   one shape of the top cell on the layer moves NM east (4 nm by default); the smallest shape whose
#   move changes the flat geometry is taken
import re
import sys

import klayout.db as db

source, copy, layer = sys.argv[1:4]
shift_nm = float(sys.argv[4]) if len(sys.argv) > 4 else 4.0
match = re.fullmatch(r"(\d+)/(\d+)", layer)
if not match:
    sys.exit(f"gds_move_shape.py: layer {layer} is not LAYER/DATATYPE")

layout = db.Layout()
layout.read(source)
tops = layout.top_cells()
if len(tops) != 1:
    sys.exit(f"gds_move_shape.py: {len(tops)} top cells in {source}")
top = tops[0]
index = layout.find_layer(int(match.group(1)), int(match.group(2)))
if index is None:
    sys.exit(f"gds_move_shape.py: no layer {layer} in {source}")
shift = round(shift_nm / 1000 / layout.dbu)


def flat(box):
    return db.Region(top.begin_shapes_rec_touching(index, box)) & db.Region(box)


candidates = sorted((shape for shape in top.shapes(index).each() if shape.is_box() or shape.is_polygon() or shape.is_path()),
                    key=lambda shape: shape.bbox().area())
for shape in candidates:
    window = shape.bbox().enlarged(4 * shift, 4 * shift)
    before = flat(window)
    shape.transform(db.Trans(shift, 0))
    if not (flat(window) ^ before).is_empty():
        break
    shape.transform(db.Trans(-shift, 0))
else:
    sys.exit(f"gds_move_shape.py: no shape of {top.name} on {layer} changes the layout when moved")

box = shape.bbox().to_dtype(layout.dbu)
layout.write(copy)
print(f"gds_move_shape.py: a shape of {top.name} on {layer} moved {shift * layout.dbu * 1000:g} nm east, now at {box}")
