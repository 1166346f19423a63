#!/usr/bin/env python3

import argparse
import re
import sys

SCAN_FLOP = re.compile(r"^SDFH\w*_ASAP7_75t_(R|L|SL)$")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_(R|L|SL)$")
INVERTER = re.compile(r"^(CK)?INV\w*_ASAP7_75t_(R|L|SL)$")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_(R|L|SL)$")
TIE = re.compile(r"^TIE(LO|HI)\w*_ASAP7_75t_(R|L|SL)$")
CONSTANT = re.compile(r"^1'[bh][01]$")
SPARE_TIED_PINS = ("CLK", "D", "SI", "SE")
SPARE_USED_PINS = ("CLK", "D")


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = []
        self.instances = {}        # name: (cell, {pin: net})
        self.aliases = {}          # assign left: right
        self.buses = {}            # bus name: bits, most significant first


# NETLIST READER
def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def expand_ports(declaration, buses):
    match = re.match(r"^(?:wire\s+|reg\s+)?(?:\[(\d+):(\d+)\]\s*)?(.*)$", declaration.strip(), re.S)
    high, low, names = match.groups()
    ports = []
    for name in [net_name(n) for n in names.split(",") if n.strip()]:
        if high is None:
            ports.append(name)
        else:
            step = -1 if int(high) >= int(low) else 1
            bits = [f"{name}[{bit}]" for bit in range(int(high), int(low) + step, step)]
            buses[name] = bits
            ports += bits
    return ports


# A bus pin of a block may be joined to a bus, a part select or a concatenation, most significant first.
def expand_connection(module, text):
    text = text.strip()
    if text.startswith("{"):
        bits = []
        for part in text[1:-1].split(","):
            bits += expand_connection(module, part)
        return bits
    select = re.match(r"^(\\?[^\s\[]+)\s*\[(\d+):(\d+)\]$", text)
    if select:
        name, high, low = select.group(1).lstrip("\\"), int(select.group(2)), int(select.group(3))
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
    name = net_name(text)
    return module.buses.get(name, [name])


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return re.sub(r"\s+", "", text)


def read_netlist(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            text = strip_comments(handle.read())
        for match in re.finditer(r"\bmodule\s+(\\\S+|\w+)\s*(?:#\s*\(.*?\)\s*)?\((.*?)\)\s*;(.*?)\bendmodule\b", text, re.S):
            module = Module(net_name(match.group(1)))
            statements = match.group(3)
            for statement in re.split(r";", statements):
                statement = statement.strip()
                if not statement:
                    continue
                keyword = statement.split(None, 1)[0]
                if keyword == "input":
                    module.inputs += expand_ports(statement[len("input"):], module.buses)
                elif keyword == "output":
                    module.outputs += expand_ports(statement[len("output"):], module.buses)
                elif keyword in ("wire", "reg"):
                    expand_ports(statement[len(keyword):], module.buses)
                elif keyword in ("supply0", "supply1", "tri"):
                    continue
                elif keyword == "assign":
                    left, right = statement[len("assign"):].split("=", 1)
                    module.aliases[net_name(left)] = net_name(right)
                else:
                    instance = re.match(r"^(\\\S+|\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", statement, re.S)
                    if not instance:
                        raise NetlistError(f"{path}: statement not understood in {module.name}: {statement[:80]}")
                    cell, name, body = instance.groups()
                    pins = {}
                    for pin in re.finditer(r"\.(\w+)\s*\(\s*((?:\\\S+\s*)|[^()]*?)\s*\)", body):
                        if not pin.group(2).strip():
                            continue
                        bits = expand_connection(module, pin.group(2))
                        if len(bits) == 1:
                            pins[pin.group(1)] = bits[0]
                        else:
                            for index, bit in enumerate(bits):
                                pins[f"{pin.group(1)}[{len(bits) - 1 - index}]"] = bit
                    module.instances[net_name(name)] = (cell, pins)
            # a stub of a hardened block may stand beside its netlist
            if module.name not in modules or len(module.instances) > len(modules[module.name].instances):
                modules[module.name] = module
    return modules


# CHAIN TRACE
class Level:
    def __init__(self, modules, name, chains_below):
        self.module = modules[name]
        self.chains_below = chains_below       # submodule name: {chain bit: (length, inversions, clock)}
        self.loads = {}
        self.driver = {}
        for instance, (cell, pins) in self.module.instances.items():
            for pin, net in pins.items():
                net = self.canonical(net)
                if self.is_output(cell, pin):
                    self.driver[net] = (instance, pin)
                else:
                    self.loads.setdefault(net, []).append((instance, pin))

    def canonical(self, net):
        seen = set()
        while net in self.module.aliases and net not in seen:
            seen.add(net)
            net = net_name(self.module.aliases[net])
        return net

    def is_output(self, cell, pin):
        if cell in self.chains_below:
            return pin in self.chains_below[cell]["outputs"]
        return pin in ("Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L")

    def port_net(self, port):
        return self.canonical(port)

    def is_tied(self, net):
        if net is None:
            return False
        net = self.canonical(net)
        if CONSTANT.match(net):
            return True
        if net not in self.driver:
            return False
        instance, _ = self.driver[net]
        return bool(TIE.match(self.module.instances[instance][0]))

    # Successors of a chain net through buffers and inverters: SI pins, slice scan inputs, scan outputs.
    def successors(self, net, outputs):
        found = []
        frontier = [(net, 0)]
        visited = set()
        while frontier:
            current, inversions = frontier.pop()
            if current in visited:
                continue
            visited.add(current)
            for port in outputs:
                if self.port_net(port) == current:
                    found.append(("port", port, inversions))
            for instance, pin in self.loads.get(current, []):
                cell, pins = self.module.instances[instance]
                if SCAN_FLOP.match(cell) and pin == "SI":
                    found.append(("flop", instance, inversions))
                elif cell in self.chains_below and pin.startswith("scan_in"):
                    found.append(("block", (instance, pin), inversions))
                elif (BUFFER.match(cell) or INVERTER.match(cell)) and pin == "A" and "Y" in pins:
                    flip = 1 if INVERTER.match(cell) else 0
                    frontier.append((self.canonical(pins["Y"]), inversions + flip))
        return found

    # The port that a clock or enable pin comes from, through buffers, inverters and clock gates.
    def source_port(self, net):
        for _ in range(200):
            net = self.canonical(net)
            if net in self.module.inputs:
                return net
            if net not in self.driver:
                return None
            instance, pin = self.driver[net]
            cell, pins = self.module.instances[instance]
            if CLOCK_GATE.match(cell) and pin == "GCLK":
                net = pins.get("CLK")
            elif (BUFFER.match(cell) or INVERTER.match(cell)) and pin == "Y":
                net = pins.get("A")
            else:
                return None
            if net is None:
                return None
        return None

    def trace(self, chain_bits, used=()):
        problems = []
        chains = {}
        on_chain = {}
        scan_outputs = [port for port in self.module.outputs if port.startswith("scan_out[")]
        for bit in chain_bits:
            net = self.port_net(f"scan_in[{bit}]")
            length = 0
            inversions = 0
            clocks = set()
            while True:
                found = self.successors(net, scan_outputs)
                if len(found) != 1:
                    problems.append(f"chain {bit}: {len(found)} successors after {length} flops on net {net}")
                    break
                kind, where, flips = found[0]
                inversions += flips
                if kind == "port":
                    if where != f"scan_out[{bit}]":
                        problems.append(f"chain {bit}: ends on {where}")
                    break
                if kind == "flop":
                    if where in on_chain:
                        problems.append(f"chain {bit}: flop {where} is already on chain {on_chain[where]}")
                        break
                    on_chain[where] = bit
                    cell, pins = self.module.instances[where]
                    if self.source_port(pins.get("SE", "")) != "scan_en":
                        problems.append(f"chain {bit}: flop {where} has SE from {pins.get('SE')}, not scan_en")
                    clocks.add(self.source_port(pins.get("CLK", "")))
                    length += 1
                    inversions += 1
                    net = self.canonical(pins["QN"])
                else:
                    instance, pin = where
                    cell, pins = self.module.instances[instance]
                    below = self.chains_below[cell]["chains"]
                    inner = int(re.match(r"scan_in\[(\d+)\]", pin).group(1))
                    if inner not in below:
                        problems.append(f"chain {bit}: {instance} has no chain {inner}")
                        break
                    inner_length, inner_inversions, inner_clock = below[inner]
                    length += inner_length
                    inversions += inner_inversions
                    clocks.add(self.source_port(pins.get("clk", "")))
                    if f"scan_out[{inner}]" not in pins:
                        problems.append(f"chain {bit}: {instance}.scan_out[{inner}] is open")
                        break
                    net = self.canonical(pins[f"scan_out[{inner}]"])
            if None in clocks or len(clocks) > 1:
                problems.append(f"chain {bit}: clocked from {sorted(str(clock) for clock in clocks)}")
            chains[bit] = (length, inversions % 2, sorted(str(clock) for clock in clocks))
        # Spare flops stay off the chains with every input tied. A spare flop that is listed as used,
        # or whose CLK or D is off the ties, must be on a chain, as must every other flop.
        skipped = 0
        for instance, (cell, pins) in self.module.instances.items():
            if not SCAN_FLOP.match(cell) or instance in on_chain:
                continue
            loose = [pin for pin in SPARE_TIED_PINS if not self.is_tied(pins.get(pin))]
            if instance in used:
                problems.append(f"used spare flop {instance} is on no chain")
            elif instance.startswith("spare_") and any(pin in SPARE_USED_PINS for pin in loose):
                problems.append(f"used spare flop {instance} is on no chain, its {' '.join(loose)} off the ties")
            elif instance.startswith("spare_") and not loose:
                skipped += 1
            elif instance.startswith("spare_"):
                problems.append(f"spare flop {instance} is on no chain, and its {' '.join(loose)} not on a tie net")
            else:
                problems.append(f"flop {instance} is on no chain")
        in_use = sorted(instance for instance in on_chain if instance.startswith("spare_"))
        return chains, problems, skipped, in_use


# USED SPARES
# One line a spare: instance, master and the patch cell that it stands for.
def read_used(path):
    used = set()
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if fields and len(fields) != 3:
                raise NetlistError(f"{path}:{number}: not 'instance master patch_cell': {line.strip()[:80]}")
            if fields:
                used.add(net_name(fields[0]))
    if not used:
        raise NetlistError(f"{path}: no spare listed")
    return used


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", default=None, help="module of a hardened block whose chains pass through")
    parser.add_argument("--include", required=True, help="SystemVerilog include written for the bench")
    parser.add_argument("--used", default=None, help="spares of the top module that a metal-only change has connected")
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()

    try:
        modules = read_netlist(arguments.netlists)
        chains_below = {}
        problems = []
        spares = []
        if arguments.block:
            if arguments.block not in modules:
                raise NetlistError(f"no module {arguments.block}")
            block = Level(modules, arguments.block, {})
            bits = sorted(int(p[8:-1]) for p in block.module.inputs if p.startswith("scan_in["))
            block_chains, block_problems, skipped, in_use = block.trace(bits)
            problems += [f"{arguments.block} {problem}" for problem in block_problems]
            spares.append((arguments.block, skipped, in_use))
            chains_below[arguments.block] = {
                "chains": {bit: (length, inversions, clocks) for bit, (length, inversions, clocks) in block_chains.items()},
                "outputs": set(block.module.outputs),
            }
        if arguments.top not in modules:
            raise NetlistError(f"no module {arguments.top}")
        level = Level(modules, arguments.top, chains_below)
        bits = sorted(int(p[8:-1]) for p in level.module.inputs if p.startswith("scan_in["))
        if not bits:
            raise NetlistError(f"{arguments.top} has no scan_in bits")
        used = read_used(arguments.used) if arguments.used else set()
        problems += [f"listed spare {name} is no instance of {arguments.top}" for name in sorted(used - set(level.module.instances))]
        chains, top_problems, skipped, in_use = level.trace(bits, used)
        problems += top_problems
        spares.append((arguments.top, skipped, in_use))
    except (OSError, NetlistError, KeyError, ValueError, AttributeError) as error:
        print(f"SCAN FAIL: {error}")
        return 1

    for module, skipped, in_use in spares:
        print(f"{module}: {skipped} spare flops tied off, left out of the chains")
        if in_use or (arguments.used and module == arguments.top):
            print(f"{module}: {len(in_use)} used spare flops on the chains" + (f" ({' '.join(in_use)})" if in_use else ""))
    for bit, (length, inversions, clocks) in sorted(chains.items()):
        print(f"chain {bit}: {length} flops, {'inverting' if inversions else 'not inverting'}, clock {' '.join(clocks)}")
    if problems:
        for problem in problems[:20]:
            print(f"  {problem}")
        print(f"SCAN FAIL: {len(problems)} problems in the chain structure")
        return 1
    if any(length == 0 for length, _, _ in chains.values()):
        print("SCAN FAIL: a chain has no flop")
        return 1

    order = sorted(chains)
    with open(arguments.include, "w") as handle:
        handle.write(f"// Written by scripts/scan_chains.py from {' '.join(arguments.netlists)}\n")
        handle.write(f"localparam int CHAIN_COUNT = {len(order)};\n")
        handle.write(f"localparam int CHAIN_BIT [CHAIN_COUNT] = '{{{', '.join(str(bit) for bit in order)}}};\n")
        handle.write(f"localparam int CHAIN_LENGTH [CHAIN_COUNT] = '{{{', '.join(str(chains[bit][0]) for bit in order)}}};\n")
        handle.write(f"localparam bit CHAIN_INVERTS [CHAIN_COUNT] = '{{{', '.join(str(chains[bit][1]) for bit in order)}}};\n")
    print(f"SCAN chains traced: {len(order)}, longest {max(chains[bit][0] for bit in order)} flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
