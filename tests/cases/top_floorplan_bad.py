#!/usr/bin/env python3
import re
import sys

# Each fault breaks one rule of the top floorplan in a copy of a placed top DEF.
FAULTS = ("pins", "channel", "orient", "layer")


def swap_pins(text, first, second):
    places = {}
    for name in (first, second):
        match = re.search(r"- " + re.escape(name) + r" \+ NET.*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", text, re.S)
        places[name] = match
    a, b = places[first], places[second]
    spans = sorted([(a.start(1), a.end(1), b.group(1)), (b.start(1), b.end(1), a.group(1))], reverse=True)
    for start, end, value in spans:
        text = text[:start] + value + text[end:]
    return text


def move_component(text, name, dx):
    pattern = re.compile(r"(- " + re.escape(name) + r" \S+ \+ (?:FIXED|PLACED|FIRM) \( )(-?\d+)( -?\d+ \))")
    return pattern.sub(lambda match: match.group(1) + str(int(match.group(2)) + dx) + match.group(3), text, count=1)


def turn_component(text, name, orient):
    pattern = re.compile(r"(- " + re.escape(name) + r" \S+ \+ (?:FIXED|PLACED|FIRM) \( -?\d+ -?\d+ \) )(\w+)")
    return pattern.sub(lambda match: match.group(1) + orient, text, count=1)


def raise_pin(text, name, layer):
    pattern = re.compile(r"(- " + re.escape(name) + r" \+ NET.*?\+ LAYER )(\w+)", re.S)
    return pattern.sub(lambda match: match.group(1) + layer, text, count=1)


def main():
    fault, source, target = sys.argv[1:4]
    if fault not in FAULTS:
        sys.exit(f"fault must be one of {', '.join(FAULTS)}")
    text = open(source).read()
    before = text
    if fault == "pins":
        text = swap_pins(text, "cmd_data[0]", "cmd_data[1]")
    elif fault == "channel":
        text = move_component(text, r"g_slice\[3\].u_slice", 6000)
    elif fault == "orient":
        text = turn_component(text, r"u_flow_table.u_ram.g_macro\[7\].u_macro", "S")
    elif fault == "layer":
        text = raise_pin(text, "cmd_valid", "M8")
    if text == before:
        sys.exit(f"fault {fault} changed nothing in {source}")
    open(target, "w").write(text)


if __name__ == "__main__":
    main()
