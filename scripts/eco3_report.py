#!/usr/bin/env python3
"""Summarizes a metal-only layout against the release that it changes."""

import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_report import FILL, listed, read_def, timing_figures  # noqa: E402

STEPS = ("map", "route", "check", "flow_finish")
SPARE = re.compile(r"^spare_g\d{3}_(\w+)$")
BOUNDARY = re.compile(r"^eco3_\w+: (before|routed) (\S+) top ([\d.]+) to ([\d.]+), slice ([\d.]+), skew ([\d.]+) ps$")


def read_lines(path):
    if not os.path.exists(path):
        return []
    with open(path) as handle:
        return handle.read().split("\n")


def last(lines, pattern):
    found = None
    for line in lines:
        match = re.search(pattern, line)
        if match:
            found = match
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base-def", required=True, help="the base release's final DEF")
    parser.add_argument("--base-release", default="1.2")
    parser.add_argument("--release", default="1.3")
    parser.add_argument("--eco-def", required=True)
    parser.add_argument("--base-timing", required=True, help="folder with the base release's final_timing_MODE.log")
    parser.add_argument("--eco-dir", required=True)
    parser.add_argument("--results", required=True)
    args = parser.parse_args()

    base_cells, base_nets, base_frame = read_def(args.base_def)
    eco_cells, eco_nets, eco_frame = read_def(args.eco_def)
    if not base_cells or not eco_cells:
        sys.exit("eco3_report.py: a DEF has no components")
    used = [line.split() for line in read_lines(os.path.join(args.results, "spares_used.txt")) if line.strip()]
    changed = {line.strip() for line in read_lines(os.path.join(args.results, "eco3_1_nets.txt")) if line.strip()}
    if not used:
        sys.exit("eco3_report.py: no list of used spares")

    # Cells with fill and decap, since a metal-only change keeps them all
    added = set(eco_cells) - set(base_cells)
    removed = set(base_cells) - set(eco_cells)
    kept = set(base_cells) & set(eco_cells)
    resized = {n for n in kept if base_cells[n][0] != eco_cells[n][0]}
    moved = {n for n in kept if base_cells[n][1:] != eco_cells[n][1:]}
    fill_before = sum(1 for cell in base_cells.values() if FILL.match(cell[0]))
    fill_after = sum(1 for cell in eco_cells.values() if FILL.match(cell[0]))

    nets_added = set(eco_nets) - set(base_nets)
    nets_removed = set(base_nets) - set(eco_nets)
    rerouted = {n for n in set(base_nets) & set(eco_nets) if base_nets[n] != eco_nets[n]}
    plain_changed = {name.replace("\\", "") for name in changed}
    by_patch = {n for n in rerouted | nets_added if n.replace("\\", "") in plain_changed}

    print(f"Release {args.release} against release {args.base_release}'s layout")
    print()
    print(f"cells added        {len(added):6d}  {listed(added) or 'none'}")
    print(f"cells removed      {len(removed):6d}  {listed(removed) or 'none'}")
    print(f"cells resized      {len(resized):6d}  {listed(resized) or 'none'}")
    print(f"cells moved        {len(moved):6d}  {listed(moved) or 'none'}")
    print(f"fill and decap   {fill_before:8d} before, {fill_after} after")
    print(f"nets added         {len(nets_added):6d}  {listed(nets_added) or 'none'}")
    print(f"nets removed       {len(nets_removed):6d}  {listed(nets_removed) or 'none'}")
    print(f"nets rerouted      {len(rerouted):6d}  wires that differ from release {args.base_release}'s, {len(by_patch & rerouted)} of them "
          f"changed by the patch and {len(rerouted - by_patch)} moved by the router")
    print(f"                           {listed(rerouted)}")
    print(f"design name, die area and ports {'unchanged' if base_frame == eco_frame else 'CHANGED'}")
    print()

    print("Spares used")
    print()
    kinds = collections.Counter()
    for words in used:
        match = SPARE.match(words[0])
        kinds[match.group(1) if match else "?"] += 1
    for kind, count in sorted(kinds.items()):
        print(f"{kind:10s} {count:5d}")
    print(f"{'total':10s} {len(used):5d}")
    print()
    map_log = read_lines(os.path.join(args.eco_dir, "logs", "map.log"))
    check_log = read_lines(os.path.join(args.eco_dir, "logs", "check.log"))
    distances = {}
    for line in map_log:
        match = re.match(r"^eco3_map: cell (\S+) \w+ on (\S+), ([\d.]+) um from its anchor", line)
        if match:
            distances[match.group(2)] = match.group(3)
    slacks = {}
    for line in check_log:
        match = re.match(r"^eco3_check: routed (\S+) (\S+) setup (\S+) hold (\S+)$", line)
        if match:
            slacks[match.group(2)] = (match.group(3), match.group(4))
    print(f"{'spare':22s} {'master':22s} {'serves':18s} {'anchor um':>9s} {'setup ps':>9s} {'hold ps':>8s}")
    for words in used:
        spare, master, serves = (words + ["?", "?"])[:3]
        setup, hold = slacks.get(spare, ("-", "-"))
        print(f"{spare:22s} {master:22s} {serves:18s} {distances.get(spare, ''):>9s} {setup:>9s} {hold:>8s}")
    print()

    clocks = [line for line in check_log if line.startswith("eco3_check: routed clock ")]
    if clocks:
        print("Clock of the used flops (ps at the slow corner, routed)")
        print()
        for line in clocks:
            print(line[len("eco3_check: routed clock "):])
        print()

    print("Skew across the slice boundaries (flow's figures, ps at the slow corner)")
    print()
    print(f"{'slice':22s} {'before':>8s} {'after':>8s} {'latest top register':>20s}")
    rows = collections.OrderedDict()
    for line in map_log + check_log:
        match = BOUNDARY.match(line.strip())
        if match:
            rows.setdefault(match.group(2), {})[match.group(1)] = (float(match.group(6)), float(match.group(4)))
    if not rows:
        print("no boundary figures in the logs")
    for name, figures in rows.items():
        before = f"{figures['before'][0]:8.1f}" if "before" in figures else f"{'missing':>8s}"
        after = f"{figures['routed'][0]:8.1f}" if "routed" in figures else f"{'missing':>8s}"
        late = f"{figures['routed'][1]:20.1f}" if "routed" in figures else ""
        print(f"{name:22s} {before} {after} {late}")
    print()

    print("Timing (ps; setup at slow, hold at fast)")
    print()
    print(f"{'mode':6s} {'':12s} {'setup':>8s} {'tns':>8s} {'hold':>8s}")
    for mode in ("func", "shift", "flow"):
        for label, folder in ((f"release {args.base_release}", args.base_timing), (f"release {args.release}", args.eco_dir)):
            figures = timing_figures(os.path.join(folder, f"final_timing_{mode}.log"))
            if not figures:
                print(f"{mode:6s} {label:12s} {'missing':>8s}")
                continue
            print(f"{mode:6s} {label:12s} {figures[('wns', 'slow')]:8.1f} {figures[('tns', 'slow')]:8.1f} "
                  f"{figures[('hold', 'fast')]:8.1f}")
    print()

    route_log = read_lines(os.path.join(args.eco_dir, "logs", "route.log"))
    routed = last(route_log, r"eco3_route: (\d+) changed nets routed, (\d+) other nets moved \((\d+) taken off on purpose\)")
    markers = last(route_log, r"eco3_route: router violations (\d+)")
    antennas = last(route_log, r"eco3_route: antenna violations (\d+) after (\d+) layer rounds")
    nets = last(route_log, r"Found (\d+) net violations")
    pins = last(route_log, r"Found (\d+) pin violations")
    router_cells = last(route_log, r"eco3_route: router added (\d+) cells")
    print("Routing")
    print()
    print(f"changed nets routed                  {routed.group(1) if routed else '?'}")
    print(f"other nets the router moved          {routed.group(2) if routed else '?'}")
    print(f"nets taken off after DRT-1231        {routed.group(3) if routed else '?'}")
    print(f"router violations, final report      {markers.group(1) if markers else '?'}")
    print(f"cells added by the router            {router_cells.group(1) if router_cells else '?'}")
    print(f"antenna violations, nets and pins    {nets.group(1) if nets else '?'}, {pins.group(1) if pins else '?'}")
    print(f"antenna rounds on upper layers       {antennas.group(2) if antennas else '?'}")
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
