#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

DEF_ORIENT = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MXR90", "FE": "MYR90"}
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
PASS_THROUGH = re.compile(r"^(BUF|HB|INV)")


# READERS
def read_config(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_lef_sizes(lef_dir):
    sizes = {}
    for path in glob.glob(os.path.join(lef_dir, "*.lef")):
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    text = open(path).read()
    design = {"components": {}, "pins": {}, "nets": {}, "blockages": [], "special_layers": set(), "supply_pins": set()}
    design["dbu"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(value) for value in die.groups())

    section = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", entry, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            design["components"][name] = {"master": master, "status": status, "x": int(x), "y": int(y), "orient": orient}
        elif re.search(r"-\s+\S+\s+\S+", entry):
            name, master = re.search(r"-\s+(\S+)\s+(\S+)", entry).groups()
            design["components"][name] = {"master": master, "status": "UNPLACED"}

    section = re.search(r"\nPINS \d+ ;(.*?)\nEND PINS", text, re.S)
    for entry in (section.group(1).split(";") if section else []):
        name = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
        if not name:
            continue
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        layer = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        if re.search(r"\+\s+USE\s+(POWER|GROUND)", entry):
            design["supply_pins"].add(name.group(1))
            if layer:
                design["special_layers"].add(layer.group(1))
            continue
        pin = {"place": None, "layer": layer.group(1) if layer else None}
        if place and layer:
            # The lowest point of the pin shape, which must touch the edge
            x, y = (int(value) for value in place.groups())
            pin["place"] = (x, y + min(int(layer.group(3)), int(layer.group(5))))
        design["pins"][name.group(1)] = pin

    section = re.search(r"\nNETS \d+ ;(.*?)\nEND NETS", text, re.S)
    for entry in (section.group(1).split(";\n") if section else []):
        name = re.search(r"-\s+(\S+)", entry)
        if not name:
            continue
        head = entry.split("+ ROUTED")[0]
        design["nets"][name.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)

    section = re.search(r"\nSPECIALNETS \d+ ;(.*?)\nEND SPECIALNETS", text, re.S)
    if section:
        design["special_layers"] = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d+|Pad)", section.group(1)))

    section = re.search(r"\nBLOCKAGES \d+ ;(.*?)\nEND BLOCKAGES", text, re.S)
    for entry in (section.group(1).split(";") if section else []):
        if "PLACEMENT" not in entry:
            continue
        rect = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        design["blockages"].append({"soft": "SOFT" in entry, "rect": tuple(int(value) for value in rect.groups())})
    return design


# CHECKS
class Checks:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def report(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'}  {name}: {detail}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def box(component, sizes, dbu):
    width, height = sizes[component["master"]]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + round(width * dbu), component["y"] + round(height * dbu))


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def net_sinks(design, net):
    return [(inst, pin) for inst, pin in design["nets"].get(net, []) if inst != "PIN"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--utilization", type=float, default=52.0)
    parser.add_argument("--tolerance", type=float, default=4.0)
    args = parser.parse_args()

    checks = Checks()
    try:
        settings = read_config(args.config)
        sizes = read_lef_sizes(args.lef_dir)
        design = read_def(args.def_file)
    except (OSError, AttributeError, ValueError) as error:
        print(f"FAIL  inputs: {error}")
        print("0 passed, 1 failed")
        return 1

    dbu = design["dbu"]
    components = design["components"]
    macros = {name: item for name, item in components.items() if item["master"].startswith("fakeram")}
    unknown = sorted({item["master"] for item in components.values()} - set(sizes))
    if unknown:
        checks.report("masters", False, f"no LEF size for {', '.join(unknown[:5])}")

    # Flow settings
    checks.report("routing layers", settings.get("MAX_ROUTING_LAYER") == "M6",
                  f"MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}, the slice routes on M1 to M6")
    high = [layer for layer in design["special_layers"] | {pin["layer"] for pin in design["pins"].values() if pin["layer"]}
            if layer in LAYER_ORDER and LAYER_ORDER.index(layer) > LAYER_ORDER.index("M6")]
    checks.report("layers in use", not high, f"pins and grid above M6: {sorted(high) or 'none'}")
    checks.report("corners", settings.get("CORNERS", "").split() == ["slow", "fast"], f"CORNERS is {settings.get('CORNERS')}")
    checks.report("timing-driven placement", settings.get("GPL_TIMING_DRIVEN") == "1", f"GPL_TIMING_DRIVEN is {settings.get('GPL_TIMING_DRIVEN')}")

    # Utilization of the core by cells, taps and macros
    core = [float(value) for value in settings["CORE_AREA"].split()]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = sum(sizes[item["master"]][0] * sizes[item["master"]][1] for item in components.values()
               if item["master"] in sizes and not item["master"].startswith(("FILLER", "DECAP")))
    utilization = 100 * used / core_area
    checks.report("utilization", abs(utilization - args.utilization) <= args.tolerance,
                  f"{utilization:.1f}% of {core_area:.0f} um2, planned {args.utilization:.0f}% +- {args.tolerance:.0f}")

    # Every cell placed
    unplaced = [name for name, item in components.items() if item["status"] == "UNPLACED"]
    checks.report("placed", not unplaced, f"{len(unplaced)} unplaced instances")

    # Macros: count, upright orientation, pin edge toward the centre
    die = design["die"]
    centre = (die[0] + die[2]) / 2
    count = {"fakeram_256x64": 8, "fakeram7_64x256": 1}
    found = {master: sum(1 for item in macros.values() if item["master"] == master) for master in count}
    checks.report("macro count", found == count, f"{found}")
    wrong = []
    for name, item in macros.items():
        orient = DEF_ORIENT.get(item.get("orient"), item.get("orient"))
        if orient not in ("R0", "MY") or item["status"] not in ("FIXED", "FIRM", "PLACED"):
            wrong.append(f"{name} {orient}")
            continue
        lane = re.search(r"g_lane\\?\[(\d+)", name)
        if lane:
            west = int(lane.group(1)) < 2
            middle = (box(item, sizes, dbu)[0] + box(item, sizes, dbu)[2]) / 2
            # Pins are on the west edge of an upright macro, so a mirrored macro faces east.
            if west != (orient == "MY") or west != (middle < centre):
                wrong.append(f"{name} {orient} at x {middle / dbu:.1f}")
    checks.report("macro orientation", not wrong, f"{len(macros)} upright, pins toward the centre" if not wrong else "; ".join(wrong))

    # Keep-outs: the row halo is free of cells, and a soft strip lies on each pin edge
    halo = float(settings.get("MACRO_ROWS_HALO_X", "0").split()[0])
    strip = float(settings.get("HOLD_STRIP_WIDTH", "0"))
    intruders = []
    for name, item in macros.items():
        keep_out = box(item, sizes, dbu)
        keep_out = (keep_out[0] - round(halo * dbu), keep_out[1] - round(halo * dbu),
                    keep_out[2] + round(halo * dbu), keep_out[3] + round(halo * dbu))
        for other, cell in components.items():
            if other in macros or cell["status"] == "UNPLACED" or cell["master"] not in sizes:
                continue
            if overlaps(keep_out, box(cell, sizes, dbu)):
                intruders.append(f"{other} in the halo of {name}")
    checks.report("halos", halo > 0 and not intruders,
                  f"{halo} um around every macro, {len(intruders)} cells inside" + (f" ({intruders[0]})" if intruders else ""))
    strips = [blockage for blockage in design["blockages"] if blockage["soft"]]
    checks.report("hold buffer strips", strip > 0 and len(strips) >= len(macros),
                  f"{len(strips)} soft blockages of {strip} um for {len(macros)} macros")

    # Pins on the south edge
    off_edge = [name for name, pin in design["pins"].items()
                if pin["place"] is None or pin["place"][1] != die[1] or not die[0] < pin["place"][0] < die[2]]
    checks.report("pin side", not off_edge and design["pins"],
                  f"{len(design['pins'])} pins on the south edge" if not off_edge else f"off the south edge: {', '.join(off_edge[:8])}")

    # Scan chains
    chains = int(settings.get("SCAN_CHAINS", "0"))
    scan_flops = {name for name, item in components.items() if item["master"].startswith("SDFH")}
    plain_flops = [name for name, item in components.items() if re.match(r"DFF", item["master"])]
    outputs = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            if inst == "PIN":
                outputs.setdefault(net, []).append(pin)
    net_of = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            net_of[(inst, pin)] = net

    def next_stage(net):
        # Follow buffers that repair put on the net until a scan input or a scan output port.
        frontier = [net]
        seen = set()
        while frontier:
            current = frontier.pop()
            if current in seen:
                continue
            seen.add(current)
            for pin in outputs.get(current, []):
                if pin.startswith("scan_out"):
                    return ("port", pin)
            for inst, pin in net_sinks(design, current):
                if pin == "SI" and inst in scan_flops:
                    return ("flop", inst)
            for inst, pin in net_sinks(design, current):
                master = components.get(inst, {}).get("master", "")
                if PASS_THROUGH.match(master) and pin == "A":
                    output = net_of.get((inst, "Y"))
                    if output:
                        frontier.append(output)
        return (None, None)

    on_chain = set()
    complete = 0
    for chain in range(chains):
        port = f"scan_in[{chain}]"
        net = next((net for net, pins in outputs.items() if port in pins), None)
        length = 0
        end = None
        while net is not None:
            kind, item = next_stage(net)
            if kind == "flop":
                if item in on_chain:
                    break
                on_chain.add(item)
                length += 1
                net = net_of.get((item, "QN"))
            else:
                end = item
                break
        ok = end == f"scan_out[{chain}]" and length > 0
        complete += ok
        checks.report(f"chain {chain}", ok, f"{length} flops from {port} to {end}")
    missing = scan_flops - on_chain
    checks.report("chain count", complete == chains == 4, f"{complete} complete chains of {chains}, planned 4")
    checks.report("scan coverage", scan_flops and not missing and not plain_flops,
                  f"{len(on_chain)} of {len(scan_flops)} scan flops on a chain, {len(plain_flops)} plain flops")

    print(f"{checks.passed} passed, {checks.failed} failed")
    return 0 if checks.failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
