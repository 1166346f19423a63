#!/usr/bin/env python3
import argparse
import json
import re
import sys

UTILIZATION_PCT = 52.0
SLVT_PCT = 28.0
CHANNEL_UM = 12.0
CLOCK_PERIOD_NS = 1.25
PORT_SKEW_PCT = 5.0            # of the clk period, as sign-off holds port registers on ASAP7
IR_DROP_PCT = 3.0

STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL_CELL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


class InputError(Exception):
    pass


# DEF READER
def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    if not units or not die:
        raise InputError(f"{path}: no UNITS or rectangular DIEAREA")
    scale = float(units.group(1))
    layout = {"die": [int(value) / scale for value in die.groups()], "components": [], "pins": {}}

    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise InputError(f"{path}: no COMPONENTS section")
    statements = [s.strip() for s in section.group(2).split(";") if s.strip()]
    for statement in statements:
        match = re.match(r"^-\s+(\S+)\s+(\S+)(.*)$", statement, re.S)
        if not match:
            raise InputError(f"{path}: component not understood: {statement[:80]}")
        name, master, rest = match.groups()
        placed = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", rest)
        location = None
        if placed:
            location = (int(placed.group(2)) / scale, int(placed.group(3)) / scale, placed.group(4))
        layout["components"].append((unescape(name), master, location))
    if len(statements) != int(section.group(1)):
        raise InputError(f"{path}: {len(statements)} components where the header gives {section.group(1)}")

    section = re.search(r"^PINS\s+(\d+)\s*;(.*?)^END PINS", text, re.M | re.S)
    if section:
        for statement in [s.strip() for s in section.group(2).split(";") if s.strip()]:
            match = re.match(r"^-\s+(\S+)", statement)
            if not match:
                raise InputError(f"{path}: pin not understood: {statement[:80]}")
            placed = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
            if placed:
                layout["pins"][unescape(match.group(1))] = (int(placed.group(2)) / scale, int(placed.group(3)) / scale)
    return layout


def read_report(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    except json.JSONDecodeError as error:
        raise InputError(f"{path}: not JSON ({error.msg})")
    figures = report.get("figures")
    if not isinstance(figures, dict):
        raise InputError(f"{path}: no figures")
    return figures


def figure(figures, path, names):
    for name in names:
        if name in figures and isinstance(figures[name], (int, float)):
            return float(figures[name])
    raise InputError(f"{path}: none of the figures {', '.join(names)}")


# RESULTS
results = []


def judge(name, value, limit, passed, note="", bound=None):
    results.append((name, value, limit, passed, note, bound))


def show():
    for name, value, limit, passed, note, bound in results:
        limits = f"limit {limit:g}" if bound is None else f"limit {limit:g}  bound {bound:g}"
        print(f"{'pass' if passed else 'FAIL'}  {name:42} {value:9.3f}  {limits}  {note}")


def slvt_share(layout):
    cells = [master for _, master, _ in layout["components"]
             if STANDARD_CELL.search(master) and not PHYSICAL_CELL.match(master)]
    if not cells:
        raise InputError("no standard cells in the DEF")
    slvt = sum(1 for master in cells if master.endswith("_ASAP7_75t_SL"))
    return 100.0 * slvt / len(cells), len(cells)


def south_order(path):
    try:
        lines = open(path).read().split("\n")
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    order = []
    for number, line in enumerate(lines, 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        match = re.match(r"^(\w+)(?:\[(\d+)(?::(\d+))?\])?$", line)
        if not match:
            raise InputError(f"{path}:{number}: line not understood: {line}")
        name, first, last = match.groups()
        if first is None:
            order.append(name)
        elif last is None:
            order.append(f"{name}[{first}]")
        else:
            step = 1 if int(last) >= int(first) else -1
            order += [f"{name}[{bit}]" for bit in range(int(first), int(last) + step, step)]
    if not order:
        raise InputError(f"{path}: no pins")
    return order


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slice-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--slice-report", required=True)
    parser.add_argument("--top-report", required=True)
    parser.add_argument("--south-pins", required=True)
    parser.add_argument("--clock-pins", required=True, help="clock arrival at each slice, from the flat timing run")
    parser.add_argument("--boundary", required=True,
                        help="clock arrivals at the registers across each slice boundary, from the flat timing run")
    parser.add_argument("--skew-bound", type=float, default=None, metavar="PS",
                        help="a tighter bound on the skew across each slice boundary, judged beside the limit")
    arguments = parser.parse_args()

    try:
        slice_layout = read_def(arguments.slice_def)
        top_layout = read_def(arguments.top_def)
        slice_figures = read_report(arguments.slice_report)
        top_figures = read_report(arguments.top_report)

        # UTILIZATION
        # The outline follows from 52% of the frozen netlist, which the floorplan check holds at the
        # floorplan. Repair and hold buffers add to it later, so the final figure is only shown.
        utilization = figure(slice_figures, arguments.slice_report, ["utilisation_pct"])
        print(f"INFO  slice utilization after routing: {utilization:.1f}% (outline from {UTILIZATION_PCT:.0f}% at the floorplan)")

        # VT MIX
        for level, layout in (("slice", slice_layout), ("top", top_layout)):
            share, count = slvt_share(layout)
            judge(f"{level} SLVT share %", share, SLVT_PCT, share <= SLVT_PCT, f"of {count} cells")

        # CHANNELS
        slice_width = slice_layout["die"][2] - slice_layout["die"][0]
        slice_height = slice_layout["die"][3] - slice_layout["die"][1]
        slices = [(location, name) for name, master, location in top_layout["components"] if master == "pacer_slice"]
        if len(slices) != 4 or any(location is None for location, _ in slices):
            raise InputError(f"{arguments.top_def}: {len(slices)} placed instances of pacer_slice, where 4 are expected")
        slices.sort()
        if len({round(location[1], 3) for location, _ in slices}) != 1:
            judge("slices in one row", 0, 0, False, " ".join(name for _, name in slices))
        for (left, left_name), (right, right_name) in zip(slices, slices[1:]):
            width = slice_height if left[2] in ("E", "W", "FE", "FW") else slice_width
            channel = right[0] - (left[0] + width)
            judge(f"channel {left_name} to {right_name} um", channel, CHANNEL_UM, 0 <= channel <= CHANNEL_UM)

        # SOUTH PIN ORDER
        expected = south_order(arguments.south_pins)
        die = top_layout["die"]
        south = []
        for name, (x, y) in top_layout["pins"].items():
            edges = {"south": y - die[1], "north": die[3] - y, "west": x - die[0], "east": die[2] - x}
            if min(edges, key=edges.get) == "south":
                south.append((x, name))
        placed = [name for _, name in sorted(south)]
        missing = [name for name in expected if name not in top_layout["pins"]]
        if missing:
            judge("south pins in the DEF", len(expected) - len(missing), len(expected), False, f"missing {missing[0]}")
        elif placed == expected:
            judge("south pin order, west to east", len(placed), len(expected), True)
        else:
            first = next((index for index, (a, b) in enumerate(zip(placed, expected)) if a != b), min(len(placed), len(expected)))
            found = placed[first] if first < len(placed) else "nothing"
            judge("south pin order, west to east", first, len(expected), False,
                  f"position {first} holds {found}, where the list gives {expected[first] if first < len(expected) else 'nothing'}")

        # CLOCK ACROSS THE LEVELS
        # Each slice's registers are clocked at the top's arrival at its clk pin plus the slice's own insertion delay.
        try:
            arrivals = [line.split() for line in open(arguments.clock_pins).read().split("\n") if line.strip()]
        except OSError as error:
            raise InputError(f"{arguments.clock_pins}: {error.strerror}")
        if len(arrivals) != 4 or any(len(fields) != 3 for fields in arrivals):
            raise InputError(f"{arguments.clock_pins}: four lines of corner, slice and arrival expected")
        slice_latency = figure(slice_figures, arguments.slice_report, ["clock_latency_clk_ns", "clock_latency_ns"])
        slice_skew = figure(slice_figures, arguments.slice_report, ["clock_skew_clk_ns", "clock_skew_ns"])
        top_latency = figure(top_figures, arguments.top_report, ["clock_latency_clk_ns", "clock_latency_ns"])
        top_skew = figure(top_figures, arguments.top_report, ["clock_skew_clk_ns", "clock_skew_ns"])
        limit_ps = PORT_SKEW_PCT / 100.0 * CLOCK_PERIOD_NS * 1000.0
        for corner, name, arrival in arrivals:
            insertion = float(arrival) + slice_latency
            offset_ps = 1000.0 * (insertion - top_latency)
            judge(f"clk insertion {name} against top ps", offset_ps, limit_ps, abs(offset_ps) <= limit_ps,
                  f"{insertion:.3f} ns against {top_latency:.3f} ns at {corner}")
            spread_ps = abs(offset_ps) + 500.0 * (slice_skew + top_skew)
            print(f"INFO  clk skew {name} from the level figures: {spread_ps:.1f} ps, not judged")

        # The skew is judged on the registers that exchange data across each boundary, as flat timing
        # clocks them: the latest of one side against the earliest of the other. The level figures
        # above compare the slice with the top's port registers and take the slice's latency from its
        # own run, so they overstate it.
        try:
            rows = [line.split() for line in open(arguments.boundary).read().split("\n") if line.strip()]
        except OSError as error:
            raise InputError(f"{arguments.boundary}: {error.strerror}")
        sides = {}
        for row in rows:
            if len(row) != 7 or row[2] not in ("top", "slice"):
                raise InputError(f"{arguments.boundary}: line not understood: {' '.join(row)}")
            try:
                count, mean, early, late = int(row[3]), float(row[4]), float(row[5]), float(row[6])
            except ValueError:
                raise InputError(f"{arguments.boundary}: line not understood: {' '.join(row)}")
            if count < 1:
                raise InputError(f"{arguments.boundary}: no {row[2]} registers for {row[1]}")
            sides.setdefault((row[0], row[1]), {})[row[2]] = (mean, early, late)
        names = sorted(name for _, name, _ in arrivals)
        found = sorted(name for _, name in sides)
        if found != names or any(len(pair) != 2 for pair in sides.values()):
            raise InputError(f"{arguments.boundary}: a top and a slice line expected for each of {', '.join(names)}")
        for (corner, name), pair in sorted(sides.items(), key=lambda item: item[0][1]):
            top_mean, top_early, top_late = pair["top"]
            slice_mean, slice_early, slice_late = pair["slice"]
            worst_ps = 1000.0 * max(top_late - slice_early, slice_late - top_early)
            passed = worst_ps <= limit_ps and (arguments.skew_bound is None or worst_ps <= arguments.skew_bound)
            judge(f"clk skew {name} across the boundary ps", worst_ps, limit_ps, passed,
                  f"means {1000.0 * top_mean:.1f} top, {1000.0 * slice_mean:.1f} slice at {corner}", arguments.skew_bound)

        # STATIC IR DROP
        rails = {}
        for level, figures, path in (("slice", slice_figures, arguments.slice_report), ("top", top_figures, arguments.top_report)):
            per_rail = {match.group(1): float(value) for name, value in figures.items()
                        for match in [re.match(r"^ir_drop_(\w+)_pct$", name)] if match and isinstance(value, (int, float))}
            if not per_rail:
                per_rail = {"worst rail": figure(figures, path, ["ir_drop_pct"])}
            for rail, value in per_rail.items():
                rails.setdefault(rail, {})[level] = value
        for rail, levels in sorted(rails.items()):
            if set(levels) != {"slice", "top"}:
                raise InputError(f"IR drop of {rail} is given for the {' and '.join(levels)} only")
            total = levels["slice"] + levels["top"]
            judge(f"IR drop {rail}, slice plus top %", total, IR_DROP_PCT, total <= IR_DROP_PCT,
                  f"{levels['slice']:.2f} + {levels['top']:.2f}")
    except InputError as error:
        show()
        print(f"TARGETS FAIL: {error}")
        return 1

    show()
    misses = sum(1 for result in results if not result[3])
    if misses:
        print(f"TARGETS FAIL: {misses} of {len(results)} items missed")
        return 1
    print(f"TARGETS PASS: {len(results)} items")
    return 0


if __name__ == "__main__":
    sys.exit(main())
