#!/usr/bin/env python3
import argparse
import json
import re
import sys

PHYSICAL = re.compile(r"^(TAPCELL|PHY_EDGE|FILLER|DECAP)")
SPARE_NAME = re.compile(r"^spare_g(\d{3})_(\w+)$")
TIE_NAME = re.compile(r"^tie\d+$")
VT = re.compile(r"_ASAP7_75t_(R|L|SL)$")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
SWAPPED = ("E", "W", "FE", "FW")
SHOWN = 5                      # faults listed under an item


class InputError(Exception):
    pass


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")


# LEF READER
def read_lefs(paths):
    masters = {}
    for path in paths:
        text = read_text(path)
        found = 0
        for macro in re.finditer(r"^\s*MACRO\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
            name, body = macro.groups()
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
            kind = re.search(r"^\s*CLASS\s+([^;]+?)\s*;", body, re.M)
            if not size or not kind:
                raise InputError(f"{path}: macro {name} has no SIZE or CLASS")
            inputs, outputs = [], []
            for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
                direction = re.search(r"^\s*DIRECTION\s+(\w+)", pin.group(2), re.M)
                use = re.search(r"^\s*USE\s+(\w+)", pin.group(2), re.M)
                if use and use.group(1) in ("POWER", "GROUND"):
                    continue
                if not direction:
                    raise InputError(f"{path}: pin {name}/{pin.group(1)} has no DIRECTION")
                if direction.group(1) == "INPUT":
                    inputs.append(pin.group(1))
                elif direction.group(1) == "OUTPUT":
                    outputs.append(pin.group(1))
            masters[name] = {"size": (float(size.group(1)), float(size.group(2))), "class": kind.group(1),
                             "inputs": inputs, "outputs": outputs}
            found += 1
        if not found:
            raise InputError(f"{path}: no MACRO")
    return masters


# DEF READER
def section(text, path, name):
    start = re.search(rf"^{name}\s+(\d+)\s*;", text, re.M)
    end = text.find(f"\nEND {name}", start.end() if start else 0)
    if not start or end < 0:
        raise InputError(f"{path}: no {name} section")
    statements = [s.strip() for s in text[start.end():end].split(";") if s.strip()]
    if len(statements) != int(start.group(1)):
        raise InputError(f"{path}: {len(statements)} {name.lower()} where the header gives {start.group(1)}")
    return statements


def read_def(path):
    text = read_text(path)
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise InputError(f"{path}: no UNITS")
    scale = float(units.group(1))

    components = []
    for statement in section(text, path, "COMPONENTS"):
        match = re.match(r"^-\s+(\S+)\s+(\S+)(.*)$", statement, re.S)
        if not match:
            raise InputError(f"{path}: component not understood: {statement[:80]}")
        name, master, rest = match.groups()
        placed = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", rest)
        location = None
        if placed:
            location = (int(placed.group(2)) / scale, int(placed.group(3)) / scale, placed.group(4))
        components.append((name.replace("\\", ""), master, location))

    ports = {}
    for statement in section(text, path, "PINS"):
        match = re.match(r"^-\s+(\S+).*?\+\s+DIRECTION\s+(\w+)", statement, re.S)
        if not match:
            raise InputError(f"{path}: pin not understood: {statement[:80]}")
        ports[match.group(1).replace("\\", "")] = match.group(2)

    # Only nets that reach a spare cell are kept, with their connections.
    nets = {}
    for statement in section(text, path, "NETS"):
        head = statement.split("+", 1)[0]
        match = re.match(r"^-\s+(\S+)", head)
        if not match:
            raise InputError(f"{path}: net not understood: {statement[:80]}")
        if "spare_" not in head:
            continue
        nets[match.group(1).replace("\\", "")] = [(instance.replace("\\", ""), pin) for instance, pin in CONNECTION.findall(head[match.end():])]
    return components, nets, ports


# USED SPARES
# One line a spare: instance, master and the patch cell that it stands for.
def read_used(path):
    used = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        fields = line.split()
        if not fields:
            continue
        if len(fields) != 3:
            raise InputError(f"{path}:{number}: not 'instance master patch_cell': {line.strip()[:80]}")
        name = fields[0].replace("\\", "")
        if name in used:
            raise InputError(f"{path}:{number}: {name} listed twice")
        used[name] = (fields[1], fields[2])
    if not used:
        raise InputError(f"{path}: no spare listed")
    return used


# RESULTS
results = []


def judge(name, passed, detail, faults=()):
    results.append((name, passed, detail, list(faults)))


def outline(masters, master, location):
    width, height = masters[master]["size"]
    if location[2] in SWAPPED:
        width, height = height, width
    return location[0], location[1], location[0] + width, location[1] + height


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--level", required=True, help="key of the level under levels in the plan")
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEFs, once a file")
    parser.add_argument("--used", default=None, help="spares that a metal-only change has connected")
    arguments = parser.parse_args()

    try:
        try:
            plan = json.loads(read_text(arguments.plan))
        except json.JSONDecodeError as error:
            raise InputError(f"{arguments.plan}: not JSON ({error.msg})")
        level = plan.get("levels", {}).get(arguments.level)
        if not isinstance(level, dict):
            raise InputError(f"{arguments.plan}: no level {arguments.level}")
        try:
            planned = {cell["name"]: cell["master"] for cell in level["group"]}
            tie_master = level["tie"]
            tie_max_loads = int(level["tie_max_loads"])
            bound_um = float(level["bound_um"])
            min_share = float(level["min_share"])
        except (KeyError, TypeError, ValueError) as error:
            raise InputError(f"{arguments.plan}: level {arguments.level} lacks group, tie, tie_max_loads, bound_um or min_share ({error})")
        if not planned:
            raise InputError(f"{arguments.plan}: level {arguments.level} has an empty group")

        masters = read_lefs(arguments.lef)
        components, nets, ports = read_def(arguments.def_file)
        used = read_used(arguments.used) if arguments.used else {}

        # CELLS BY KIND
        groups = {}
        ties = {}
        strangers = []
        routed = []
        for name, master, location in components:
            if master not in masters:
                raise InputError(f"{arguments.def_file}: no LEF gives master {master} of {name}")
            if name.startswith("spare_"):
                match = SPARE_NAME.match(name)
                if match and TIE_NAME.match(match.group(2)):
                    ties[name] = (master, location, match.group(1))
                elif match and match.group(2) in planned:
                    groups.setdefault(match.group(1), {})[match.group(2)] = (name, master, location)
                else:
                    strangers.append(f"{name} ({master})")
            elif masters[master]["class"].startswith("BLOCK") or PHYSICAL.match(master):
                continue
            else:
                routed.append((name, master, location))
        spares = {cell[0]: (cell[1], cell[2], number) for number, cells in groups.items() for cell in cells.values()}
        if not spares:
            raise InputError(f"{arguments.def_file}: no spare cells of level {arguments.level}")
        if not routed:
            raise InputError(f"{arguments.def_file}: no routed cells")

        # PLAN
        judge("spare names well formed", not strangers,
              f"{len(spares)} spares and {len(ties)} ties named spare_g<NNN>_<cell> or _tie<k>, {len(strangers)} others",
              [f"{name} is no cell of the plan" for name in strangers])
        faults = []
        for number, cells in sorted(groups.items()):
            for cell, master in planned.items():
                if cell not in cells:
                    faults.append(f"spare_g{number}_{cell} missing")
                elif cells[cell][1] != master:
                    faults.append(f"spare_g{number}_{cell} is {cells[cell][1]}, the plan gives {master}")
        faults += [f"{name} is a tie of no group" for name, (_, _, number) in sorted(ties.items()) if number not in groups]
        judge("groups hold the plan's cells", not faults, f"{len(groups)} groups of {len(planned)} cells", faults)
        faults = [f"{name} is {master}" for name, (master, _, _) in sorted(ties.items()) if master != tie_master]
        judge("tie cells of the plan's master", bool(ties) and not faults, f"{len(ties)} ties, {tie_master}", faults)
        share = len(spares) / len(routed)
        judge("spare share of routed cells", share >= min_share,
              f"{100 * share:.2f}% ({len(spares)} of {len(routed)}), at least {100 * min_share:g}%")

        # PLACEMENT
        faults = [name for name, (_, location, _) in sorted(spares.items()) + sorted(ties.items()) if location is None]
        judge("spares and ties placed", not faults, f"{len(spares) + len(ties) - len(faults)} of {len(spares) + len(ties)} PLACED or FIXED",
              [f"{name} is not placed" for name in faults])

        # DISTANCE TO THE NEAREST GROUP
        # A group's centre is that of the box around its spare cells, its ties left out.
        centres = []
        for number, cells in sorted(groups.items()):
            boxes = [outline(masters, master, location) for _, master, location in cells.values() if location is not None]
            if boxes:
                centres.append(((min(b[0] for b in boxes) + max(b[2] for b in boxes)) / 2,
                                (min(b[1] for b in boxes) + max(b[3] for b in boxes)) / 2, f"spare_g{number}"))
        if not centres:
            raise InputError("no group has a placed spare cell")
        unplaced = [name for name, _, location in routed if location is None]
        if unplaced:
            raise InputError(f"{arguments.def_file}: {len(unplaced)} cells not placed, the first {unplaced[0]}")
        worst = (-1.0, None, None)
        nearest = []
        for name, master, location in routed:
            left, bottom, right, top = outline(masters, master, location)
            x, y = (left + right) / 2, (bottom + top) / 2
            distance, group = min((abs(x - gx) + abs(y - gy), group) for gx, gy, group in centres)
            nearest.append((name, x, y, distance, group))
            if distance > worst[0]:
                worst = (distance, name, group)
        judge("distance to the nearest group", worst[0] <= bound_um,
              f"{worst[0]:.1f} um at most, from {worst[1]} to {worst[2]}, bound {bound_um:g} um")

        # TIES
        drivers = {}
        faults = []
        for net, connections in nets.items():
            tied = [(instance, pin) for instance, pin in connections
                    if instance in ties and pin in masters[ties[instance][0]]["outputs"]]
            if len(tied) > 1:
                faults.append(f"net {net} has {len(tied)} tie outputs")
            for instance, pin in tied:
                drivers[net] = instance
        # A spare that the used list names is judged under USED SPARES, all others here.
        free = {name: cell for name, cell in spares.items() if name not in used}
        left_out = f", {len(spares) - len(free)} used {'spare' if len(spares) - len(free) == 1 else 'spares'} left out" if used else ""
        inputs = 0
        foreign = 0
        pin_nets = {(instance, pin): net for net, connections in nets.items() for instance, pin in connections}
        for name, (master, _, number) in sorted(free.items()):
            for pin in masters[master]["inputs"]:
                inputs += 1
                net = pin_nets.get((name, pin))
                if net is None:
                    faults.append(f"{name}/{pin} is on no net")
                elif net not in drivers:
                    faults.append(f"{name}/{pin} is on {net}, which no spare tie drives")
                elif ties[drivers[net]][2] != number:
                    foreign += 1
        judge("spare inputs on tie nets", not faults,
              f"{inputs - len(faults)} of {inputs} input pins, {foreign} of them on another group's tie{left_out}", faults)
        faults = []
        loads = []
        idle = len(set(ties) - set(drivers.values()))
        for net, tie in sorted(drivers.items()):
            others = [(instance, pin) for instance, pin in nets[net] if instance != tie]
            loads.append(len(others))
            if len(others) > tie_max_loads:
                faults.append(f"{tie} drives {len(others)} loads")
            for instance, pin in others:
                if instance not in spares:
                    faults.append(f"{tie} drives {instance}/{pin}, which is no spare cell")
        judge("tie loads", not faults, f"at most {max(loads, default=0)} loads a tie, limit {tie_max_loads}, {idle} ties without a load", faults)

        # OUTPUTS
        faults = [f"{instance}/{pin} is on {net}" for net, connections in sorted(nets.items()) for instance, pin in connections
                  if instance in free and pin in masters[free[instance][0]]["outputs"]]
        judge("spare outputs unconnected", not faults, f"{len(faults)} connected{left_out}", faults)

        # USED SPARES
        # A used spare has at least one input off the ties and drives a net with a load. Its other
        # inputs may stay on their ties.
        if used:
            master_of = {name: master for name, master, _ in components}
            faults = []
            faulty = set()
            for name, (master, patch_cell) in sorted(used.items()):
                before = len(faults)
                if name not in spares:
                    faults.append(f"{name} ({patch_cell}) is {'a tie' if name in ties else 'no spare of the plan'}")
                    faulty.add(name)
                    continue
                if spares[name][0] != master:
                    faults.append(f"{name} is {spares[name][0]}, the list gives {master}")
                macro = masters[spares[name][0]]
                loose = []
                for pin in macro["inputs"]:
                    net = pin_nets.get((name, pin))
                    if net is None:
                        faults.append(f"{name}/{pin} is on no net")
                    elif net not in drivers:
                        loose.append(pin)
                if not loose:
                    faults.append(f"{name} ({patch_cell}) has every input on a spare tie")
                for pin in macro["outputs"]:
                    net = pin_nets.get((name, pin))
                    sinks = [(instance, other) for instance, other in nets.get(net, []) if instance != name and
                             (ports.get(other) == "OUTPUT" if instance == "PIN" else
                              other in masters.get(master_of.get(instance), {}).get("inputs", ()))]
                    if net is None:
                        faults.append(f"{name}/{pin} ({patch_cell}) is open")
                    elif not sinks:
                        faults.append(f"{name}/{pin} is on {net}, which has no load")
                if len(faults) > before:
                    faulty.add(name)
            judge("used spares connected", not faults,
                  f"{len(used) - len(faulty)} of {len(used)} listed with an input off the ties and a loaded output", faults)

        # VT MIX
        mix = {}
        for master, _, _ in spares.values():
            flavour = VT.search(master)
            flavour = flavour.group(1) if flavour else "other"
            mix[flavour] = mix.get(flavour, 0) + 1
        allowed = len(groups) * sum(1 for master in planned.values() if master.endswith("_ASAP7_75t_SL"))
        judge("spare Vt mix", mix.get("SL", 0) <= allowed,
              ", ".join(f"{flavour} {count}" for flavour, count in sorted(mix.items())) + f", SLVT at most {allowed} by the plan")
        if used:
            left = spares_left(planned, groups, used, centres, nearest)
    except InputError as error:
        show()
        print(f"SPARES FAIL: {error}")
        return 1

    show()
    if used:
        print("spares left by type, and the largest distance from a standard cell to a group that still holds one")
        for cell, master, count, total, distance, name, group in left:
            print(f"      {cell:8} {master:22} {count:4d} of {total:4d}  "
                  + (f"{distance:5.1f} um, from {name} to {group}" if group else "none left"))
    misses = sum(1 for result in results if not result[1])
    if misses:
        print(f"SPARES FAIL: {misses} of {len(results)} items missed")
        return 1
    print(f"SPARES PASS: {len(results)} items")
    return 0


# Only cells whose nearest group has used its spare of a type look further for that type.
def spares_left(planned, groups, used, centres, nearest):
    rows = []
    for cell, master in planned.items():
        holders = {f"spare_g{number}" for number, cells in groups.items() if cell in cells}
        spent = {f"spare_g{number}" for number, cells in groups.items() if cell in cells and cells[cell][0] in used}
        free = [centre for centre in centres if centre[2] in holders - spent]
        worst = (-1.0, None, None)
        for name, x, y, distance, group in nearest:
            if group in spent:
                distance, group = min(((abs(x - gx) + abs(y - gy), other) for gx, gy, other in free), default=(-1.0, None))
            if distance > worst[0]:
                worst = (distance, name, group)
        rows.append((cell, master, len(holders - spent), len(holders)) + worst)
    return rows


def show():
    for name, passed, detail, faults in results:
        print(f"{'pass' if passed else 'FAIL'}  {name:32} {detail}")
        for fault in faults[:SHOWN]:
            print(f"      {fault}")
        if len(faults) > SHOWN:
            print(f"      and {len(faults) - SHOWN} more")


if __name__ == "__main__":
    sys.exit(main())
