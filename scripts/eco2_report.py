#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_report import FILL, listed, read_def, timing_figures  # noqa: E402

STEPS = ("clock", "spare_insert", "spare_route", "route", "finish", "flow_finish")
SPARE = re.compile(r"^spare_g\d{3}_(\w+)$")
BOUNDARY = re.compile(r"^(\w+): (before|routed) (\S+) top ([\d.]+) to ([\d.]+), slice ([\d.]+), skew ([\d.]+) ps$")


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
    parser = argparse.ArgumentParser()
    parser.add_argument("--base-def", required=True, help="release 1.1's final DEF")
    parser.add_argument("--eco-def", required=True)
    parser.add_argument("--base-timing", required=True, help="folder with release 1.1's final_timing_MODE.log")
    parser.add_argument("--eco-dir", required=True)
    parser.add_argument("--results", required=True)
    parser.add_argument("--spares", required=True, help="the spare step's folder")
    args = parser.parse_args()

    base_cells, base_nets, base_frame = read_def(args.base_def)
    eco_cells, eco_nets, eco_frame = read_def(args.eco_def)
    if not base_cells or not eco_cells:
        sys.exit("eco2_report.py: a DEF has no components")
    base_logic = {n: c for n, c in base_cells.items() if not FILL.match(c[0])}
    eco_logic = {n: c for n, c in eco_cells.items() if not FILL.match(c[0])}

    added = set(eco_logic) - set(base_logic)
    removed = set(base_logic) - set(eco_logic)
    kept = set(base_logic) & set(eco_logic)
    resized = {n for n in kept if base_logic[n][0] != eco_logic[n][0]}
    moved = {n for n in kept if base_logic[n][2:] != eco_logic[n][2:]}
    spares = {n for n in added if SPARE.match(n.replace("\\", ""))}
    ties = {n for n in spares if SPARE.match(n).group(1).startswith("tie")}
    others = added - spares
    kinds = collections.Counter(SPARE.match(n).group(1) for n in spares - ties)

    nets_added = set(eco_nets) - set(base_nets)
    nets_removed = set(base_nets) - set(eco_nets)
    rerouted = {n for n in set(base_nets) & set(eco_nets) if base_nets[n] != eco_nets[n]}

    print("Release 1.2 against release 1.1's layout")
    print()
    print(f"cells added        {len(added):6d}  {len(spares) - len(ties)} spares, {len(ties)} ties, "
          f"{len(others)} other: {listed(others) or 'none'}")
    print(f"cells removed      {len(removed):6d}  {listed(removed)}")
    print(f"cells resized      {len(resized):6d}  {listed(resized)}")
    print(f"cells moved        {len(moved):6d}  {listed(moved)}")
    print(f"fill cells       {len(base_cells) - len(base_logic):8d} before, {len(eco_cells) - len(eco_logic)} after")
    print(f"nets added         {len(nets_added):6d}  {listed(nets_added)}")
    print(f"nets removed       {len(nets_removed):6d}  {listed(nets_removed)}")
    print(f"nets rerouted      {len(rerouted):6d}  {listed(rerouted)}")
    print(f"design name, die area and ports {'unchanged' if base_frame == eco_frame else 'CHANGED'}")
    print()

    print("Clock fix")
    print()
    changes = [line.split() for line in read_lines(os.path.join(args.results, "eco2_1_changes.txt")) if line.strip()]
    if not changes:
        print("no list of changes")
    for words in changes:
        kind, name = words[0], words[1]
        master = words[2] if len(words) > 2 else ""
        before = base_logic.get(name, ("",))[0]
        sizes = f"{before} to {master}" if master and before and master != before else master or before
        print(f"{name:22s} {kind.replace(',', ', '):26s} {sizes}")
    print()

    print("Spares")
    print()
    for kind, count in sorted(kinds.items()):
        print(f"{kind:10s} {count:5d}")
    print(f"{'ties':10s} {len(ties):5d}")
    print()

    print("Skew across the slice boundaries (flow's figures, ps at the slow corner)")
    print()
    print(f"{'slice':22s} {'before':>8s} {'after':>8s} {'latest top register':>20s}")
    rows = collections.OrderedDict()
    for step, label in (("clock", "before"), ("route", "routed")):
        for line in read_lines(os.path.join(args.eco_dir, "logs", f"{step}.log")):
            match = BOUNDARY.match(line.strip())
            if match and match.group(2) == label:
                rows.setdefault(match.group(3), {})[label] = (float(match.group(7)), float(match.group(5)))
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
        for label, folder in (("release 1.1", args.base_timing), ("release 1.2", args.eco_dir)):
            figures = timing_figures(os.path.join(folder, f"final_timing_{mode}.log"))
            if not figures:
                print(f"{mode:6s} {label:12s} {'missing':>8s}")
                continue
            print(f"{mode:6s} {label:12s} {figures[('wns', 'slow')]:8.1f} {figures[('tns', 'slow')]:8.1f} "
                  f"{figures[('hold', 'fast')]:8.1f}")
    print()

    clock_log = read_lines(os.path.join(args.eco_dir, "logs", "clock.log"))
    spare_log = read_lines(os.path.join(args.eco_dir, "logs", "spare_route.log"))
    route_log = read_lines(os.path.join(args.eco_dir, "logs", "route.log"))
    clock_route = last(clock_log, r"eco2_clock: router violations (\d+), antenna violations (\d+) after (\d+) repair rounds")
    clock_nets = last(clock_log, r"eco2_clock: \d+ release cells changed, (\d+) nets to route again")
    markers = last(spare_log, r"eco_route: router violations (\d+)")
    antennas = last(spare_log, r"eco_route: antenna violations (\d+) after (\d+) repair rounds")
    touched = last(spare_log, r"eco_route: (\d+) new nets routed, (\d+) release nets rerouted")
    final_antennas = last(route_log, r"Found (\d+) net violations")
    print("Routing")
    print()
    print(f"{'':36s} {'clock step':>12s} {'spare step':>12s}")
    print(f"{'nets routed':36s} {clock_nets.group(1) if clock_nets else '?':>12s} {touched.group(1) if touched else '?':>12s}")
    print(f"{'other nets the router rerouted':36s} {'':>12s} {touched.group(2) if touched else '?':>12s}")
    print(f"{'router violations, final report':36s} {clock_route.group(1) if clock_route else '?':>12s} "
          f"{markers.group(1) if markers else '?':>12s}")
    print(f"{'antenna violations':36s} {clock_route.group(2) if clock_route else '?':>12s} "
          f"{antennas.group(1) if antennas else '?':>12s}")
    print(f"{'antenna repair rounds':36s} {clock_route.group(3) if clock_route else '?':>12s} "
          f"{antennas.group(2) if antennas else '?':>12s}")
    print(f"antenna nets on the filled database {final_antennas.group(1) if final_antennas else 'not found'}")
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
