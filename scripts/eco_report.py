#!/usr/bin/env python3
"""Summarizes an ECO layout against the release layout it started from."""

import argparse
import hashlib
import os
import re
import sys

FILL = re.compile(r"^(FILLER|DECAP)\w*_ASAP7_75t_(R|L|SL)$")
STEPS = ("apply", "place", "route", "finish", "flow_finish")
LISTED = 40


def read_def(path):
    """Components as name: (master, status, x, y, orient), a hash of each net's wiring, and the
    design name, die area and port shapes."""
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
            if text.startswith("END COMPONENTS") or text.startswith("END NETS"):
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
                place = re.search(r"\+\s+(PLACED|FIXED|COVER|FIRM|LOCKED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
                status, x, y, orient = place.groups() if place else ("UNPLACED", "0", "0", "N")
                components[name] = (master, status, int(x), int(y), orient)
            else:
                match = re.match(r"-\s+(\S+)(.*);", body)
                if not match:
                    continue
                name, rest = match.groups()
                at = rest.find("+ ROUTED")
                wiring = rest[at:] if at >= 0 else ""
                nets[name] = hashlib.sha1(wiring.encode()).hexdigest() if wiring else None
    return components, nets, frame.hexdigest()


def listed(names):
    names = sorted(names)
    shown = ", ".join(names[:LISTED])
    return shown + (f" and {len(names) - LISTED} more" if len(names) > LISTED else "")


def timing_figures(path):
    figures = {}
    if not os.path.exists(path):
        return figures
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^(wns|tns|hold) (slow|fast) (-?[\d.]+)$", line.strip())
            if match:
                figures[(match.group(1), match.group(2))] = float(match.group(3))
    return figures


def last_match(path, pattern):
    found = None
    if os.path.exists(path):
        with open(path) as handle:
            for line in handle:
                match = re.search(pattern, line)
                if match:
                    found = match
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base-def", required=True)
    parser.add_argument("--eco-def", required=True)
    parser.add_argument("--base-timing", help="folder with the release's final_timing_MODE.log")
    parser.add_argument("--eco-dir", required=True)
    parser.add_argument("--results", required=True)
    args = parser.parse_args()

    base_cells, base_nets, base_frame = read_def(args.base_def)
    eco_cells, eco_nets, eco_frame = read_def(args.eco_def)
    base_logic = {n: c for n, c in base_cells.items() if not FILL.match(c[0])}
    eco_logic = {n: c for n, c in eco_cells.items() if not FILL.match(c[0])}

    added = set(eco_logic) - set(base_logic)
    removed = set(base_logic) - set(eco_logic)
    kept = set(base_logic) & set(eco_logic)
    resized = {n for n in kept if base_logic[n][0] != eco_logic[n][0]}
    moved = {n for n in kept if base_logic[n][2:] != eco_logic[n][2:]}
    fill_before = len(base_cells) - len(base_logic)
    fill_after = len(eco_cells) - len(eco_logic)

    nets_added = set(eco_nets) - set(base_nets)
    nets_removed = set(base_nets) - set(eco_nets)
    rerouted = {n for n in set(base_nets) & set(eco_nets) if base_nets[n] != eco_nets[n]}

    print("ECO against the release layout")
    print()
    print(f"cells added      {len(added):6d}  {listed(added)}")
    print(f"cells removed    {len(removed):6d}  {listed(removed)}")
    print(f"cells resized    {len(resized):6d}  {listed(resized)}")
    print(f"cells moved      {len(moved):6d}  {listed(moved)}")
    print(f"fill cells       {fill_before:6d} before, {fill_after} after")
    print(f"nets added       {len(nets_added):6d}  {listed(nets_added)}")
    print(f"nets removed     {len(nets_removed):6d}  {listed(nets_removed)}")
    print(f"nets rerouted    {len(rerouted):6d}  {listed(rerouted)}")
    print(f"design name, die area and ports {'unchanged' if base_frame == eco_frame else 'CHANGED'}")
    print()

    print("Timing (ps; setup at slow, hold at fast)")
    print()
    print(f"{'mode':6s} {'':8s} {'setup':>8s} {'tns':>8s} {'hold':>8s}")
    for mode in ("func", "shift", "flow"):
        rows = [("release", os.path.join(args.base_timing, f"final_timing_{mode}.log") if args.base_timing else ""),
                ("eco", os.path.join(args.eco_dir, f"final_timing_{mode}.log"))]
        for label, path in rows:
            figures = timing_figures(path) if path else {}
            if not figures:
                print(f"{mode:6s} {label:8s} {'missing':>8s}")
                continue
            print(f"{mode:6s} {label:8s} {figures[('wns', 'slow')]:8.1f} {figures[('tns', 'slow')]:8.1f} "
                  f"{figures[('hold', 'fast')]:8.1f}")
    print()

    route_log = os.path.join(args.eco_dir, "logs", "route.log")
    violations = last_match(route_log, r"Number of violations = (\d+)")
    drc_report = os.path.join(args.results, "eco_route_drc.rpt")
    markers = sum(1 for line in open(drc_report) if "violation type" in line.lower()) if os.path.exists(drc_report) else None
    nets = last_match(route_log, r"Found (\d+) net violations")
    pins = last_match(route_log, r"Found (\d+) pin violations")
    slack = last_match(route_log, r"eco_route: routed round (\d+), new logic setup (\S+) hold (\S+)")
    repairs = last_match(route_log, r"eco_route: repair added (\d+) cells")
    print("Routing")
    print()
    print(f"router violations, last iteration   {violations.group(1) if violations else 'not found'}")
    print(f"router violations, final report     {markers if markers is not None else 'not found'}")
    print(f"antenna violations, nets and pins   {nets.group(1) if nets else '?'}, {pins.group(1) if pins else '?'}")
    if slack:
        print(f"new logic after routing (ps)        setup {slack.group(2)}, hold {slack.group(3)} "
              f"in round {slack.group(1)}")
    if repairs:
        print(f"cells added by the last repair      {repairs.group(1)}")
    print()

    print("Wall time")
    print()
    total = 0
    for step in STEPS:
        path = os.path.join(args.eco_dir, "logs", f"{step}.time")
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
