#!/usr/bin/env python3
"""Compares two timing views of one block: the same cells, pins, directions and arcs, and every
capacitance and table value within a relative tolerance."""

import argparse
import re
import sys

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')
TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint", "fall_constraint")


class Group:
    def __init__(self, kind, name):
        self.kind = kind
        self.name = name
        self.attributes = {}
        self.groups = []


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return TOKEN.findall(text)


def parse(path):
    """The library as nested groups. A statement is 'kind (args) { ... }', 'name : value ;' or
    'name (values) ;'."""
    with open(path) as handle:
        words = tokens(handle.read())
    root = Group("file", path)
    stack = [root]
    position = 0
    while position < len(words):
        word = words[position]
        if word == "}":
            stack.pop()
            if not stack:
                raise SystemExit(f"compare_liberty.py: {path}: unbalanced braces")
            position += 1
            continue
        following = words[position + 1] if position + 1 < len(words) else ""
        if following == ":":
            end = position + 2
            while end < len(words) and words[end] not in (";", "}"):
                end += 1
            stack[-1].attributes[word] = " ".join(words[position + 2:end]).strip('"')
            position = end + 1 if end < len(words) and words[end] == ";" else end
            continue
        if following == "(":
            end = words.index(")", position)
            arguments = [w.strip('"') for w in words[position + 2:end] if w != ","]
            if end + 1 < len(words) and words[end + 1] == "{":
                group = Group(word, ",".join(arguments))
                stack[-1].groups.append(group)
                stack.append(group)
                position = end + 2
            else:
                stack[-1].attributes.setdefault(word, []).append(arguments)
                position = end + 2 if end + 1 < len(words) and words[end + 1] == ";" else end + 1
            continue
        raise SystemExit(f"compare_liberty.py: {path}: statement not understood at '{word} {following}'")
    if len(stack) != 1:
        raise SystemExit(f"compare_liberty.py: {path}: unbalanced braces")
    libraries = [g for g in root.groups if g.kind == "library"]
    if len(libraries) != 1:
        raise SystemExit(f"compare_liberty.py: {path}: {len(libraries)} library groups")
    return libraries[0]


def numbers(values):
    return [float(v) for text in values for v in text.replace('"', "").split(",") if v.strip()]


def templates(library):
    found = {}
    for group in library.groups:
        if group.kind == "lu_table_template":
            found[group.name] = [numbers(group.attributes.get(f"index_{i}", [[]])[0]) for i in (1, 2)]
    return found


def pins(cell, shapes):
    """Pins by name, buses' pins included, with their direction, capacitance and arcs. A table's
    indices are its own or its template's."""
    found = {}
    for group in cell.groups:
        members = [group] if group.kind == "pin" else [g for g in group.groups if g.kind == "pin"] if group.kind == "bus" else []
        for pin in members:
            arcs = {}
            for timing in (g for g in pin.groups if g.kind == "timing"):
                key = (timing.attributes.get("related_pin", ""), timing.attributes.get("timing_type", "combinational"),
                       timing.attributes.get("timing_sense", ""), timing.attributes.get("when", ""))
                tables = {}
                for table in (g for g in timing.groups if g.kind in TABLES):
                    values = numbers(sum(table.attributes.get("values", []), []))
                    indices = shapes.get(table.name, [[], []])
                    indices = [numbers(table.attributes[f"index_{i}"][0]) if f"index_{i}" in table.attributes
                               else indices[i - 1] for i in (1, 2)]
                    tables[table.kind] = (values, [index for index in indices if index])
                arcs.setdefault(key, []).append(tables)
            capacitance = pin.attributes.get("capacitance")
            found[pin.name] = (pin.attributes.get("direction", ""), float(capacitance) if capacitance else None, arcs)
    return found


def between(index, point):
    """Lower position and weight of a point on an index, None outside it."""
    if point < index[0] - 1e-9 or point > index[-1] + 1e-9:
        return None
    if len(index) == 1:
        return 0, 0.0
    for position in range(len(index) - 1):
        if point <= index[position + 1] + 1e-9:
            return position, (point - index[position]) / (index[position + 1] - index[position])
    return len(index) - 2, 1.0


def lookup(values, indices, point):
    """A table's value at a point of its indices, bilinear between its entries."""
    if not indices:
        return values[0]
    places = [between(index, x) for index, x in zip(indices, point)]
    if None in places:
        return None
    if len(indices) == 1:
        (i, w), = places
        return values[i] if len(indices[0]) == 1 else values[i] * (1 - w) + values[i + 1] * w
    (i, u), (j, v) = places
    columns = len(indices[1])
    def at(a, b):
        return values[min(a, len(indices[0]) - 1) * columns + min(b, columns - 1)]
    return (at(i, j) * (1 - u) * (1 - v) + at(i + 1, j) * u * (1 - v) + at(i, j + 1) * (1 - u) * v
            + at(i + 1, j + 1) * u * v)


def points(indices):
    if not indices:
        return [()]
    if len(indices) == 1:
        return [(x,) for x in indices[0]]
    return [(x, y) for x in indices[0] for y in indices[1]]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference")
    parser.add_argument("candidate")
    parser.add_argument("--tolerance", type=float, default=0.01, help="relative, default 1%%")
    parser.add_argument("--time-floor", type=float, default=1.0,
                        help="difference of a time that always passes, in the library's unit (default 1.0)")
    parser.add_argument("--cap-floor", type=float, default=0.1,
                        help="difference of a pin capacitance that always passes, in the library's unit (default 0.1)")
    args = parser.parse_args()

    reference = parse(args.reference)
    candidate = parse(args.candidate)
    faults = []
    worst = {}
    index_moves = 0
    values = 0

    def compare(kind, where, a, b, floor):
        nonlocal values
        values += 1
        difference = abs(a - b)
        share = difference / max(abs(a), abs(b)) if difference else 0.0
        if share > worst.get(kind, (0.0,))[0]:
            worst[kind] = (share, where, a, b)
        if difference > floor and share > args.tolerance:
            faults.append(f"{where}: {a:g} against {b:g} ({100 * share:.1f}%)")

    reference_cells = {g.name: g for g in reference.groups if g.kind == "cell"}
    candidate_cells = {g.name: g for g in candidate.groups if g.kind == "cell"}
    if not reference_cells:
        raise SystemExit(f"compare_liberty.py: {args.reference}: no cell")
    if set(reference_cells) != set(candidate_cells):
        faults.append(f"cells {sorted(reference_cells)} against {sorted(candidate_cells)}")
    arcs_seen = 0
    for name in sorted(set(reference_cells) & set(candidate_cells)):
        old = pins(reference_cells[name], templates(reference))
        new = pins(candidate_cells[name], templates(candidate))
        for pin in sorted(set(old) ^ set(new)):
            faults.append(f"{name}/{pin} is in one view only")
        for pin in sorted(set(old) & set(new)):
            old_direction, old_capacitance, old_arcs = old[pin]
            new_direction, new_capacitance, new_arcs = new[pin]
            if old_direction != new_direction:
                faults.append(f"{name}/{pin} is {old_direction} against {new_direction}")
            if (old_capacitance is None) != (new_capacitance is None):
                faults.append(f"{name}/{pin} has a capacitance in one view only")
            elif old_capacitance is not None:
                compare("pin capacitance", f"{name}/{pin} capacitance", old_capacitance, new_capacitance, args.cap_floor)
            for key in sorted(set(old_arcs) ^ set(new_arcs)):
                faults.append(f"{name}/{pin} arc from {key[0]} ({key[1]}, {key[2]}) is in one view only")
            for key in sorted(set(old_arcs) & set(new_arcs)):
                if len(old_arcs[key]) != len(new_arcs[key]):
                    faults.append(f"{name}/{pin} arc from {key[0]} ({key[1]}) appears {len(old_arcs[key])} and {len(new_arcs[key])} times")
                    continue
                for old_tables, new_tables in zip(old_arcs[key], new_arcs[key]):
                    arcs_seen += 1
                    if set(old_tables) != set(new_tables):
                        faults.append(f"{name}/{pin} arc from {key[0]} ({key[1]}) has tables {sorted(old_tables)} against {sorted(new_tables)}")
                        continue
                    for table in sorted(old_tables):
                        old_values, old_indices = old_tables[table]
                        new_values, new_indices = new_tables[table]
                        where = f"{name}/{pin} {table} from {key[0]} ({key[1]})"
                        if len(old_indices) != len(new_indices) or len(old_values) != len(points(old_indices)) \
                                or len(new_values) != len(points(new_indices)):
                            faults.append(f"{where}: tables of {len(old_values)} and {len(new_values)} values do not fit their indices")
                            continue
                        # Where the indices moved, the candidate's entries are compared with the
                        # reference read at the same point, inside the reference's range.
                        if old_indices != new_indices:
                            index_moves += 1
                        for point, b in zip(points(new_indices), new_values):
                            a = lookup(old_values, old_indices, point)
                            if a is not None:
                                compare(table, where, a, b, args.time_floor)
    if arcs_seen == 0:
        raise SystemExit("compare_liberty.py: no timing arc compared")

    print(f"{len(reference_cells)} cells, {arcs_seen} arcs, {values} values compared, {index_moves} tables on moved indices")
    for kind, (share, where, a, b) in sorted(worst.items()):
        print(f"  {kind:18s} largest difference {100 * share:5.2f}%  ({where}: {a:g} against {b:g})")
    for fault in faults[:20]:
        print(f"  {fault}")
    if len(faults) > 20:
        print(f"  and {len(faults) - 20} more")
    if faults:
        print(f"LIBERTY FAIL: {len(faults)} differences beyond {100 * args.tolerance:g}% and the floors")
        return 1
    print(f"LIBERTY PASS: within {100 * args.tolerance:g}%, or {args.time_floor:g} in time and {args.cap_floor:g} in capacitance")
    return 0


if __name__ == "__main__":
    sys.exit(main())
