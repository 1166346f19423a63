#!/usr/bin/env python3
"""Writes a faulty copy of a release 1.3 patch for the map step's cases."""

import argparse
import collections
import json
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("kind", choices=("spare", "net", "driver", "fields"))
parser.add_argument("patch")
parser.add_argument("output")
parser.add_argument("--free", help="the map step's log, with the free spares of each type")
arguments = parser.parse_args()

try:
    patch = json.load(open(arguments.patch))
except (OSError, json.JSONDecodeError) as error:
    sys.exit(f"eco3_bad_patch.py: {arguments.patch}: {error}")
cells = [cell for cell in patch.get("cells", []) if cell.get("type") != "flop"]
if not cells:
    sys.exit(f"eco3_bad_patch.py: {arguments.patch} has no cell other than flops")
first = cells[0]

if arguments.kind == "spare":
    # One copy more of the first cell's type than there are free spares, each with the first
    # cell's inputs alone, so that no net gains a second driver.
    if not arguments.free:
        sys.exit("eco3_bad_patch.py: spare needs --free")
    try:
        log = open(arguments.free).read()
    except OSError as error:
        sys.exit(f"eco3_bad_patch.py: {arguments.free}: {error.strerror}")
    found = re.search(rf"^eco3_map: (\d+) free {re.escape(first['type'])} spares$", log, re.M)
    if not found:
        sys.exit(f"eco3_bad_patch.py: {arguments.free} gives no free count for {first['type']}")
    inputs = {pin: net for pin, net in first.get("pins", {}).items() if pin not in ("Y", "QN")}
    copies = int(found.group(1)) + 1
    patch = {"cells": [{"name": f"eco3_case_{number}", "type": first["type"], "pins": inputs} for number in range(copies)],
             "rewire": []}
    print(f"eco3_bad_patch: {copies} {first['type']} cells")
elif arguments.kind == "driver":
    # The first cell's output onto the release net of its first input, which has a driver
    pins = first.get("pins", {})
    inputs = [net for pin, net in sorted(pins.items()) if pin not in ("Y", "QN") and not net.startswith("eco3_")]
    if not inputs:
        sys.exit(f"eco3_bad_patch.py: cell {first['name']} has no input on a release net")
    pins["Y"] = inputs[0]
    print(f"eco3_bad_patch: {first['name']}/Y on {inputs[0]}")
elif arguments.kind == "fields":
    # One fault of each kind that the patch's own fields can hold
    patch["extra"] = 1
    first["master"] = "NOR3x1_ASAP7_75t_L"
    patch["cells"] += [
        {"name": "eco3_case_type", "type": "nand3", "pins": {}},
        {"name": "eco3_case_clock", "type": "inv1", "pins": {}, "clock_register": "eco3_case_register"},
        {"name": "eco3_case_flop", "type": "flop", "pins": {"CLK": "eco3_case_clock"}},
    ]
    counts = collections.Counter(cell["type"] for cell in patch["cells"] if cell["type"] != "nand3")
    counts[first["type"]] += 1
    patch["counts"] = dict(counts)
    patch.setdefault("rewire", []).append({"instance": "spare_g001_inv1", "pin": "A", "net": "eco3_case_net"})
    print("eco3_bad_patch: an unknown key, a master, a count, a type, a clock register where none belongs and none where one does, "
          "a flop's clock pin and a spare rewired")
else:
    # The first pin of the first cell on a net that the design lacks
    pins = first.get("pins", {})
    if not pins:
        sys.exit(f"eco3_bad_patch.py: cell {first['name']} has no pins")
    pin = sorted(pins)[0]
    pins[pin] = "no_such_net"
    print(f"eco3_bad_patch: {first['name']}/{pin} on no_such_net")

json.dump(patch, open(arguments.output, "w"), indent=2)
