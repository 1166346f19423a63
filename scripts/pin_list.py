#!/usr/bin/env python3
import argparse
import re
import sys


def expand(entry):
    match = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", entry)
    if not match:
        return [entry]
    name, first, last = match.group(1), int(match.group(2)), int(match.group(3))
    step = 1 if last >= first else -1
    return [f"{name}[{i}]" for i in range(first, last + step, step)]


def netlist_ports(path):
    text = open(path).read()
    ports = []
    for match in re.finditer(r"^\s*(?:input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);", text, re.M):
        for name in match.group(3).split(","):
            name = name.strip().lstrip("\\")
            if match.group(1) is None:
                ports.append(name)
            else:
                high, low = int(match.group(1)), int(match.group(2))
                ports += [f"{name}[{i}]" for i in range(min(high, low), max(high, low) + 1)]
    return ports


def def_pins(path):
    text = open(path).read()
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    section = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.M | re.S).group(1)
    pins = {}
    for entry in section.split(";"):
        head = re.match(r"\s*-\s+(\S+)", entry)
        if not head or re.search(r"\+\s*USE\s+(POWER|GROUND)", entry):
            continue
        layer = re.search(r"\+\s*LAYER\s+(\S+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        place = re.search(r"\+\s*(?:FIXED|PLACED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", entry)
        if not layer or not place:
            pins[head.group(1)] = None
            continue
        if place.group(3) not in ("N", "FN"):
            sys.exit(f"pin_list.py: {head.group(1)} has orientation {place.group(3)}")
        x, y = int(place.group(1)), int(place.group(2))
        x0, y0, x1, y1 = (int(v) for v in layer.group(2, 3, 4, 5))
        if place.group(3) == "FN":
            x0, x1 = -x1, -x0
        box = (x + x0, y + y0, x + x1, y + y1)
        if box[1] <= die[1]:
            edge = "south"
        elif box[3] >= die[3]:
            edge = "north"
        elif box[0] <= die[0]:
            edge = "west"
        elif box[2] >= die[2]:
            edge = "east"
        else:
            edge = "inside"
        pins[head.group(1)] = (edge, layer.group(1), (x + (x0 + x1) / 2) / units, (y + (y0 + y1) / 2) / units)
    return pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--south")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    pins = def_pins(args.def_file)
    ports = netlist_ports(args.netlist)
    faults = [f"port {p} has no pin in {args.def_file}" for p in ports if p not in pins]
    faults += [f"pin {p} is not placed" for p in ports if p in pins and pins[p] is None]
    faults += [f"pin {p} is no port of {args.netlist}" for p in pins if p not in ports]
    faults += [f"pin {p} stands inside the die" for p, pin in pins.items() if pin and pin[0] == "inside"]

    edges = {edge: [] for edge in ("south", "north", "west", "east")}
    for name, pin in pins.items():
        if pin and pin[0] in edges:
            edges[pin[0]].append((name, pin))
    for edge in ("south", "north"):
        edges[edge].sort(key=lambda item: item[1][2])
    for edge in ("west", "east"):
        edges[edge].sort(key=lambda item: item[1][3])

    lines = []
    if args.south:
        order = [line.strip() for line in open(args.south) if line.strip() and not line.startswith("#")]
        wanted = [bit for entry in order for bit in expand(entry)]
        faults += [f"south pin {p} has no pin in {args.def_file}" for p in wanted if p not in pins]
        placed = [name for name, _ in edges["south"]]
        if not faults and placed != wanted:
            first = next(i for i, pair in enumerate(zip(placed + [None] * len(wanted), wanted)) if pair[0] != pair[1])
            faults.append(f"south edge differs from {args.south} at pin {first}: "
                          f"{placed[first] if first < len(placed) else 'none'} for {wanted[first]}")
        lines.append(f"# south order, west to east, as {args.south}")
        lines += order
    for edge in ("south", "north", "west", "east"):
        axis = "x" if edge in ("south", "north") else "y"
        lines.append(f"# {edge}, {'west to east' if axis == 'x' else 'south to north'}: pin layer {axis}_um")
        for name, (_, layer, x, y) in edges[edge]:
            lines.append(f"{name} {layer} {x if axis == 'x' else y:.3f}")

    if faults:
        for fault in faults:
            print(f"pin_list.py: {fault}", file=sys.stderr)
        sys.exit(1)
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"pin_list.py: {len(pins)} pins, {', '.join(f'{len(v)} {k}' for k, v in edges.items())}")


if __name__ == "__main__":
    main()
