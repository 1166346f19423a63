import argparse
import glob
import os
import sys

import klayout.db as db


# A window's GDS keeps every shape that touches it, so the bounding boxes of its layers tell one
# window from another, and the same window drawn twice gives the same boxes.
def signature(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    boxes = []
    for index in layout.layer_indexes():
        box = top.dbbox_per_layer(index)
        if box.empty():
            continue
        info = layout.get_info(index)
        boxes.append((info.layer, info.datatype, round(box.left, 3), round(box.bottom, 3),
                      round(box.right, 3), round(box.top, 3)))
    return tuple(sorted(boxes))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="+", help="sign-off output folders with a drc/ folder")
    parser.add_argument("--windows", type=int, required=True, help="windows of the die")
    arguments = parser.parse_args()

    covered = set()
    for run in arguments.runs:
        files = sorted(glob.glob(os.path.join(run, "drc", "window*.gds")))
        if not files:
            sys.exit(f"drc_windows.py: no window GDS in {run}")
        windows = {signature(path) for path in files}
        if len(windows) != len(files):
            sys.exit(f"drc_windows.py: {run} has {len(files)} windows but {len(windows)} signatures")
        new = len(windows - covered)
        covered |= windows
        print(f"{run}: {len(files)} windows, {new} not in the runs before it")
    print(f"covered: {len(covered)} of {arguments.windows} windows ({100.0 * len(covered) / arguments.windows:.1f}%)")


if __name__ == "__main__":
    main()
