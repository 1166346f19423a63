#!/usr/bin/env python3
import argparse
import glob
import gzip
import json
import os
import re
import sys
import time

import numpy as np

# Scan pins and ports carry no function: the chains are stitched again after the patch.
SCAN_PINS = {"SE", "SI", "scan_en", "scan_in"}
SCAN_PORTS = {"scan_out"}
CONSTANT_NETS = {"1'b0": 0, "1'b1": 1}


def register_key(name):
    return "register:" + name


def log(message):
    print(f"[{time.time() - START:7.1f} s] {message}", file=sys.stderr, flush=True)


# LIBERTY

class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}              # pin -> direction
        self.functions = {}         # output pin -> Liberty expression
        self.clock_pins = set()
        self.flip_flops = []        # (state, inverse state, next_state, clocked_on, clear, preset)
        self.has_latch = False
        self.clock_gate = False
        self.gate_enable = None
        self.gate_test = None
        self.gate_clock = None
        self.gate_output = None

    @property
    def kind(self):
        if self.clock_gate:
            return "clock_gate"
        if self.flip_flops or self.has_latch:
            return "register"
        outputs = [pin for pin, direction in self.pins.items() if direction == "output"]
        if outputs and all(pin in self.functions for pin in outputs):
            return "logic"
        if not self.pins:
            return "physical"
        return "macro"


GROUP_LINE = re.compile(r'^\s*(\w+)\s*\(\s*"?([^"()]*?)"?\s*\)\s*\{')
ATTRIBUTE_LINE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*?)"?\s*;')


def read_liberty(path, cells):
    opener = gzip.open if path.endswith(".gz") else open
    stack = []
    cell = None
    with opener(path, "rt") as stream:
        for line in stream:
            opens = line.count("{")
            closes = line.count("}")
            group = GROUP_LINE.match(line) if opens else None
            if group:
                kind, name = group.group(1), group.group(2).strip()
                stack.append((kind, name))
                opens -= 1
                if kind == "cell":
                    cell = Cell(name)
                    cells[name] = cell
                elif cell is not None and len(stack) >= 2 and stack[-2][0] == "cell":
                    if kind in ("pin", "bus"):
                        cell.pins[name] = None
                    elif kind == "ff":
                        state, inverse = [part.strip() for part in name.split(",")]
                        cell.flip_flops.append({"state": state, "inverse": inverse})
                    elif kind in ("latch", "ff_bank", "latch_bank"):
                        cell.has_latch = True
            stack.extend([("", "")] * opens)
            if cell is not None and len(stack) >= 2:
                attribute = ATTRIBUTE_LINE.match(line)
                if attribute:
                    key, value = attribute.group(1), attribute.group(2).strip()
                    kind, name = stack[-1]
                    parent = stack[-2][0]
                    if parent == "cell" and kind in ("pin", "bus"):
                        if key == "direction":
                            cell.pins[name] = value
                        elif key == "function":
                            cell.functions[name] = value
                        elif key == "clock" and value == "true":
                            cell.clock_pins.add(name)
                        elif key == "clock_gate_enable_pin" and value == "true":
                            cell.gate_enable = name
                        elif key == "clock_gate_test_pin" and value == "true":
                            cell.gate_test = name
                        elif key == "clock_gate_clock_pin" and value == "true":
                            cell.gate_clock = name
                        elif key == "clock_gate_out_pin" and value == "true":
                            cell.gate_output = name
                    elif parent == "cell" and kind == "ff":
                        cell.flip_flops[-1][key] = value
                    elif kind == "cell" and key == "clock_gating_integrated_cell":
                        cell.clock_gate = True
            for _ in range(closes):
                if stack:
                    kind, _name = stack.pop()
                    if kind == "cell":
                        cell = None


# Liberty expressions become Python expressions over numpy words.
EXPRESSION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'*&+|^()])")


def liberty_to_python(text):
    tokens = EXPRESSION_TOKEN.findall(text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        terms = [parse_xor()]
        while peek() in ("+", "|"):
            take()
            terms.append(parse_xor())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    def parse_xor():
        terms = [parse_and()]
        while peek() == "^":
            take()
            terms.append(parse_and())
        return terms[0] if len(terms) == 1 else "(" + " ^ ".join(terms) + ")"

    def parse_and():
        terms = [parse_unary()]
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            terms.append(parse_unary())
        return terms[0] if len(terms) == 1 else "(" + " & ".join(terms) + ")"

    def parse_unary():
        token = take()
        if token == "!":
            result = "(~" + parse_unary() + ")"
        elif token == "(":
            result = parse_or()
            take()
        elif token == "0":
            result = "ZERO"
        elif token == "1":
            result = "ONES"
        else:
            result = "v_" + token
        while peek() == "'":
            take()
            result = "(~" + result + ")"
        return result

    return parse_or()


def compile_function(text, inputs):
    body = liberty_to_python(text)
    arguments = ", ".join("v_" + name for name in inputs)
    return eval(f"lambda ZERO, ONES, {arguments}: {body}" if inputs else f"lambda ZERO, ONES: {body}")


def expression_pins(text):
    return sorted({token for token in EXPRESSION_TOKEN.findall(text)
                   if re.match(r"[A-Za-z_]", token)})


class CellModel:
    """What the patch needs of a master: its pins by role and its output functions."""

    def __init__(self, cell):
        self.cell = cell
        self.kind = cell.kind
        self.name = cell.name
        self.inputs = [pin for pin, direction in cell.pins.items() if direction == "input"]
        self.outputs = [pin for pin, direction in cell.pins.items() if direction == "output"]
        self.evaluators = {}
        self.data_pin = None
        self.control_pins = []
        self.output_inverted = {}
        if self.kind == "logic":
            for pin in self.outputs:
                used = [name for name in expression_pins(cell.functions[pin]) if name in self.inputs]
                self.evaluators[pin] = (used, compile_function(cell.functions[pin], used))
        elif self.kind == "register":
            self.model_register()

    def model_register(self):
        cell = self.cell
        if cell.has_latch or len(cell.flip_flops) != 1:
            self.kind = "unsupported"
            return
        flip_flop = cell.flip_flops[0]
        next_pins = expression_pins(flip_flop["next_state"])
        data = [pin for pin in next_pins if pin not in SCAN_PINS]
        if len(data) != 1:
            self.kind = "unsupported"
            return
        self.data_pin = data[0]
        for key in ("clear", "preset"):
            if key in flip_flop:
                self.control_pins += [pin for pin in expression_pins(flip_flop[key]) if pin in self.inputs]
        # The register's value is the data it took; each output is that value or its complement.
        next_state = compile_function(flip_flop["next_state"], next_pins)
        probe = np.array([0, 1], dtype=np.uint8)
        arguments = {pin: (probe if pin == self.data_pin else np.zeros(2, np.uint8)) for pin in next_pins}
        state = next_state(np.uint8(0), np.uint8(1), *[arguments[pin] for pin in next_pins]) & 1
        for pin in self.outputs:
            function = cell.functions.get(pin, "")
            names = expression_pins(function)
            values = {flip_flop["state"]: state, flip_flop["inverse"]: state ^ 1}
            if not function or any(name not in values for name in names):
                self.kind = "unsupported"
                return
            output = compile_function(function, names)(np.uint8(0), np.uint8(1), *[values[name] for name in names]) & 1
            if list(output) == [0, 1]:
                self.output_inverted[pin] = False
            elif list(output) == [1, 0]:
                self.output_inverted[pin] = True
            else:
                self.kind = "unsupported"
                return


# NETLIST

NETLIST_TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")


class Instance:
    __slots__ = ("name", "master", "pins")

    def __init__(self, name, master, pins):
        self.name = name
        self.master = master
        self.pins = pins            # pin -> list of nets, most significant first


class Netlist:
    def __init__(self, path, top):
        self.path = path
        self.top = top
        self.port_order = []
        self.ports = {}             # name -> (direction, range text or None)
        self.buses = {}             # name -> list of bit names, most significant first
        self.wires = []
        self.instances = {}
        self.assigns = []           # (target, source)
        self.read(path)

    def read(self, path):
        with open(path) as stream:
            text = stream.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        tokens = []
        for match in NETLIST_TOKEN.finditer(text):
            escaped, identifier, constant, number, symbol = match.groups()
            tokens.append(escaped or identifier or constant or number or symbol)
        self.tokens = tokens
        self.position = 0
        self.parse_module()
        del self.tokens

    def peek(self):
        return self.tokens[self.position]

    def take(self, expected=None):
        token = self.tokens[self.position]
        if expected is not None and token != expected:
            sys.exit(f"eco_patch.py: {self.path}: expected {expected!r}, found {token!r} "
                     f"at token {self.position}")
        self.position += 1
        return token

    def parse_module(self):
        while self.take() != "module":
            pass
        name = self.take()
        if name != self.top:
            sys.exit(f"eco_patch.py: {self.path} starts with module {name}, not {self.top}")
        self.take("(")
        while self.peek() != ")":
            token = self.take()
            if token != ",":
                self.port_order.append(token)
        self.take(")")
        self.take(";")
        while True:
            token = self.take()
            if token == "endmodule":
                return
            if token in ("input", "output", "inout", "wire"):
                self.parse_declaration(token)
            elif token == "assign":
                target = self.parse_expression()
                self.take("=")
                source = self.parse_expression()
                self.take(";")
                for target_bit, source_bit in zip(target, source):
                    self.assigns.append((target_bit, source_bit))
            else:
                self.parse_instance(token)

    def parse_declaration(self, kind):
        width = None
        if self.peek() == "wire":
            self.take()
        if self.peek() == "[":
            self.take()
            most = int(self.take())
            self.take(":")
            least = int(self.take())
            self.take("]")
            width = (most, least)
        names = []
        while True:
            names.append(self.take())
            if self.take() == ";":
                break
        for name in names:
            if width:
                step = -1 if width[0] >= width[1] else 1
                self.buses[name] = [f"{name}[{index}]" for index in range(width[0], width[1] + step, step)]
            if kind == "wire":
                self.wires.append(name)
            else:
                self.ports[name] = (kind, width)

    def parse_expression(self):
        token = self.take()
        if token == "{":
            bits = []
            while True:
                bits += self.parse_expression()
                if self.take() == "}":
                    return bits
        if token in CONSTANT_NETS:
            return [token]
        if "'" in token:
            size, value = token.split("'")
            value = bin(int(value[1:], {"b": 2, "h": 16, "d": 10}[value[0].lower()]))[2:]
            return ["1'b" + bit for bit in value.zfill(int(size))[-int(size):]]
        if self.peek() == "[":
            self.take()
            most = int(self.take())
            if self.peek() == ":":
                self.take()
                least = int(self.take())
                self.take("]")
                step = -1 if most >= least else 1
                return [f"{token}[{index}]" for index in range(most, least + step, step)]
            self.take("]")
            return [f"{token}[{most}]"]
        if token in self.buses:
            return list(self.buses[token])
        return [token]

    def parse_instance(self, master):
        if self.peek() == "#":
            depth = 0
            while True:
                token = self.take()
                depth += token == "("
                depth -= token == ")"
                if depth == 0 and token == ")":
                    break
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            if self.peek() == ",":
                self.take()
                continue
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = [] if self.peek() == ")" else self.parse_expression()
            self.take(")")
        self.take(")")
        self.take(";")
        self.instances[name] = Instance(name, master, pins)

    def port_bits(self, name):
        return self.buses.get(name, [name])


def pin_bits(instance, pin):
    """(pin key, net) for each bit: a bus pin gives name[index], counted from zero at the right."""
    nets = instance.pins[pin]
    if len(nets) == 1:
        return [(pin, nets[0])]
    width = len(nets)
    return [(f"{pin}[{width - 1 - position}]", net) for position, net in enumerate(nets)]


# DESIGN GRAPH

class Design:
    """One netlist with its drivers, loads, sources and endpoints, as the simulator sees it."""

    def __init__(self, netlist, models):
        self.netlist = netlist
        self.models = models
        self.driver = {}            # net -> (instance, pin) or ("<port>", name) or ("<assign>", source)
        self.loads = {}             # net -> list of (instance, pin key)
        self.sources = {}           # net -> source key, shared by both designs
        self.endpoints = {}         # endpoint key -> net
        self.register_names = set()
        self.clock_gate_names = set()
        self.macro_names = set()
        self.build()

    def model(self, instance):
        model = self.models.get(instance.master)
        if model is None:
            if any(instance.pins.values()):
                sys.exit(f"eco_patch.py: no Liberty cell {instance.master} for {instance.name}")
            return None
        return model

    def build(self):
        netlist = self.netlist
        for name, (direction, _width) in netlist.ports.items():
            for bit in netlist.port_bits(name):
                if direction == "input":
                    self.driver[bit] = ("<port>", bit)
                    self.sources[bit] = "input:" + bit
                elif name not in SCAN_PORTS:
                    self.loads.setdefault(bit, []).append(("<port>", bit))
                    self.endpoints["output:" + bit] = bit
        for target, source in netlist.assigns:
            self.driver[target] = ("<assign>", source)
            self.loads.setdefault(source, []).append(("<assign>", target))
        for instance in netlist.instances.values():
            model = self.model(instance)
            if model is None:
                continue
            if model.kind == "unsupported":
                sys.exit(f"eco_patch.py: {instance.name} uses {instance.master}, which the patch can't model")
            if model.kind == "register":
                self.register_names.add(instance.name)
            elif model.kind == "clock_gate":
                self.clock_gate_names.add(instance.name)
            elif model.kind == "macro":
                self.macro_names.add(instance.name)
            for pin in instance.pins:
                direction = model.cell.pins.get(pin)
                if direction is None:
                    sys.exit(f"eco_patch.py: {instance.master} has no pin {pin} ({instance.name})")
                for key, net in pin_bits(instance, pin):
                    if direction == "output":
                        if net in self.driver:
                            sys.exit(f"eco_patch.py: net {net} has several drivers")
                        self.driver[net] = (instance.name, key)
                        if model.kind == "macro":
                            self.sources[net] = f"macro:{instance.name}/{key}"
                    else:
                        self.loads.setdefault(net, []).append((instance.name, key))
                        if pin in SCAN_PINS or pin in model.cell.clock_pins:
                            continue
                        if model.kind == "register" and (pin == model.data_pin or pin in model.control_pins):
                            self.endpoints[f"{instance.name}/{key}"] = net
                        elif model.kind == "clock_gate" and pin == model.cell.gate_enable:
                            self.endpoints[f"{instance.name}/{key}"] = net
                        elif model.kind == "macro":
                            self.endpoints[f"{instance.name}/{key}"] = net
        self.find_clock_nets()

    def find_clock_nets(self):
        """Nets from the clock ports to the clock pins, through buffers, inverters and clock gates."""
        clock_nets = set()
        pending = []
        for instance in self.netlist.instances.values():
            model = self.model(instance)
            if model is None:
                continue
            for pin in model.cell.clock_pins | ({model.cell.gate_clock} if model.kind == "clock_gate" else set()):
                if pin in instance.pins:
                    pending += instance.pins[pin]
        while pending:
            net = pending.pop()
            if net in clock_nets:
                continue
            clock_nets.add(net)
            driver = self.driver.get(net)
            if driver is None or driver[0] == "<port>":
                continue
            if driver[0] == "<assign>":
                pending.append(driver[1])
                continue
            instance = self.netlist.instances[driver[0]]
            model = self.models[instance.master]
            if model.kind == "clock_gate":
                pending += instance.pins[model.cell.gate_clock]
            elif model.kind == "logic" and len(model.inputs) == 1:
                pending += instance.pins[model.inputs[0]]
        self.clock_nets = clock_nets



# SIMULATION

class Simulation:
    """Bit-parallel values of every net over the same random states in both designs."""

    def __init__(self, source_keys, words, seed):
        self.words = words
        self.zero = np.zeros(words, np.uint64)
        self.ones = ~self.zero
        keys = sorted(source_keys)
        self.row = {key: index for index, key in enumerate(keys)}
        generator = np.random.default_rng(seed)
        # Each source takes a bias for each word of 64 states: even, rare or common ones. In half
        # of the words every bit of a bus or register array shares its bias, so that a counter
        # reaches all ones or a compare of two buses comes true often enough to be seen.
        thresholds = np.array([128, 128, 128, 32, 224, 8, 248, 1, 255], np.uint8)
        group_names = [re.sub(r"\[\d+\]|\$.*", "", key) for key in keys]
        group_index = {name: index for index, name in enumerate(sorted(set(group_names)))}
        groups = np.array([group_index[name] for name in group_names])
        self.values = np.empty((len(keys), words), np.uint64)
        block = 64
        for first in range(0, words, block):
            count = min(block, words - first)
            own_bias = thresholds[generator.integers(0, len(thresholds), (len(keys), count))]
            group_bias = thresholds[generator.integers(0, len(thresholds), (len(group_index), count))][groups]
            shared = generator.random(count) < 0.5
            bias = np.where(shared[None, :], group_bias, own_bias)
            draws = generator.integers(0, 256, (len(keys), count, 64), dtype=np.uint8)
            bits = draws < bias[:, :, None]
            packed = np.packbits(bits, axis=2, bitorder="little")
            self.values[:, first:first + count] = packed.reshape(len(keys), count * 8).view(np.uint64)

    def source(self, key):
        return self.values[self.row[key]]

    def run(self, design):
        netlist = design.netlist
        signature = {}
        for net, key in design.sources.items():
            signature[net] = self.source(key)
        for name in design.register_names:
            instance = netlist.instances[name]
            model = design.models[instance.master]
            value = self.source(register_key(name))
            for pin, inverted in model.output_inverted.items():
                for net in instance.pins.get(pin, []):
                    signature[net] = ~value if inverted else value
        for name in design.clock_gate_names:
            instance = netlist.instances[name]
            for net in instance.pins.get(design.models[instance.master].cell.gate_output, []):
                signature[net] = self.zero
        for net in CONSTANT_NETS:
            signature[net] = self.ones if CONSTANT_NETS[net] else self.zero

        # Logic in order of readiness, so that every input is known before its gate.
        waiting = {}
        ready = []
        users = {}
        for instance in netlist.instances.values():
            model = design.models.get(instance.master)
            if model is None or model.kind != "logic":
                continue
            inputs = {net for pin in model.inputs for net in instance.pins.get(pin, [])}
            unknown = [net for net in inputs if net not in signature]
            waiting[instance.name] = len(unknown)
            for net in unknown:
                users.setdefault(net, []).append(instance.name)
            if not unknown:
                ready.append(instance.name)
        pending_assigns = {}
        for target, source in netlist.assigns:
            pending_assigns.setdefault(source, []).append(target)

        def settle(net):
            for target in pending_assigns.get(net, []):
                signature[target] = signature[net]
                settle(target)
            for user in users.get(net, []):
                waiting[user] -= 1
                if waiting[user] == 0:
                    ready.append(user)

        for net in list(signature):
            for target in pending_assigns.get(net, []):
                signature[target] = signature[net]
                settle(target)
        order = []
        while ready:
            name = ready.pop()
            order.append(name)
            instance = netlist.instances[name]
            model = design.models[instance.master]
            for pin, (used, evaluate) in model.evaluators.items():
                arguments = [signature[instance.pins[input_pin][0]] if instance.pins.get(input_pin)
                             else self.zero for input_pin in used]
                value = evaluate(self.zero, self.ones, *arguments)
                for net in instance.pins.get(pin, []):
                    signature[net] = value
                    settle(net)
        stuck = [name for name, count in waiting.items() if count > 0]
        if stuck:
            undriven = sorted({net for name in stuck for net in users if name in users[net]
                               and net not in design.driver})[:5]
            sys.exit(f"eco_patch.py: {len(stuck)} gates never settle (a loop, or undriven nets such as "
                     f"{undriven}) in {netlist.path}")
        design.signature = signature
        design.order = order


BIT_COUNT = np.array([bin(value).count("1") for value in range(256)], np.uint8)


def popcount(words):
    return int(BIT_COUNT[words.view(np.uint8)].sum(dtype=np.int64))


# PATCH

class Patch:
    def __init__(self, old, new, models, options, banned, forced):
        self.banned = banned        # (new net, old net) pairs that a check found unequal
        self.forced = forced        # endpoints that a check found changed
        self.old = old
        self.new = new
        self.models = models
        self.prefix = options.prefix
        self.inverter = options.inverter
        self.buffer = options.buffer
        self.detached_drivers = set()
        self.patterns = old.signature[next(iter(old.sources))].size * 64
        self.minority = max(16, int(self.patterns * options.minority))
        self.instances = {}         # new instance name -> Instance
        self.new_nets = []
        self.connections = []       # (instance, pin key, old net, new net)
        self.realized = {}          # new-design net -> old-design net
        self.inverted = {}          # old net -> new net with its complement
        self.reused = {}            # new-design net -> (old net, inverted)
        self.new_registers = []
        self.count = 0
        self.signature = dict(old.signature)   # old nets, with the cuts applied
        self.cuts = []              # (old net, new net, inverted)
        self.excluded = set()       # old nets that the cuts' own logic must not reuse
        self.index_old_nets()

    def fresh_name(self, kind):
        self.count += 1
        return f"{self.prefix}_{kind}{self.count}"

    def fresh_net(self):
        name = self.fresh_name("n")
        self.new_nets.append(name)
        return name

    def near_constant(self, words):
        ones = popcount(words)
        return ones < self.minority or self.patterns - ones < self.minority

    def index_old_nets(self):
        """Old nets that may stand for a new net, by their words."""
        old = self.old
        removed = set(old.register_names) - set(self.new.register_names)
        tainted = set()
        for name in removed:
            for net in self.output_nets(old, name):
                tainted.add(net)
        level = {net: 0 for net in self.signature}
        for name in old.order:
            instance = old.netlist.instances[name]
            model = self.models[instance.master]
            inputs = [net for pin in model.inputs for net in instance.pins.get(pin, [])]
            depth = 1 + max((level.get(net, 0) for net in inputs), default=0)
            dirty = any(net in tainted for net in inputs)
            for pin in model.outputs:
                for net in instance.pins.get(pin, []):
                    level[net] = depth
                    if dirty:
                        tainted.add(net)
        self.old_level = level
        self.candidates = {}
        for net, words in self.signature.items():
            if net in old.clock_nets or net in tainted or net in CONSTANT_NETS:
                continue
            driver = old.driver.get(net)
            if driver is None:
                continue
            if driver[0] not in ("<port>", "<assign>"):
                model = self.models[old.netlist.instances[driver[0]].master]
                if model.kind == "clock_gate":
                    continue
            if self.near_constant(words):
                continue
            self.candidates.setdefault(words.tobytes(), []).append(net)
        for key, nets in self.candidates.items():
            nets.sort(key=self.preference)

    def preference(self, net):
        # Register outputs first, then the shallowest logic. A port's own net comes last,
        # so that new gates share the input buffer that the layout already has.
        driver = self.old.driver[net]
        is_port = driver[0] in ("<port>", "<assign>")
        return (is_port, self.old_level.get(net, 0), net)

    @staticmethod
    def output_nets(design, name):
        instance = design.netlist.instances[name]
        model = design.models[instance.master]
        return [net for pin in model.outputs for net in instance.pins.get(pin, [])]

    def find_old_net(self, net, words):
        for key, inverted in ((words.tobytes(), False), ((~words).tobytes(), True)):
            for old_net in self.candidates.get(key, []):
                if (net, old_net) not in self.banned and old_net not in self.excluded:
                    return old_net, inverted
        return None, False

    def invert(self, old_net):
        if old_net not in self.inverted:
            output = self.fresh_net()
            name = self.fresh_name("g")
            self.instances[name] = Instance(name, self.inverter, {"A": [old_net], "Y": [output]})
            self.inverted[old_net] = output
        return self.inverted[old_net]

    def realize(self, net):
        """An old-design net, old or added, with the function of this new-design net."""
        if net in self.realized:
            return self.realized[net]
        if net in CONSTANT_NETS:
            return net
        new = self.new
        driver = new.driver.get(net)
        if driver is None:
            sys.exit(f"eco_patch.py: net {net} of the new netlist has no driver")
        words = new.signature[net]
        result = None
        if driver[0] == "<assign>":
            result = self.realize(driver[1])
        elif driver[0] == "<port>":
            old_net, inverted = self.find_old_net(net, words)
            result = old_net if old_net and not inverted else net
        else:
            instance = new.netlist.instances[driver[0]]
            model = self.models[instance.master]
            if model.kind == "register":
                result = self.register_output(instance, driver[1])
            elif model.kind == "macro":
                result = self.old_pin_net(driver[0], driver[1])
            elif model.kind == "clock_gate":
                sys.exit(f"eco_patch.py: gated clock {net} reaches logic in the new netlist")
            else:
                if not self.near_constant(words):
                    old_net, inverted = self.find_old_net(net, words)
                    if old_net is not None:
                        self.reused[net] = (old_net, inverted)
                        result = self.invert(old_net) if inverted else old_net
                if result is None:
                    result = self.copy_gate(instance)[driver[1]]
        self.realized[net] = result
        return result

    def old_pin_net(self, instance_name, key):
        instance = self.old.netlist.instances.get(instance_name)
        if instance is None:
            sys.exit(f"eco_patch.py: {instance_name} is missing from the old netlist")
        pin = key.split("[")[0]
        for bit_key, net in pin_bits(instance, pin):
            if bit_key == key:
                return net
        sys.exit(f"eco_patch.py: no pin {key} on {instance_name} in the old netlist")

    def register_output(self, instance, pin):
        name = instance.name
        if name in self.old.register_names:
            old_instance = self.old.netlist.instances[name]
            old_model = self.models[old_instance.master]
            wanted = self.models[instance.master].output_inverted[pin]
            for old_pin, inverted in old_model.output_inverted.items():
                if inverted == wanted and old_instance.pins.get(old_pin):
                    return old_instance.pins[old_pin][0]
            for old_pin, inverted in old_model.output_inverted.items():
                if old_instance.pins.get(old_pin):
                    return self.invert(old_instance.pins[old_pin][0])
            sys.exit(f"eco_patch.py: register {name} drives nothing in the old netlist")
        if name not in self.instances:
            pins = {}
            for output in self.models[instance.master].outputs:
                if instance.pins.get(output):
                    pins[output] = [self.fresh_net()]
                    self.realized[instance.pins[output][0]] = pins[output][0]
            self.instances[name] = Instance(name, instance.master, pins)
            self.new_registers.append(name)
        return self.instances[name].pins[pin][0]

    def copy_gate(self, instance):
        model = self.models[instance.master]
        name = self.fresh_name("g")
        outputs = {}
        pins = {}
        for pin in model.outputs:
            if instance.pins.get(pin):
                new_net = instance.pins[pin][0]
                outputs[pin] = self.realized.get(new_net) or self.fresh_net()
                self.realized[new_net] = outputs[pin]
                pins[pin] = [outputs[pin]]
        self.instances[name] = Instance(name, instance.master, pins)
        for pin in model.inputs:
            if instance.pins.get(pin):
                pins[pin] = [self.realize(instance.pins[pin][0])]
        return outputs

    def clock_net(self, net):
        """The old design's clock for a new register: a clock port, or a clock gate of the same name."""
        driver = self.new.driver.get(net)
        if driver is None:
            sys.exit(f"eco_patch.py: clock net {net} has no driver in the new netlist")
        if driver[0] == "<port>":
            return net
        if driver[0] == "<assign>":
            return self.clock_net(driver[1])
        instance = self.new.netlist.instances[driver[0]]
        model = self.models[instance.master]
        if model.kind == "logic" and len(model.inputs) == 1 and model.outputs[0] in instance.pins:
            # A clock buffer of synthesis: the tree takes its place.
            return self.clock_net(instance.pins[model.inputs[0]][0])
        if model.kind != "clock_gate":
            sys.exit(f"eco_patch.py: clock {net} of the new netlist comes from {instance.master}")
        if instance.name in self.old.clock_gate_names:
            return self.old_pin_net(instance.name, model.cell.gate_output)
        if instance.name not in self.instances:
            cell = model.cell
            output = self.fresh_net()
            pins = {cell.gate_output: [output]}
            self.instances[instance.name] = Instance(instance.name, instance.master, pins)
            self.new_registers.append(instance.name)
            pins[cell.gate_clock] = [self.clock_net(instance.pins[cell.gate_clock][0])]
            pins[cell.gate_enable] = [self.realize(instance.pins[cell.gate_enable][0])]
            if cell.gate_test and cell.gate_test in instance.pins:
                pins[cell.gate_test] = instance.pins[cell.gate_test]
        return self.instances[instance.name].pins[model.cell.gate_output][0]

    def wire_new_register(self, name):
        source = self.new.netlist.instances[name]
        model = self.models[source.master]
        target = self.instances[name]
        if model.kind == "clock_gate":
            return
        for pin in model.inputs:
            nets = source.pins.get(pin)
            if not nets:
                continue
            if pin in model.cell.clock_pins:
                target.pins[pin] = [self.clock_net(nets[0])]
            elif pin in SCAN_PINS:
                target.pins[pin] = ["1'b0"]
            else:
                target.pins[pin] = [self.realize(nets[0])]

    # CUTS
    # An old net whose fan-out reaches only changed endpoints can take a new function from its
    # loads' side, so that the old logic behind it keeps serving. Each cut is tried on a sample of
    # the states, kept when it brings the changed endpoints closer to the new ones, and the search
    # runs again until no cut helps.
    def reach(self, design, bits):
        masks = {}
        touches_unchanged = set()
        for key, net in design.endpoints.items():
            if key in bits:
                masks[net] = masks.get(net, 0) | bits[key]
            else:
                touches_unchanged.add(net)
        for name in reversed(design.order):
            instance = design.netlist.instances[name]
            model = self.models[instance.master]
            outputs = [net for pin in model.outputs for net in instance.pins.get(pin, [])]
            mask = 0
            touched = False
            for net in outputs:
                mask |= masks.get(net, 0)
                touched = touched or net in touches_unchanged
            for pin in model.inputs:
                for net in instance.pins.get(pin, []):
                    if mask:
                        masks[net] = masks.get(net, 0) | mask
                    if touched:
                        touches_unchanged.add(net)
        return masks, touches_unchanged

    def fanout_gates(self, net):
        old = self.old
        found = set()
        pending = [net]
        while pending:
            current = pending.pop()
            for name, _key in old.loads.get(current, []):
                if name in found or name not in self.order_index:
                    continue
                found.add(name)
                pending += self.output_nets(old, name)
        return sorted(found, key=self.order_index.get)

    def resimulate(self, net, words, width):
        values = {net: words}
        for name in self.fanout_gates(net):
            instance = self.old.netlist.instances[name]
            model = self.models[instance.master]
            for pin, (used, evaluate) in model.evaluators.items():
                arguments = []
                for input_pin in used:
                    nets = instance.pins.get(input_pin)
                    if not nets:
                        arguments.append(np.zeros(width, np.uint64))
                    else:
                        arguments.append(values.get(nets[0], self.signature[nets[0]][:width]))
                zero = np.zeros(width, np.uint64)
                value = evaluate(zero, ~zero, *arguments)
                for output in instance.pins.get(pin, []):
                    values[output] = value
        return values

    def find_cuts(self, options):
        old, new = self.old, self.new
        self.order_index = {name: index for index, name in enumerate(old.order)}
        width = min(options.cut_words, self.patterns // 64)
        new_keys = set()
        for words in new.signature.values():
            new_keys.add(words.tobytes())
        old_keys = set(self.candidates)
        for attempt in range(options.cut_rounds):
            keys = [key for key in self.changed if not key.startswith("output:")]
            bits = {key: 1 << index for index, key in enumerate(keys)}
            old_masks, old_touch = self.reach(old, bits)
            new_masks, _ = self.reach(new, bits)

            by_mask = {}
            for net, mask in new_masks.items():
                driver = new.driver.get(net)
                if driver is None or driver[0] in ("<port>", "<assign>") or net in CONSTANT_NETS:
                    continue
                words = new.signature[net]
                if self.near_constant(words) or words.tobytes() in old_keys or (~words).tobytes() in old_keys:
                    continue
                by_mask.setdefault(mask, []).append(net)
            by_old_mask = {}
            for net, mask in old_masks.items():
                if mask not in by_mask or net in old_touch or net in old.clock_nets:
                    continue
                driver = old.driver.get(net)
                if driver is None or driver[0] in ("<port>", "<assign>") or driver[0] not in self.order_index:
                    continue
                if any(name in ("<port>", "<assign>") or key.split("[")[0] in SCAN_PINS
                       for name, key in old.loads.get(net, [])):
                    continue
                words = self.signature[net]
                if words.tobytes() in new_keys or (~words).tobytes() in new_keys:
                    continue
                by_old_mask.setdefault(mask, []).append(net)

            # A cut's new function differs little from the old one that it replaces, so each old
            # net is tried only with its nearest new nets, and each group with its nearest old nets.
            pairs = []
            for mask, old_nets in by_old_mask.items():
                new_nets = by_mask[mask]
                new_words = np.stack([new.signature[net][:width] for net in new_nets])
                nearest = []
                for old_net in old_nets:
                    differing = BIT_COUNT[(new_words ^ self.signature[old_net][:width]).view(np.uint8)]
                    distances = differing.reshape(len(new_nets), -1).sum(axis=1)
                    distances = np.minimum(distances, width * 64 - distances)
                    for index in np.argsort(distances, kind="stable")[:options.cut_choices]:
                        nearest.append((int(distances[index]), old_net, new_nets[index]))
                nearest.sort(key=lambda item: (item[0], self.old_level.get(item[1], 0), item[1], item[2]))
                pairs += [(old_net, new_net, mask) for _distance, old_net, new_net in nearest[:options.cut_pairs]]
            if not pairs:
                break
            log(f"cut round {attempt + 1}: trying {len(pairs)} pairs")

            scored = []
            for old_net, new_net, mask in pairs:
                before = self.distance({}, bits, mask, width)
                for inverted in (False, True):
                    words = new.signature[new_net][:width]
                    after = self.distance(self.resimulate(old_net, ~words if inverted else words, width),
                                          bits, mask, width)
                    if after < before:
                        scored.append((after - before, after, old_net, new_net, inverted, mask))
            scored.sort(key=lambda item: (item[0], item[1], self.old_level.get(item[2], 0), item[2], item[3]))
            taken = 0
            used_old = {cut[0] for cut in self.cuts}
            for _gain, _after, old_net, new_net, inverted, mask in scored:
                if taken & mask or old_net in used_old:
                    continue
                words = new.signature[new_net]
                values = self.resimulate(old_net, ~words if inverted else words, words.size)
                if self.distance(values, bits, mask, words.size) >= self.distance({}, bits, mask, words.size):
                    continue
                self.signature.update(values)
                self.cuts.append((old_net, new_net, inverted))
                used_old.add(old_net)
                taken |= mask
            log(f"cut round {attempt + 1}: {len(pairs)} pairs tried, {len(self.cuts)} cuts in all")
            if not taken:
                break
            self.index_old_nets()
            old_keys = set(self.candidates)
            self.compare_endpoints()

    def distance(self, values, bits, mask, width):
        """Differing states over the changed endpoints in the mask, with some old nets replaced."""
        total = 0
        for key, bit in bits.items():
            if mask & bit:
                old_net = self.old.endpoints[key]
                total += popcount(values.get(old_net, self.signature[old_net][:width])
                                  ^ self.new.signature[self.new.endpoints[key]][:width])
        return total

    def apply_cuts(self):
        for old_net, _new_net, _inverted in self.cuts:
            self.excluded.add(old_net)
            for name in self.fanout_gates(old_net):
                self.excluded.update(self.output_nets(self.old, name))
        for old_net, new_net, inverted in self.cuts:
            target = self.realize(new_net)
            if inverted:
                target = self.invert(target)
            for name, key in self.old.loads.get(old_net, []):
                self.connections.append((name, key, old_net, target))
        self.excluded = set()

    def tied(self, design, net):
        driver = design.driver.get(net)
        if net in CONSTANT_NETS:
            return True
        if driver is None or driver[0] in ("<port>", "<assign>"):
            return False
        model = self.models[design.netlist.instances[driver[0]].master]
        return model.kind == "logic" and not model.inputs

    def compare_endpoints(self):
        old, new = self.old, self.new
        self.changed = []
        self.unchanged = 0
        for key, new_net in sorted(new.endpoints.items()):
            owner = key.split("/")[0]
            if key.startswith("output:") or owner in old.netlist.instances:
                old_net = old.endpoints.get(key)
                if old_net is None:
                    if owner in old.netlist.instances and owner in new.register_names | new.clock_gate_names \
                            and owner not in old.register_names | old.clock_gate_names:
                        sys.exit(f"eco_patch.py: {owner} is a register in one netlist only")
                    sys.exit(f"eco_patch.py: endpoint {key} is missing from the old netlist")
                # An endpoint that is nearly constant can't be judged and is rebuilt, unless both
                # sides are tied to the same level.
                equal = key not in self.forced and np.array_equal(self.signature[old_net], new.signature[new_net])
                if equal and (not self.near_constant(new.signature[new_net])
                              or self.tied(old, old_net) and self.tied(new, new_net)):
                    self.unchanged += 1
                else:
                    self.changed.append(key)
        self.removed_registers = sorted(set(old.register_names) - set(new.register_names))
        self.removed_clock_gates = sorted(set(old.clock_gate_names) - set(new.clock_gate_names))
        missing = set(new.macro_names) - set(old.macro_names)
        if missing:
            sys.exit(f"eco_patch.py: macros {sorted(missing)} are new, which the patch can't place")

    def build(self):
        new = self.new
        for key in self.changed:
            new_net = new.endpoints[key]
            if key.startswith("output:"):
                self.connect_port(key[len("output:"):], new_net)
                continue
            owner, pin = key.split("/", 1)
            target = self.realize(new_net)
            self.connections.append((owner, pin, self.old_pin_net(owner, pin), target))
        for name in sorted(new.register_names | new.clock_gate_names):
            if name not in self.old.netlist.instances:
                self.register_output_all(name)
        done = set()
        while len(done) < len(self.new_registers):
            for name in list(self.new_registers):
                if name not in done:
                    done.add(name)
                    self.wire_new_register(name)

    def register_output_all(self, name):
        instance = self.new.netlist.instances[name]
        model = self.models[instance.master]
        if model.kind == "clock_gate":
            self.clock_net(instance.pins[model.cell.gate_output][0])
            return
        for pin in model.outputs:
            if instance.pins.get(pin):
                self.register_output(instance, pin)
                return
        if name not in self.instances:
            self.instances[name] = Instance(name, instance.master, {})
            self.new_registers.append(name)

    def connect_port(self, port_bit, new_net):
        """An output port keeps its net; its old driver goes and a copy of the new one drives it."""
        driver = self.new.driver[new_net]
        if driver[0] in ("<port>", "<assign>") or self.models[
                self.new.netlist.instances[driver[0]].master].kind != "logic":
            source = self.realize(new_net)
            name = self.fresh_name("g")
            self.instances[name] = Instance(name, self.buffer, {"A": [source], "Y": [port_bit]})
        else:
            self.realized[new_net] = port_bit
            self.copy_gate(self.new.netlist.instances[driver[0]])
        old_driver = self.old.driver.get(port_bit)
        if old_driver and old_driver[0] not in ("<port>", "<assign>"):
            self.detached_drivers.add(old_driver[0])


# APPLY AND SWEEP

def apply_patch(patch):
    """The old netlist with the edits, the dead logic swept and the scan chains bridged."""
    old = patch.old
    netlist = old.netlist
    instances = dict(netlist.instances)
    pins = {name: {pin: list(nets) for pin, nets in instance.pins.items()} for name, instance in instances.items()}
    for name in patch.detached_drivers:
        for pin, nets in pins[name].items():
            if patch.models[instances[name].master].cell.pins.get(pin) == "output":
                pins[name][pin] = []
    # A pin behind a cut that is also a rebuilt endpoint takes the endpoint's net.
    last = {}
    for connection in patch.connections:
        last[connection[:2]] = connection
    patch.connections = [connection for connection in patch.connections if last[connection[:2]] is connection]
    for owner, key, _old_net, net in patch.connections:
        pin = key.split("[")[0]
        nets = pins[owner][pin]
        position = 0 if len(nets) == 1 else len(nets) - 1 - int(key.split("[")[1].rstrip("]"))
        nets[position] = net
    for name, instance in patch.instances.items():
        instances[name] = instance
        pins[name] = {pin: list(nets) for pin, nets in instance.pins.items()}

    removed = set(patch.removed_registers) | set(patch.removed_clock_gates) | patch.detached_drivers
    kept_registers = []
    driver = {}
    for name, instance in instances.items():
        model = patch.models.get(instance.master)
        if model is None:
            continue
        for pin, nets in pins[name].items():
            if model.cell.pins.get(pin) == "output":
                for net in nets:
                    driver[net] = name
    assign_source = dict(netlist.assigns)

    # Roots: every input of a kept register, clock gate or macro, and every output port.
    # Scan pins are walked last, so that logic which only the chains read is known as such.
    def roots(scan):
        found = []
        for name, instance in instances.items():
            model = patch.models.get(instance.master)
            if model is None or name in removed or model.kind == "logic":
                continue
            for pin, nets in pins[name].items():
                if model.cell.pins.get(pin) != "output" and (pin in SCAN_PINS) == scan:
                    found += nets
        for port, (direction, _width) in netlist.ports.items():
            if direction == "output" and (port in SCAN_PORTS) == scan:
                found += netlist.port_bits(port)
        return found

    def walk(pending, live, scan):
        reached_removed = set()
        while pending:
            net = pending.pop()
            while net in assign_source:
                net = assign_source[net]
            name = driver.get(net)
            if name is None:
                continue
            if name in removed:
                if scan and name not in reached_removed:
                    pending += pins[name].get("SI", [])
                reached_removed.add(name)
                continue
            model = patch.models[instances[name].master]
            if model.kind != "logic" or name in live:
                continue
            live.add(name)
            for input_pin, nets in pins[name].items():
                if model.cell.pins.get(input_pin) != "output":
                    pending += nets
        return reached_removed

    # A removed register that kept logic still reads stays.
    while True:
        live = set()
        needed = walk(roots(False), live, False) - patch.detached_drivers
        if not needed:
            break
        removed -= needed
        kept_registers += sorted(needed)
    chain_only = walk(roots(True), live, True)

    # A removed register that only the scan chains read is bridged from its own scan input.
    bridges = {}
    for name in chain_only:
        data = pins[name].get("SI") or ["1'b0"]
        for pin in patch.models[instances[name].master].outputs:
            for net in pins[name].get(pin, []):
                bridges[net] = data[0]

    def bridged(net):
        while net in bridges:
            net = bridges[net]
        return net

    scan_connections = []
    for name, instance in instances.items():
        model = patch.models.get(instance.master)
        if model is None or name in removed or (model.kind == "logic" and name not in live):
            continue
        for pin, nets in pins[name].items():
            if model.cell.pins.get(pin) == "output":
                continue
            for position, net in enumerate(nets):
                if net in bridges:
                    nets[position] = bridged(net)
                    key = pin if len(nets) == 1 else f"{pin}[{len(nets) - 1 - position}]"
                    scan_connections.append((name, key, net, nets[position]))
    assigns = [(target, bridged(source)) for target, source in netlist.assigns]

    swept = []
    for name, instance in instances.items():
        model = patch.models.get(instance.master)
        if model is not None and model.kind == "logic" and name not in live:
            swept.append(name)
    # Added logic that feeds only logic swept later, behind a cut whose endpoints were rebuilt
    # whole, is dropped with it.
    for name in swept:
        if name in patch.instances:
            del patch.instances[name]
            del instances[name]
    removed_instances = sorted((set(swept) | removed) & set(netlist.instances))
    patch.connections = [connection for connection in patch.connections if connection[0] not in removed_instances]
    patch.new_registers = [name for name in patch.new_registers if name in patch.instances]
    return instances, pins, assigns, removed_instances, scan_connections, kept_registers


# OUTPUT

SIMPLE_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")
BIT_NAME = re.compile(r"^([A-Za-z_][A-Za-z0-9_$]*)\[(\d+)\]$")


def verilog_name(name, buses):
    if SIMPLE_NAME.match(name) or name in CONSTANT_NETS:
        return name
    bit = BIT_NAME.match(name)
    if bit and bit.group(1) in buses:
        return name
    return "\\" + name + " "


def write_netlist(path, netlist, instances, pins, assigns, removed_instances, new_nets):
    buses = netlist.buses
    removed = set(removed_instances)
    used = set()
    for name, instance in instances.items():
        if name not in removed:
            for nets in pins[name].values():
                used.update(nets)
    port_bits = {bit for port in netlist.ports for bit in netlist.port_bits(port)}
    lines = [f"module {netlist.top} ({', '.join(netlist.port_order)});"]
    for name, (direction, width) in netlist.ports.items():
        span = f" [{width[0]}:{width[1]}]" if width else ""
        lines.append(f" {direction}{span} {name};")
    declared = set()
    for net in netlist.wires + new_nets + sorted(used):
        if net in declared or net in port_bits or net in CONSTANT_NETS:
            continue
        declared.add(net)
        if net in buses:
            most, least = BIT_NAME.match(buses[net][0]).group(2), BIT_NAME.match(buses[net][-1]).group(2)
            lines.append(f" wire [{most}:{least}] {net};")
        elif BIT_NAME.match(net) and BIT_NAME.match(net).group(1) in buses:
            continue
        else:
            lines.append(f" wire {verilog_name(net, buses)};")
    lines.append("")
    for name, instance in instances.items():
        if name in removed:
            continue
        connections = []
        for pin, nets in pins[name].items():
            if len(nets) == 1:
                text = verilog_name(nets[0], buses)
            else:
                text = "{" + ", ".join(verilog_name(net, buses) for net in nets) + "}"
            connections.append(f".{pin}({text})")
        lines.append(f" {instance.master} {verilog_name(name, buses)} ({', '.join(connections)});")
    for target, source in assigns:
        lines.append(f" assign {verilog_name(target, buses)} = {verilog_name(source, buses)};")
    lines.append("endmodule")
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def clock_of(model, pins):
    clock_pins = [model.cell.gate_clock] if model.kind == "clock_gate" else sorted(model.cell.clock_pins)
    for pin in clock_pins:
        if pins.get(pin):
            return pins[pin][0]
    return None


def check_patched(path, top, models, new, patch, options, attempt):
    """Simulates the written netlist on fresh states against the new one: endpoints and reused nets."""
    patched = Design(Netlist(path, top), models)
    fresh = Design(new.netlist, models)
    keys = set(patched.sources.values()) | set(fresh.sources.values())
    keys |= {register_key(name) for name in patched.register_names | fresh.register_names}
    simulation = Simulation(keys, options.words, options.seed + 1000 * attempt)
    simulation.run(patched)
    simulation.run(fresh)
    differ = []
    for key, net in fresh.endpoints.items():
        other = patched.endpoints.get(key)
        if other is None:
            sys.exit(f"eco_patch.py: endpoint {key} is missing from the patched netlist")
        if not np.array_equal(patched.signature[other], fresh.signature[net]):
            differ.append(key)
    unequal = set()
    for net, (old_net, _inverted) in patch.reused.items():
        if not np.array_equal(patched.signature[patch.realized[net]], fresh.signature[net]):
            unequal.add((net, old_net))
    return differ, unequal


def main():
    parser = argparse.ArgumentParser(description="Functional patch from a routed netlist to a new synthesized one.")
    parser.add_argument("--old", required=True, help="netlist written from the routed database")
    parser.add_argument("--new", required=True, help="synthesized netlist of the new RTL")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lib", action="append", default=[], help="Liberty of macros and blocks")
    parser.add_argument("--cell-libs", default=None,
                        help="glob of the cell Liberty files (default: the platform's SS libraries)")
    parser.add_argument("--patch", required=True, help="patch.json to write")
    parser.add_argument("--patched", required=True, help="patched netlist to write")
    parser.add_argument("--prefix", default="eco1")
    parser.add_argument("--inverter", default="INVx1_ASAP7_75t_R")
    parser.add_argument("--buffer", default="BUFx2_ASAP7_75t_R")
    parser.add_argument("--words", type=int, default=1024, help="64 random states a word")
    parser.add_argument("--minority", type=float, default=0.002,
                        help="a net whose rarer value shows in fewer states than this share is never reused")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--attempts", type=int, default=8)
    parser.add_argument("--cut-rounds", type=int, default=6, help="0 rebuilds every changed endpoint's cone")
    parser.add_argument("--cut-words", type=int, default=32, help="words of states that rank the cuts")
    parser.add_argument("--cut-choices", type=int, default=2, help="new nets tried for each old net")
    parser.add_argument("--cut-pairs", type=int, default=12, help="pairs tried for each group of endpoints")
    options = parser.parse_args()

    # LIBRARIES
    pattern = options.cell_libs or os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                "platforms/asap7/lib/NLDM/asap7sc7p5t_*_*VT_SS_*.lib*")
    cell_files = sorted(path for path in glob.glob(pattern)
                        if re.search(r"_(L|R|SL)VT_SS_", os.path.basename(path)))
    if not cell_files:
        sys.exit(f"eco_patch.py: no cell libraries match {pattern}")
    cells = {}
    for path in cell_files + options.lib:
        read_liberty(path, cells)
    models = {name: CellModel(cell) for name, cell in cells.items()}
    for name in (options.inverter, options.buffer):
        if name not in models or models[name].kind != "logic":
            sys.exit(f"eco_patch.py: no cell {name}")
    log(f"read {len(cells)} cells from {len(cell_files) + len(options.lib)} libraries")

    # NETLISTS
    old = Design(Netlist(options.old, options.top), models)
    log(f"old netlist: {len(old.netlist.instances)} instances, {len(old.register_names)} registers")
    new = Design(Netlist(options.new, options.top), models)
    log(f"new netlist: {len(new.netlist.instances)} instances, {len(new.register_names)} registers")

    # SIMULATION
    keys = set(old.sources.values()) | set(new.sources.values())
    keys |= {register_key(name) for name in old.register_names | new.register_names}
    simulation = Simulation(keys, options.words, options.seed)
    simulation.run(old)
    simulation.run(new)
    log(f"simulated {options.words * 64} states over {len(keys)} sources")

    # PATCH
    # A check on fresh states follows each attempt. Reused nets that it finds unequal are barred,
    # endpoints that it finds changed are rebuilt, and the patch is made again.
    banned = set()
    forced = set()
    for attempt in range(1, options.attempts + 1):
        patch = Patch(old, new, models, options, banned, forced)
        patch.compare_endpoints()
        log(f"attempt {attempt}: {len(patch.changed)} endpoints changed, {patch.unchanged} unchanged, "
            f"{len(patch.removed_registers)} registers removed")
        if options.cut_rounds:
            patch.find_cuts(options)
            log(f"{len(patch.cuts)} cuts leave {len(patch.changed)} endpoints to rebuild")
        patch.apply_cuts()
        patch.build()
        report = write_patch(patch, options)
        log("patch: " + ", ".join(f"{key} {value}" for key, value in report["summary"].items()))
        differ, unequal = check_patched(options.patched, options.top, models, new, patch, options, attempt)
        if not differ and not unequal:
            log("every endpoint and reused net of the patched netlist agrees with the new one on fresh states")
            return
        log(f"{len(differ)} endpoints and {len(unequal)} reused nets differ on fresh states, "
            f"such as {differ[:3]} {sorted(unequal)[:3]}")
        banned |= unequal
        # Differences that random states rarely reach tend to repeat in every lane of an array,
        # so the endpoints that differ from a missed one only in their indices are rebuilt too.
        missed = {re.sub(r"\[\d+\]", "[]", key) for key in set(differ) - set(patch.changed)}
        forced |= {key for key in new.endpoints if re.sub(r"\[\d+\]", "[]", key) in missed}
    sys.exit(f"eco_patch.py: no patch passed the check in {options.attempts} attempts")


def write_patch(patch, options):
    instances, pins, assigns, removed_instances, scan_connections, kept_registers = apply_patch(patch)
    for name in kept_registers:
        log(f"warning: {name} is gone from the new netlist but still feeds kept logic, so it stays")
    removed_registers = [name for name in patch.removed_registers if name not in kept_registers]
    models = patch.models
    new_registers = list(patch.new_registers)
    added = [name for name in patch.instances if name not in new_registers]
    used_nets = {net for name in patch.instances for nets in pins[name].values() for net in nets}
    new_nets = [net for net in patch.new_nets if net in used_nets]
    report = {
        "old_netlist": os.path.abspath(options.old),
        "new_netlist": os.path.abspath(options.new),
        "summary": {
            "endpoints_changed": len(patch.changed),
            "endpoints_unchanged": patch.unchanged,
            "cells_added": len(added),
            "registers_added": len(new_registers),
            "cells_removed": len(removed_instances) - len(removed_registers),
            "registers_removed": len(removed_registers),
            "cuts": len({cut[0] for cut in patch.cuts
                         if any(connection[2] == cut[0] for connection in patch.connections)}),
            "pins_rewired": len(patch.connections),
            "scan_pins_bridged": len(scan_connections),
            "old_nets_reused": len(patch.reused),
        },
        "remove_instances": removed_instances,
        "add_nets": new_nets,
        "add_instances": [
            {"name": name, "master": patch.instances[name].master,
             "pins": {pin: nets[0] for pin, nets in pins[name].items() if nets}}
            for name in patch.instances],
        "connect": [{"instance": owner, "pin": key, "from": old_net, "to": net}
                    for owner, key, old_net, net in patch.connections],
        "scan_connect": [{"instance": owner, "pin": key, "from": old_net, "to": net}
                         for owner, key, old_net, net in scan_connections],
        "new_flops": [{"name": name, "master": patch.instances[name].master,
                       "clock": clock_of(models[patch.instances[name].master], pins[name])}
                      for name in new_registers],
        "removed_flops": removed_registers,
        "kept_old_registers": kept_registers,
        "changed_endpoints": patch.changed,
    }
    with open(options.patch, "w") as stream:
        json.dump(report, stream, indent=1)
        stream.write("\n")
    write_netlist(options.patched, patch.old.netlist, instances, pins, assigns, removed_instances, new_nets)
    return report


START = time.time()
if __name__ == "__main__":
    sys.setrecursionlimit(100000)
    main()
