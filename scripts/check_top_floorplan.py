#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys

UPRIGHT = {"N", "FN"}
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
ASPECT = 1.5
ASPECT_TOLERANCE = 0.005
CHANNEL_LIMIT_UM = 12.0
SIGNAL_TOP_LAYER = "M7"
EDGE_TOLERANCE_UM = 0.5
APB_PORTS = ("pclk", "presetn", "psel", "penable", "pwrite", "paddr", "pwdata", "prdata", "pready", "pslverr")


# READERS
def read_lef(paths):
    macros = {}
    for path in paths:
        name = None
        pin = None
        for line in open(path):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {"size": None, "class": None, "pins": {}}
            elif name is None:
                continue
            elif words[0] == "SIZE" and pin is None:
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "CLASS" and pin is None:
                macros[name]["class"] = words[1]
            elif words[0] == "PIN":
                pin = words[1]
                macros[name]["pins"][pin] = {"use": "SIGNAL", "boxes": []}
            elif pin and words[0] == "USE":
                macros[name]["pins"][pin]["use"] = words[1]
            elif pin and words[0] == "RECT":
                macros[name]["pins"][pin]["boxes"].append(tuple(float(value) for value in words[1:5]))
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return macros


def read_def(path):
    text = open(path).read()
    design = {"components": {}, "pins": {}, "wire_layers": {}}
    design["dbu"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(value) for value in die.groups())

    section = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)\s.*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", entry, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            design["components"][name.replace("\\", "")] = {"master": master, "x": int(x), "y": int(y), "orient": orient}

    section = re.search(r"\nPINS \d+ ;(.*?)\nEND PINS", text, re.S)
    for entry in (section.group(1).split(";") if section else []):
        name = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
        if not name or re.search(r"\+\s+USE\s+(POWER|GROUND)", entry):
            continue
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
        design["pins"][name.group(1).replace("\\", "")] = {
            "x": int(place.group(1)) if place else None,
            "y": int(place.group(2)) if place else None,
            "layer": layer.group(1) if layer else None,
        }

    # Signal wiring, where the DEF is routed
    section = re.search(r"\nNETS \d+ ;(.*?)\nEND NETS", text, re.S)
    for entry in (section.group(1).split(";") if section else []):
        name = re.match(r"\s*-\s+(\S+)", entry)
        if not name:
            continue
        layers = set(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", entry))
        if layers:
            design["wire_layers"][name.group(1)] = layers
    return design


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*export\s+(\w+)\s*\??:?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_south_order(path):
    order = []
    for line in open(path):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        match = re.match(r"^(\w+)\[(\d+):(\d+)\]$", line)
        if match:
            name, first, last = match.group(1), int(match.group(2)), int(match.group(3))
            step = 1 if last >= first else -1
            order += [f"{name}[{bit}]" for bit in range(first, last + step, step)]
        else:
            order.append(line)
    return order


def core_of(outline_script, slice_lef):
    words = subprocess.run(["tclsh", outline_script, slice_lef, "core"], capture_output=True, text=True, check=True).stdout.split()
    return tuple(float(value) for value in words)


# GEOMETRY
def footprint(component, size, dbu):
    x = component["x"] / dbu
    y = component["y"] / dbu
    width, height = size
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (x, y, x + width, y + height)


def pin_box(component, macro, box, dbu):
    """A LEF pin box in die coordinates, for the orientations N, FN, S and FS."""
    width, height = macro["size"]
    x0, y0, x1, y1 = box
    orient = component["orient"]
    if orient in ("FN", "S"):
        x0, x1 = width - x1, width - x0
    if orient in ("FS", "S"):
        y0, y1 = height - y1, height - y0
    left = component["x"] / dbu
    bottom = component["y"] / dbu
    return (left + x0, bottom + y0, left + x1, bottom + y1)


def layer_rank(name):
    return LAYERS.index(name) if name in LAYERS else len(LAYERS)


# CHECKS
def check(design, macros, core, south_order, settings):
    failures = []
    dbu = design["dbu"]
    die_x0, die_y0, die_x1, die_y1 = (value / dbu for value in design["die"])
    die_width = die_x1 - die_x0
    die_height = die_y1 - die_y0

    # Outline
    aspect = die_width / die_height
    if abs(aspect - ASPECT) > ASPECT * ASPECT_TOLERANCE:
        failures.append(f"die {die_width:.3f} x {die_height:.3f} um is {aspect:.4f}:1, not {ASPECT}:1")
    if die_width <= die_height:
        failures.append("the long edge of the die is not the south edge")

    # Slices
    slices = sorted((name for name, component in design["components"].items() if component["master"] == "pacer_slice"),
                    key=lambda name: int(re.search(r"\[(\d+)\]", name).group(1)))
    if len(slices) != 4:
        failures.append(f"expected 4 slices, found {len(slices)}")
    slice_macro = macros.get("pacer_slice")
    if slices and slice_macro:
        boxes = [footprint(design["components"][name], slice_macro["size"], dbu) for name in slices]
        if len({round(box[1], 3) for box in boxes}) != 1:
            failures.append("the slices do not stand in one row")
        lowest_slice = min(box[1] for box in boxes)
        for name in design["components"]:
            component = design["components"][name]
            if component["master"] in macros and component["master"] != "pacer_slice":
                box = footprint(component, macros[component["master"]]["size"], dbu)
                if box[3] > lowest_slice + 1e-6:
                    failures.append(f"{name} reaches above the south edge of the slice row")
        for left, right, left_name, right_name in zip(boxes, boxes[1:], slices, slices[1:]):
            channel = right[0] - left[2]
            if channel < 0:
                failures.append(f"{right_name} stands west of or over {left_name}")
            elif channel > CHANNEL_LIMIT_UM + 1e-6:
                failures.append(f"channel between {left_name} and {right_name} is {channel:.3f} um, limit {CHANNEL_LIMIT_UM} um")
        for name in slices:
            component = design["components"][name]
            south = component["y"] / dbu
            for pin, shape in slice_macro["pins"].items():
                if shape["use"] in ("POWER", "GROUND") or not shape["boxes"]:
                    continue
                bottom = min(pin_box(component, slice_macro, box, dbu)[1] for box in shape["boxes"])
                if bottom - south > EDGE_TOLERANCE_UM:
                    failures.append(f"{name} port {pin} does not face south")
                    break

    # Macros inside the core and upright
    core_x0, core_y0, core_x1, core_y1 = core
    for name, component in sorted(design["components"].items()):
        macro = macros.get(component["master"])
        if not macro or macro["class"] != "BLOCK":
            continue
        x0, y0, x1, y1 = footprint(component, macro["size"], dbu)
        if x0 < core_x0 - 1e-6 or y0 < core_y0 - 1e-6 or x1 > core_x1 + 1e-6 or y1 > core_y1 + 1e-6:
            failures.append(f"{name} ({x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f}) is not inside the core")
        if component["orient"] not in UPRIGHT:
            failures.append(f"{name} stands {component['orient']}, not upright")

    # South pins in the written order
    pins = design["pins"]
    missing = [name for name in south_order if name not in pins or pins[name]["x"] is None]
    if missing:
        failures.append(f"{len(missing)} south pins are missing or unplaced, first {missing[0]}")
    placed = [name for name in south_order if name not in missing]
    for name in placed:
        if pins[name]["y"] / dbu - die_y0 > EDGE_TOLERANCE_UM:
            failures.append(f"pin {name} is not on the south edge")
    for west, east in zip(placed, placed[1:]):
        if pins[east]["x"] <= pins[west]["x"]:
            failures.append(f"pin {east} is not east of {west}, against the written order")

    # APB pins on the north edge, scan pins on the west and east edges
    for name, pin in sorted(pins.items()):
        if pin["x"] is None:
            failures.append(f"pin {name} is not placed")
            continue
        base = name.split("[")[0]
        x = pin["x"] / dbu
        y = pin["y"] / dbu
        if base in APB_PORTS and die_y1 - y > EDGE_TOLERANCE_UM:
            failures.append(f"APB pin {name} is not on the north edge")
        if base.startswith("scan_") and min(x - die_x0, die_x1 - x) > EDGE_TOLERANCE_UM:
            failures.append(f"scan pin {name} is not on the west or east edge")

    # Routing layers
    for key in ("MAX_ROUTING_LAYER",):
        if key in settings and layer_rank(settings[key]) > layer_rank(SIGNAL_TOP_LAYER):
            failures.append(f"{key} is {settings[key]}, above {SIGNAL_TOP_LAYER}")
    for name, pin in sorted(pins.items()):
        if pin["layer"] and layer_rank(pin["layer"]) > layer_rank(SIGNAL_TOP_LAYER):
            failures.append(f"pin {name} is on {pin['layer']}, above {SIGNAL_TOP_LAYER}")
    high = sorted(name for name, layers in design["wire_layers"].items()
                  if any(layer_rank(layer) > layer_rank(SIGNAL_TOP_LAYER) for layer in layers))
    if high:
        failures.append(f"{len(high)} signal nets are routed above {SIGNAL_TOP_LAYER}, first {high[0]}")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--slice-lef", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--south-pins", required=True)
    parser.add_argument("--outline", required=True, help="the flow's outline script, which gives the core")
    arguments = parser.parse_args()

    design = read_def(arguments.def_file)
    macros = read_lef(arguments.lef + [arguments.slice_lef])
    core = core_of(arguments.outline, arguments.slice_lef)
    failures = check(design, macros, core, read_south_order(arguments.south_pins), read_settings(arguments.config))
    for failure in failures:
        print(f"TOP FLOORPLAN FAIL: {failure}")
    if failures:
        sys.exit(1)
    print(f"TOP FLOORPLAN PASS: {arguments.def_file}")


if __name__ == "__main__":
    main()
