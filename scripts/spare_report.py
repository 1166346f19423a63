#!/usr/bin/env python3
"""Summarizes a spare-cell stage against the release layout it started from."""

import argparse
import collections
import hashlib
import os
import re
import sys

FILL = re.compile(r"^(FILLER|DECAP)\w*$")
SPARE = re.compile(r"^spare_g\d{3}_")
TIE = re.compile(r"^spare_g\d{3}_tie\d+$")
STEPS = ("insert", "route", "flow_finish")
LISTED = 20


def read_def(path):
    """Components as name: (master, x, y, orient), a hash of each net's wiring, and a hash of the
    design name, die area and pins."""
    components = {}
    nets = {}
    frame = hashlib.sha1()
    section = None
    entry = []
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith(("DESIGN ", "DIEAREA ")):
                frame.update(text.encode())
            if text.startswith("PINS "):
                section = "pins"
            if section == "pins":
                frame.update(text.encode())
                if text.startswith("END PINS"):
                    section = None
                continue
            if text.startswith("COMPONENTS "):
                section = "components"
                continue
            if text.startswith("NETS "):
                section = "nets"
                continue
            if text.startswith(("END COMPONENTS", "END NETS")):
                section = None
                continue
            if section is None:
                continue
            entry.append(text)
            if not text.endswith(";"):
                continue
            body = " ".join(entry)
            entry = []
            if section == "components":
                match = re.match(r"-\s+(\S+)\s+(\S+)(.*);", body)
                if not match:
                    continue
                name, master, rest = match.groups()
                place = re.search(r"\+\s+(?:PLACED|FIXED|COVER|FIRM|LOCKED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
                components[name] = (master,) + (place.groups() if place else ("", "", ""))
            else:
                match = re.match(r"-\s+(\S+)(.*);", body)
                if not match:
                    continue
                name, rest = match.groups()
                at = rest.find("+ ROUTED")
                nets[name] = hashlib.sha1(rest[at:].encode()).hexdigest() if at >= 0 else None
    if not components or not nets:
        raise SystemExit(f"spare_report.py: no components or nets read from {path}")
    return components, nets, frame.hexdigest()


def listed(names):
    names = sorted(names)
    if not names:
        return ""
    shown = ", ".join(names[:LISTED])
    return "  " + shown + (f" and {len(names) - LISTED} more" if len(names) > LISTED else "")


def log_lines(path, prefix):
    if not os.path.exists(path):
        raise SystemExit(f"spare_report.py: no log {path}")
    with open(path) as handle:
        return [line.strip() for line in handle if line.startswith(prefix)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base-def", required=True)
    parser.add_argument("--eco-def", required=True)
    parser.add_argument("--logs", required=True, help="folder of the steps' logs and wall times")
    parser.add_argument("--results", required=True, help="results folder of the stage")
    args = parser.parse_args()

    base_cells, base_nets, base_frame = read_def(args.base_def)
    eco_cells, eco_nets, eco_frame = read_def(args.eco_def)
    base_logic = {n: c for n, c in base_cells.items() if not FILL.match(c[0])}
    eco_logic = {n: c for n, c in eco_cells.items() if not FILL.match(c[0])}

    added = set(eco_logic) - set(base_logic)
    removed = set(base_logic) - set(eco_logic)
    kept = set(base_logic) & set(eco_logic)
    resized = {n for n in kept if base_logic[n][0] != eco_logic[n][0]}
    moved = {n for n in kept if base_logic[n][1:] != eco_logic[n][1:]}
    strays = {n for n in added if not SPARE.match(n)}
    spares = collections.Counter(eco_logic[n][0] for n in added if SPARE.match(n) and not TIE.match(n))
    ties = collections.Counter(eco_logic[n][0] for n in added if TIE.match(n))
    groups = {n[:len("spare_g000")] for n in added if SPARE.match(n)}
    base_fill = collections.Counter(c[0] for n, c in base_cells.items() if FILL.match(c[0]))
    eco_fill = collections.Counter(c[0] for n, c in eco_cells.items() if FILL.match(c[0]))

    nets_added = set(eco_nets) - set(base_nets)
    nets_removed = set(base_nets) - set(eco_nets)
    rerouted = {n for n in set(base_nets) & set(eco_nets) if base_nets[n] != eco_nets[n]}

    insert = log_lines(os.path.join(args.logs, "insert.log"), "eco_insert:")
    route = log_lines(os.path.join(args.logs, "route.log"), "eco_route:")
    fill_removed = {}
    for line in insert:
        match = re.match(r"eco_insert: removed (\S+) (\d+)$", line)
        if match:
            fill_removed[match.group(1)] = int(match.group(2))

    print("Spare cells against release 1.0's layout")
    print()
    print(f"groups           {len(groups):6d}")
    for master, count in sorted(spares.items()):
        print(f"spares           {count:6d}  {master}")
    print(f"spares in all    {sum(spares.values()):6d}")
    for master, count in sorted(ties.items()):
        print(f"ties             {count:6d}  {master}")
    print(f"other new cells  {len(strays):6d}{listed(strays)}")
    print(f"cells removed    {len(removed):6d}{listed(removed)}")
    print(f"cells resized    {len(resized):6d}{listed(resized)}")
    print(f"cells moved      {len(moved):6d}{listed(moved)}")
    print(f"design name, die area and pins {'unchanged' if base_frame == eco_frame else 'CHANGED'}")
    print()

    print("Fill and decap")
    print()
    fill = sum(n for m, n in fill_removed.items() if "DECAP" not in m)
    decap = sum(n for m, n in fill_removed.items() if "DECAP" in m)
    print(f"removed under the new cells   {fill} fill, {decap} decap")
    for master in sorted(set(base_fill) | set(eco_fill)):
        print(f"  {master:24s} {base_fill[master]:6d} before, {eco_fill[master]:6d} after, "
              f"{fill_removed.get(master, 0):4d} removed")
    print(f"  {'all':24s} {sum(base_fill.values()):6d} before, {sum(eco_fill.values()):6d} after")
    print()

    print("Nets")
    print()
    print(f"nets added       {len(nets_added):6d}")
    print(f"nets removed     {len(nets_removed):6d}{listed(nets_removed)}")
    print(f"nets rerouted    {len(rerouted):6d}{listed(rerouted)}")
    print()

    print("Routing")
    print()
    for line in route:
        if re.match(r"eco_route: (router violations|router added|antenna violations|\d+ nets without|\d+ new nets)", line):
            print(line.replace("eco_route: ", ""))
    print()

    print("Timing (ps, extracted wires, flow mode)")
    print()
    figures = {}
    for line in insert + route:
        match = re.match(r"eco_(?:insert|route): (before|after) (\S+) setup (\S+) hold (\S+)$", line)
        if match:
            figures[(match.group(1), match.group(2))] = (match.group(3), match.group(4))
    corners = sorted({corner for _, corner in figures}, reverse=True)
    if not corners:
        raise SystemExit("spare_report.py: no timing lines in the route log")
    print(f"{'corner':8s} {'setup before':>12s} {'setup after':>12s} {'hold before':>12s} {'hold after':>12s}")
    for corner in corners:
        before = figures.get(("before", corner), ("?", "?"))
        after = figures.get(("after", corner), ("?", "?"))
        print(f"{corner:8s} {before[0]:>12s} {after[0]:>12s} {before[1]:>12s} {after[1]:>12s}")
    print()

    print("Wall time")
    print()
    total = 0
    for step in STEPS:
        path = os.path.join(args.logs, f"{step}.time")
        if os.path.exists(path):
            seconds = int(open(path).read().split()[1])
            total += seconds
            print(f"{step:12s} {seconds:5d} s")
        else:
            print(f"{step:12s}  missing")
    print(f"{'total':12s} {total:5d} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
