#!/usr/bin/env python3
"""Netlist patch of a metal-only change, in the spare masters.

'cone' takes from the new synthesized netlist the logic that feeds the new registers and the
nets that replace old ones, up to nets that the old netlist also has (anchors, kept by name in
the RTL, and registers), finds those nets in the old netlist by simulation, and writes the
logic as a Verilog module of plain expressions. 'spares' turns that module, once mapped onto
the spare masters, into the patch that the metal-only stage places on spare cells, and 'apply'
writes the old netlist with the patch, for the equivalence check before layout."""
import argparse
import glob
import json
import os
import re
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_patch  # noqa: E402

CONSTANTS = ("1'b0", "1'b1")
MAX_CONE = 200


class PatchError(Exception):
    pass


def read_cells(libs):
    pattern = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                           "platforms/asap7/lib/NLDM/asap7sc7p5t_*_*VT_SS_*.lib*")
    files = sorted(path for path in glob.glob(pattern) if re.search(r"_(L|R|SL)VT_SS_", os.path.basename(path)))
    if not files:
        raise PatchError(f"no cell libraries match {pattern}")
    cells = {}
    for path in files + libs:
        eco_patch.read_liberty(path, cells)
    return cells


def verilog_expression(function, pins):
    text = eco_patch.liberty_to_python(function)
    text = re.sub(r"\bv_(\w+)", lambda match: pins[match.group(1)], text)
    return text.replace("ZERO", "1'b0").replace("ONES", "1'b1")


def is_buffer(design, net):
    """The driver's cell is a single-input buffer or inverter."""
    driver = design.driver.get(net)
    if driver is None or driver[0].startswith("<"):
        return None
    instance = design.netlist.instances[driver[0]]
    model = design.models[instance.master]
    if model.kind == "logic" and len(model.inputs) == 1:
        return instance.pins[model.inputs[0]][0]
    return None


# CONE
def write_cone(options):
    cells = read_cells(options.lib)
    models = {name: eco_patch.CellModel(cell) for name, cell in cells.items()}
    old = eco_patch.Design(eco_patch.Netlist(options.old, options.top), models)
    new = eco_patch.Design(eco_patch.Netlist(options.new, options.top), models)
    keys = set(old.sources.values()) | set(new.sources.values())
    keys |= {eco_patch.register_key(name) for name in old.register_names | new.register_names}
    simulation = eco_patch.Simulation(keys, options.words, options.seed)
    simulation.run(old)
    simulation.run(new)

    # Registers pair by name without the suffix that names their inferred cell.
    def base(name):
        return re.sub(r"\$.*$", "", name)

    old_bases = {base(name) for name in old.register_names}
    new_bases = {base(name) for name in new.register_names}
    added = sorted(name for name in new.register_names if base(name) not in old_bases)
    gone = sorted(name for name in old.register_names
                  if base(name) not in new_bases and not name.startswith(options.spare_prefix))
    if gone:
        raise PatchError(f"registers of the old netlist missing from the new one: {gone[:5]}")
    clock_registers = dict(item.split("=", 1) for item in options.clock_register)
    for name in added:
        if name not in clock_registers:
            raise PatchError(f"new register {name} has no --clock-register")
        if clock_registers[name] not in old.register_names:
            raise PatchError(f"clock register {clock_registers[name]} is not in the old netlist")

    # Nets of the new netlist at the cone's edge: anchors and the outputs of old registers.
    anchors = set(options.anchor)
    for net in anchors:
        if net not in new.signature:
            raise PatchError(f"anchor {net} is not a net of the new netlist")
    register_output = {}
    for name in new.register_names:
        instance = new.netlist.instances[name]
        model = models[instance.master]
        for pin in model.output_inverted:
            for net in instance.pins.get(pin, []):
                register_output[net] = (name, pin, model.output_inverted[pin])

    replace = dict(item.split("=", 1) for item in options.replace)
    extend = dict(item.split("=", 1) for item in options.extend)
    for old_net, net in extend.items():
        if old_net not in old.signature:
            raise PatchError(f"extended net {old_net} is not a net of the old netlist")
        if net not in new.signature:
            raise PatchError(f"extending net {net} is not a net of the new netlist")
    targets = list(replace) + list(extend.values())
    flop_data = {}
    for name in added:
        instance = new.netlist.instances[name]
        model = models[instance.master]
        if list(model.output_inverted) != ["QN"] and set(model.output_inverted) - {"QN"}:
            raise PatchError(f"{name}: the spare flop has QN only, and {instance.master} drives Q")
        data = instance.pins[model.data_pin][0]
        flop_data[name] = data
        targets.append(data)
    for net in replace:
        if net not in new.signature:
            raise PatchError(f"replacing net {net} is not a net of the new netlist")

    cone = []
    edge = set()
    seen = set()
    stack = list(targets)
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in CONSTANTS:
            continue
        if (net in anchors or net in register_output) and net not in targets:
            edge.add(net)
            continue
        driver = new.driver.get(net)
        if driver is None:
            raise PatchError(f"net {net} of the cone has no driver")
        if driver[0] == "<port>":
            edge.add(net)
            continue
        if driver[0] == "<assign>":
            cone.append(("assign", net, driver[1]))
            stack.append(driver[1])
            continue
        instance = new.netlist.instances[driver[0]]
        model = models[instance.master]
        if model.kind != "logic":
            raise PatchError(f"the cone of {targets} reaches {instance.name} ({model.kind}) at {net}")
        cone.append(("cell", instance))
        for pin in model.inputs:
            stack += instance.pins.get(pin, [])
        if len(cone) > MAX_CONE:
            raise PatchError(f"the cone passes {MAX_CONE} cells: an anchor is missing")

    # Each edge net's equal (or complement) in the old netlist, nearest to its source.
    binding = {}
    old_nets = [net for net in old.signature if net not in old.clock_nets and net not in CONSTANTS]
    by_value = {}
    for net in old_nets:
        by_value.setdefault(old.signature[net].tobytes(), []).append(net)
    for net in sorted(edge):
        if net in register_output and register_output[net][0] in added:
            continue
        value = new.signature[net]
        found = [(candidate, False) for candidate in by_value.get(value.tobytes(), [])]
        found += [(candidate, True) for candidate in by_value.get((~value).tobytes(), [])]
        if not found:
            raise PatchError(f"no net of the old netlist equals {net} or its complement")
        matches = {candidate for candidate, _ in found}
        preferred = [item for item in found if item[0] in options.prefer]
        roots = [(candidate, inverted) for candidate, inverted in found if is_buffer(old, candidate) not in matches]
        roots.sort(key=lambda item: (item[1], item[0]))
        binding[net] = preferred[0] if preferred else roots[0] if roots else sorted(found)[0]

    # The old net that each replacing net takes over, and its loads.
    takeover = {}
    for net, anchor in replace.items():
        if anchor not in binding:
            raise PatchError(f"{anchor} is not at the edge of the cone of {net}")
        takeover[net] = binding[anchor]

    names = {}

    def port(net):
        if net in CONSTANTS:
            return net
        if net not in names:
            names[net] = f"n{len(names)}"
        return names[net]

    # Edge nets, flop pins and the extended nets carry names that a hand-mapped module can use.
    def plain(text):
        text = re.sub(r"[^A-Za-z0-9]+", "_", text).strip("_")
        return text if re.match(r"[A-Za-z]", text) else "n_" + text

    for net in sorted(edge):
        if net in register_output:
            register, pin, _ = register_output[net]
            names[net] = plain(re.sub(r"\$.*", "", register)) + "_" + pin.lower()
        else:
            names[net] = plain(net)
    for name in added:
        names.setdefault(flop_data[name], plain(re.sub(r"\$.*", "", name)) + "_d")

    lines = []
    inputs = {}
    for net in sorted(edge):
        if net in register_output and register_output[net][0] in added:
            inputs[port(net)] = ("flop", register_output[net][0])
        else:
            old_net, inverted = binding[net]
            inputs[f"old_{plain(old_net)}"] = ("old", old_net)
            lines.append(f"  assign {port(net)} = {'~' if inverted else ''}old_{plain(old_net)};")
    for item in cone:
        if item[0] == "assign":
            lines.append(f"  assign {port(item[1])} = {port(item[2])};")
            continue
        instance = item[1]
        cell = cells[instance.master]
        for pin, direction in cell.pins.items():
            if direction == "output" and pin in instance.pins and instance.pins[pin]:
                pins = {p: port(instance.pins[p][0]) if instance.pins.get(p) else "1'b0"
                        for p in cell.pins if cell.pins[p] == "input"}
                lines.append(f"  assign {port(instance.pins[pin][0])} = {verilog_expression(cell.functions[pin], pins)};")
    outputs = [port(net) for net in targets if net not in takeover and net not in extend.values()]
    # An extended old net takes the OR of its old value and the new term.
    for old_net, net in extend.items():
        name = f"new_{plain(old_net)}"
        inputs[f"old_{plain(old_net)}"] = ("old", old_net)
        lines.append(f"  assign {name} = old_{plain(old_net)} | {port(net)};")
        outputs.append(name)
        takeover[("extend", old_net)] = (old_net, False, name)
    # An old net that holds the complement of its anchor is taken over by the complement.
    for net, item in list(takeover.items()):
        if len(item) == 2:
            name = f"new_{plain(item[0])}"
            lines.append(f"  assign {name} = {'~' if item[1] else ''}{port(net)};")
            outputs.append(name)
            takeover[net] = (item[0], item[1], name)
    wires = sorted({port(net) for net in seen if net not in CONSTANTS} - set(outputs)
                   - {port(net) for net in edge if net in register_output and register_output[net][0] in added})

    with open(options.verilog, "w") as handle:
        handle.write(f"// Generated by scripts/spare_patch.py cone from {os.path.basename(options.new)}\n")
        handle.write(f"module {options.module} ({', '.join(sorted(inputs) + outputs)});\n")
        for name in sorted(inputs):
            handle.write(f"  input  {name};\n")
        for name in outputs:
            handle.write(f"  output {name};\n")
        for name in wires:
            handle.write(f"  wire   {name};\n")
        handle.write("\n".join(lines) + "\n")
        handle.write("endmodule\n")

    # Timing of the mapping: the late anchors and the extended old nets arrive late, so that
    # the mapped logic puts them nearest to its outputs.
    arrival = {}
    for item in options.late_anchor:
        net, _, value = item.partition("=")
        arrival[net] = float(value) if value else options.period * 0.9
    late = {f"old_{plain(binding[net][0])}": delay for net, delay in arrival.items() if net in binding}
    for old_net, delay in (item.partition("=")[::2] for item in options.late_old):
        late[f"old_{plain(old_net)}"] = float(delay)
    missing = [net for net in arrival if net not in binding]
    if missing:
        raise PatchError(f"late anchors not at the edge of the cone: {missing}")
    if options.sdc:
        with open(options.sdc, "w") as handle:
            handle.write(f"# Generated by scripts/spare_patch.py cone\n")
            handle.write(f"create_clock -name virtual -period {options.period}\n")
            for name in sorted(inputs):
                delay = late.get(name, 0)
                handle.write(f"set_input_delay -clock virtual {delay:g} [get_ports {name}]\n")
            extended = {item[2] for item in takeover.values() if len(item) > 2}
            for name in outputs:
                delay = options.extend_output_delay if name in extended else 0
                handle.write(f"set_output_delay -clock virtual {delay:g} [get_ports {name}]\n")

    flops = []
    for name in added:
        instance = new.netlist.instances[name]
        qn = instance.pins["QN"][0]
        flops.append({"name": name, "data": port(flop_data[name]), "output": port(qn) if qn in names else None,
                      "clock_register": clock_registers[name]})
    summary = {
        "module": options.module,
        "ports": {name: value for name, value in inputs.items()},
        "flops": flops,
        "replace": [{"port": item[2],
                     "new": str(net), "old": item[0], "inverted": item[1],
                     "loads": [f"{instance}/{pin}" for instance, pin in old.loads.get(item[0], [])
                               if not instance.startswith("<")]}
                    for net, item in takeover.items()],
        "binding": {net: {"old": old_net, "inverted": inverted} for net, (old_net, inverted) in binding.items()},
        "cone_cells": sum(1 for item in cone if item[0] == "cell"),
    }
    json.dump(summary, open(options.map, "w"), indent=1)
    print(f"spare_patch: cone of {summary['cone_cells']} cells from {len(binding)} old nets, {len(flops)} flops, "
          + ", ".join(f"{r['old']} ({len(r['loads'])} loads) is taken over" for r in summary["replace"]))


# SPARE PATCH
def write_spares(options):
    summary = json.load(open(options.map))
    plan = json.load(open(options.plan))["levels"][options.level]
    types = {entry["master"]: entry["name"] for entry in plan["group"]}
    flop_entry = next(entry for entry in plan["group"] if entry["name"] == "flop")
    cells = read_cells([])
    mapped = eco_patch.Netlist(options.mapped, summary["module"])

    # Module ports stand for old nets, the new flops' outputs or new nets; every other net of the
    # mapped module is new.
    extra_old = dict(item.split("=", 1) for item in options.extra_input)
    input_ports = set()
    if options.old_ports:
        text = re.sub(r"//[^\n]*", "", open(options.mapped).read())
        for names in re.findall(r"^\s*input\s+([^;]+);", text, re.M):
            input_ports |= {name for name in re.split(r"\s*,\s*", names.strip())}

    def net_of(name):
        kind = summary["ports"].get(name)
        if kind and kind[0] == "old":
            return kind[1]
        if name in extra_old:
            return extra_old[name]
        if name in input_ports and name.startswith("old_") and name not in summary["ports"]:
            return name[len("old_"):]
        return f"{options.prefix}_{name}"

    ties = set()
    for instance in mapped.instances.values():
        if instance.master.startswith("TIE"):
            if not instance.master.startswith("TIELO"):
                raise PatchError(f"{instance.name}: {instance.master}; a spare input can only stay on a low tie")
            for bits in instance.pins.values():
                ties.update(bits)
    alias = dict(mapped.assigns)

    def resolve(net):
        seen = set()
        while net in alias and net not in seen:
            seen.add(net)
            net = alias[net]
        if net in ties or net in CONSTANTS:
            return None
        return net_of(net)

    # A net that the module neither declares nor takes as a port would be an implicit wire, open
    # in the patch.
    declared = set(mapped.wires) | set(mapped.ports)
    for instance in mapped.instances.values():
        for bits in instance.pins.values():
            for bit in bits:
                if bit not in declared and bit not in CONSTANTS and re.sub(r"\[\d+\]$", "", bit) not in declared:
                    raise PatchError(f"{instance.name}: net {bit} is neither a port nor a wire of the module")

    patch_cells = []
    counts = {}
    for instance in mapped.instances.values():
        if instance.master.startswith("TIE"):
            continue
        kind = types.get(instance.master)
        if kind is None:
            raise PatchError(f"{instance.name}: {instance.master} is not a spare master")
        cell = cells[instance.master]
        pins = {}
        for pin, bits in instance.pins.items():
            if len(bits) != 1:
                raise PatchError(f"{instance.name}: pin {pin} has {len(bits)} bits")
            name = resolve(bits[0])
            if name is None:
                if cell.pins.get(pin) == "output":
                    raise PatchError(f"{instance.name}: output {pin} on a constant")
                continue
            pins[pin] = name
        counts[kind] = counts.get(kind, 0) + 1
        patch_cells.append({"name": f"{options.prefix}_{re.sub(r'[^A-Za-z0-9_]', '_', instance.name)}",
                            "type": kind, "master": instance.master, "pins": pins})
    for target in alias:
        if target in [flop["data"] for flop in summary["flops"]] + [r["port"] for r in summary["replace"]]:
            if resolve(target) is None:
                raise PatchError(f"output {target} of the mapped module is a constant")

    for flop in summary["flops"]:
        counts["flop"] = counts.get("flop", 0) + 1
        pins = {"D": resolve(flop["data"])}
        if flop["output"]:
            pins["QN"] = net_of(flop["output"])
        patch_cells.append({"name": flop["name"], "type": "flop", "master": flop_entry["master"], "pins": pins,
                            "clock_register": flop["clock_register"]})

    rewire = []
    for item in summary["replace"]:
        net = resolve(item["port"])
        for load in item["loads"]:
            instance, pin = load.rsplit("/", 1)
            rewire.append({"instance": instance, "pin": pin, "net": net, "was": item["old"]})
    # Extra rewires: a hand-mapped module's own outputs onto release pins that read the nets it
    # changes, given as PORT=INSTANCE/PIN/WAS.
    moves = [f"{port}={instance}/{pin}/{was}" for instance, pin, was, port in read_moves(options.moves)] \
        if options.moves else []
    for item in list(options.rewire) + moves:
        name, target = item.split("=", 1)
        instance, pin, was = target.rsplit("/", 2)
        net = resolve(name)
        if net is None:
            raise PatchError(f"rewired output {name} is a constant")
        rewire.append({"instance": instance, "pin": pin, "net": net, "was": was})
    weights = {}
    for item in options.weight:
        net, value = item.split("=", 1)
        weights[net] = int(value)
    result = {"about": f"Generated by scripts/spare_patch.py spares from {os.path.basename(options.mapped)}",
              "cells": patch_cells, "rewire": rewire, "counts": counts, "weights": weights}
    json.dump(result, open(options.output, "w"), indent=1)
    print("spare_patch: " + ", ".join(f"{kind} {count}" for kind, count in sorted(counts.items()))
          + f", {len(rewire)} rewired pins")


# PATCHED NETLIST
# The old netlist with the patch cells and rewired pins, the spares left as they are. New
# flops take the clock net of their clock register and sit off the chains (SE and SI low).
def write_applied(options):
    patch = json.load(open(options.patch))
    text = open(options.old).read()
    netlist = eco_patch.Netlist(options.old, options.top)
    clock = {}
    for cell in patch["cells"]:
        if cell["type"] == "flop":
            register = netlist.instances.get(cell["clock_register"])
            if register is None:
                raise PatchError(f"no register {cell['clock_register']}")
            clock[cell["name"]] = register.pins["CLK"][0]
    rewire = {}
    for item in patch["rewire"]:
        rewire.setdefault(item["instance"], {})[item["pin"]] = item
    # Rewire by editing each instance's pin connection in the text.
    for instance, pins in rewire.items():
        escaped = re.escape("\\" + instance + " ") if not re.match(r"^[A-Za-z_][A-Za-z0-9_]*$", instance) \
            else re.escape(instance) + r"\s"
        match = re.search(r"\n\s*\S+\s+" + escaped + r"\s*\(", text)
        if not match:
            raise PatchError(f"instance {instance} not found in {options.old}")
        end = text.index(");", match.end())
        body = text[match.end():end]
        for pin, item in pins.items():
            pattern = r"\." + re.escape(pin) + r"\(\s*" + re.escape(verilog_net(item["was"])) + r"\s*\)"
            body, count = re.subn(pattern, f".{pin}({verilog_net(item['net'])})", body)
            if count != 1:
                raise PatchError(f"{instance}/{pin} is not on {item['was']}")
        text = text[:match.end()] + body + text[end:]
    new_nets = sorted({net for cell in patch["cells"] for net in cell["pins"].values()
                       if net not in netlist.wires and net not in netlist.ports and not net.endswith("]")}
                      | {item["net"] for item in patch["rewire"]} - set(netlist.wires))
    stray = [net for net in new_nets if not net.startswith(options.prefix + "_")]
    if stray:
        raise PatchError(f"the patch reads nets that the old netlist lacks: {stray[:6]}")
    # New nets are declared ahead of every instance, since a net used before its declaration
    # is taken as declared twice.
    declarations = "".join(f"  wire {verilog_net(net)};\n" for net in new_nets)
    first = re.search(r"^\s*wire\s", text, re.M)
    if not first:
        raise PatchError(f"no wire declaration in {options.old}")
    text = text[:first.start()] + "\n" + declarations + text[first.start() + 1:]
    # A spare input that the patch leaves open stays on its low tie.
    masters = read_cells([])
    lines = []
    for cell in patch["cells"]:
        pins = dict(cell["pins"])
        for pin, direction in masters[cell["master"]].pins.items():
            if direction == "input" and pin not in pins and cell["type"] != "flop":
                pins[pin] = "1'b0"
        if cell["type"] == "flop":
            pins.update({"CLK": clock[cell["name"]], "SE": "1'b0", "SI": "1'b0"})
        connections = ", ".join(f".{pin}({verilog_net(net)})" for pin, net in sorted(pins.items()))
        lines.append(f"  {cell['master']} {verilog_net(cell['name'])} ({connections});")
    position = text.rindex("endmodule")
    text = text[:position] + "\n".join(lines) + "\n" + text[position:]
    open(options.patched, "w").write(text)
    print(f"spare_patch: {len(patch['cells'])} cells and {len(patch['rewire'])} rewired pins in {options.patched}")


def verilog_net(name):
    if name in CONSTANTS or re.match(r"^[A-Za-z_][A-Za-z0-9_]*$", name):
        return name
    bus = re.match(r"^([A-Za-z_][A-Za-z0-9_]*)\[(\d+)\]$", name)
    if bus:
        return name
    return "\\" + name + " "


# Pin moves of a hand-mapped module: each row moves a release pin from the net it was on to an
# output of the module.
def read_moves(path):
    rows = []
    with open(path) as handle:
        lines = [line.rstrip("\n") for line in handle if line.strip() and not line.startswith("#")]
    if not lines or lines[0].split("\t") != ["instance", "pin", "was", "port"]:
        raise PatchError(f"{path}: the first line must be the header instance, pin, was, port")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 4 or not all(fields):
            raise PatchError(f"{path}:{number}: four tab-separated fields wanted: {line!r}")
        rows.append(fields)
    if not rows:
        raise PatchError(f"{path}: no moves")
    return rows


# PORTS
# A module mapped by hand must have the cone's ports, each in the same direction.
def check_ports(options):
    if options.moves:
        options.extra_output = list(options.extra_output) + [row[3] for row in read_moves(options.moves)]
    def ports(path):
        text = re.sub(r"//[^\n]*", "", open(path).read())
        return {name: kind for kind, names in re.findall(r"^\s*(input|output)\s+([^;]+);", text, re.M)
                for name in re.split(r"\s*,\s*", names.strip())}
    cone, mapped = ports(options.cone), ports(options.mapped)
    extra = {name: kind for name, kind in mapped.items() if name not in cone}
    for name, kind in extra.items():
        if kind == "input" and not name.startswith("old_") or kind == "output" and name not in options.extra_output:
            raise PatchError(f"{options.mapped}: port {name} is neither an old net nor a listed extra output")
    mapped = {name: kind for name, kind in mapped.items() if name in cone}
    if cone != mapped:
        differ = sorted(set(cone.items()) ^ set(mapped.items()))
        raise PatchError(f"{options.mapped} and {options.cone} differ in ports: {differ[:6]}")
    print(f"spare_patch: {options.mapped} has the cone's {len(cone)} ports")


# BARRED CELLS
# Every cell of the given libraries but the plan's spare masters of the level and the tie.
def write_barred(options):
    plan = json.load(open(options.plan))["levels"][options.level]
    allowed = {entry["master"] for entry in plan["group"]} | set(options.allow)
    names = set()
    for path in options.lib:
        names |= set(read_cell_names(path))
    if not names:
        raise PatchError("no cells in the libraries")
    print(" ".join(sorted(names - allowed)))


def read_cell_names(path):
    import gzip
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return re.findall(r"^\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)", handle.read(), re.M)


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    ports = sub.add_parser("ports")
    ports.add_argument("--cone", required=True)
    ports.add_argument("--mapped", required=True)
    ports.add_argument("--extra-output", action="append", default=[], help="an output that --rewire connects")
    ports.add_argument("--moves", default=None, help="pin moves of a hand-mapped module (instance, pin, was, port)")
    barred = sub.add_parser("barred")
    barred.add_argument("--plan", required=True)
    barred.add_argument("--level", default="pacer")
    barred.add_argument("--allow", action="append", default=[])
    barred.add_argument("--lib", action="append", default=[])
    cone = sub.add_parser("cone")
    cone.add_argument("--old", required=True)
    cone.add_argument("--new", required=True)
    cone.add_argument("--top", required=True)
    cone.add_argument("--lib", action="append", default=[])
    cone.add_argument("--anchor", action="append", default=[], help="net of the new netlist found in the old one")
    cone.add_argument("--replace", action="append", default=[], help="NEW=ANCHOR: NEW takes the loads of ANCHOR")
    cone.add_argument("--extend", action="append", default=[],
                      help="OLD=NEW: the old net's loads take the OR of it and the new netlist's net NEW")
    cone.add_argument("--clock-register", action="append", default=[], help="NEW_REGISTER=OLD_REGISTER")
    cone.add_argument("--late-anchor", action="append", default=[], help="NAME[=PS]: an anchor that arrives late")
    cone.add_argument("--late-old", action="append", default=[], help="OLD=PS: arrival of an extended old net")
    cone.add_argument("--extend-output-delay", type=float, default=0.0, help="ps after the extended net's arrival")
    cone.add_argument("--prefer", action="append", default=[], help="an old net to bind where it matches")
    cone.add_argument("--sdc", default=None, help="constraints of the mapping, late inputs last")
    cone.add_argument("--period", type=float, default=1250.0, help="ps")
    cone.add_argument("--spare-prefix", default="spare_")
    cone.add_argument("--module", default="spare_logic")
    cone.add_argument("--words", type=int, default=256)
    cone.add_argument("--seed", type=int, default=1)
    cone.add_argument("--verilog", required=True)
    cone.add_argument("--map", required=True)
    spares = sub.add_parser("spares")
    spares.add_argument("--map", required=True)
    spares.add_argument("--mapped", required=True, help="the cone module mapped onto the spare masters")
    spares.add_argument("--plan", required=True)
    spares.add_argument("--level", default="pacer")
    spares.add_argument("--prefix", default="eco3")
    spares.add_argument("--extra-input", action="append", default=[], help="PORT=OLDNET for a hand-mapped module")
    spares.add_argument("--rewire", action="append", default=[], help="PORT=INSTANCE/PIN/WAS for a hand-mapped module")
    spares.add_argument("--moves", default=None, help="pin moves of a hand-mapped module (instance, pin, was, port)")
    spares.add_argument("--old-ports", action="store_true", help="an input old_NET of a hand-mapped module reads NET")
    spares.add_argument("--weight", action="append", default=[], help="NET=N: the mapping counts the net N times")
    spares.add_argument("--output", required=True)
    apply = sub.add_parser("apply")
    apply.add_argument("--old", required=True)
    apply.add_argument("--top", required=True)
    apply.add_argument("--patch", required=True)
    apply.add_argument("--patched", required=True)
    apply.add_argument("--prefix", default="eco3", help="the patch's new nets begin with PREFIX_")
    options = parser.parse_args()
    try:
        {"cone": write_cone, "spares": write_spares, "apply": write_applied, "barred": write_barred,
         "ports": check_ports}[options.command](options)
    except (PatchError, OSError, KeyError, ValueError) as error:
        sys.exit(f"spare_patch.py: {error}")


if __name__ == "__main__":
    main()
