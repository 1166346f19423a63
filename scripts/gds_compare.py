#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys
import time

import klayout.db as db

MAX_THREADS = 4


class CompareError(Exception):
    pass


def load(path, top_name):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CompareError(f"{path}: not readable ({str(error).splitlines()[0]})")
    if top_name:
        cell = layout.cell(top_name)
        if cell is None:
            raise CompareError(f"{path}: no cell {top_name}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            raise CompareError(f"{path}: {len(tops)} top cells, give one with --top")
        cell = tops[0]
    return layout, cell


def layer_keys(layout):
    return {(info.layer, info.datatype): index for index in layout.layer_indexes()
            for info in [layout.get_info(index)]}


def parse_layers(text):
    numbers, pairs = set(), set()
    for item in text.replace(",", " ").split():
        match = re.fullmatch(r"(\d+)(?:/(\d+))?", item)
        if not match:
            raise CompareError(f"base layer {item} is neither N nor N/D")
        if match.group(2) is None:
            numbers.add(int(match.group(1)))
        else:
            pairs.add((int(match.group(1)), int(match.group(2))))
    if not numbers and not pairs:
        raise CompareError("no base layers given")
    return numbers, pairs


# The layer properties file names each layer as "19 / 0 M1 drawing".
def read_names(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise CompareError(f"{path}: {error.strerror}")
    names = {}
    for name, layer, datatype in re.findall(r"<name>\s*\d+\s*/\s*\d+\s+([^<]*?)\s*</name>\s*<source>(\d+)/(\d+)@", text):
        names[(int(layer), int(datatype))] = name
    if not names:
        raise CompareError(f"{path}: no layer names")
    return names


# LABELS
# A region leaves texts out, so they are compared flat by string and position.
def text_layers(layout):
    found = set()
    for cell in layout.each_cell():
        for index in layout.layer_indexes():
            if index not in found and next(iter(cell.shapes(index).each(db.Shapes.STexts)), None) is not None:
                found.add(index)
    return found


def texts(layout, cell, index, scale):
    counts = collections.Counter()
    shapes = cell.begin_shapes_rec(index)
    shapes.shape_flags = db.Shapes.STexts
    while not shapes.at_end():
        text = shapes.shape().text.transformed(shapes.trans())
        counts[(text.string, round(text.x * scale), round(text.y * scale))] += 1
        shapes.next()
    return counts


# POLYGONS
# One pass of the tiling processor XORs every layer, flat from the top cell.
def xor_layers(base, eco, keys, threads, tile_um):
    processor = db.TilingProcessor()
    processor.dbu = base[0].dbu
    processor.threads = threads
    processor.tile_size(tile_um, tile_um)
    empty = db.Region()
    results = {}
    for number, key in enumerate(keys):
        for side, (layout, cell, indexes) in (("a", base), ("b", eco)):
            if key in indexes:
                processor.input(f"{side}{number}", layout, cell.cell_index(), indexes[key])
            else:
                processor.input(f"{side}{number}", empty)
        results[key] = db.Region()
        processor.output(f"x{number}", results[key])
        processor.queue(f"_output(x{number}, a{number} ^ b{number})")
    processor.execute("GDS XOR")
    for region in results.values():
        region.merge()
    return results


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base", help="GDS of the earlier release")
    parser.add_argument("eco", help="GDS of the metal-only change")
    parser.add_argument("--base-layers", required=True, help="GDS layers that must not change, N for every datatype or N/D")
    parser.add_argument("--top", default=None, help="top cell, the same in both files")
    parser.add_argument("--names", default=None, help="KLayout layer properties file that names the layers")
    parser.add_argument("--threads", type=int, default=MAX_THREADS, choices=range(1, MAX_THREADS + 1))
    parser.add_argument("--tile", type=float, default=20.0, help="tile edge in um")
    arguments = parser.parse_args()

    start = time.time()
    try:
        numbers, pairs = parse_layers(arguments.base_layers)
        names = read_names(arguments.names) if arguments.names else {}
        for path in (arguments.base, arguments.eco):
            if not os.path.isfile(path):
                raise CompareError(f"{path}: no such file")
        base_layout, base_cell = load(arguments.base, arguments.top)
        eco_layout, eco_cell = load(arguments.eco, arguments.top)
        if base_cell.name != eco_cell.name:
            raise CompareError(f"top cells {base_cell.name} and {eco_cell.name} differ")
        base_keys, eco_keys = layer_keys(base_layout), layer_keys(eco_layout)
        keys = sorted(set(base_keys) | set(eco_keys))
        if not keys:
            raise CompareError("no layers in either file")
        times = [time.time()]

        polygons = xor_layers((base_layout, base_cell, base_keys), (eco_layout, eco_cell, eco_keys),
                              keys, arguments.threads, arguments.tile)
        times.append(time.time())

        base_texts, eco_texts = text_layers(base_layout), text_layers(eco_layout)
        labelled = {key for key, index in base_keys.items() if index in base_texts}
        labelled |= {key for key, index in eco_keys.items() if index in eco_texts}
        scale = eco_layout.dbu / base_layout.dbu
        labels = {}
        for key in sorted(labelled):
            before = texts(base_layout, base_cell, base_keys[key], 1.0) if key in base_keys else collections.Counter()
            after = texts(eco_layout, eco_cell, eco_keys[key], scale) if key in eco_keys else collections.Counter()
            labels[key] = sum(((before - after) + (after - before)).values())
        times.append(time.time())
    except (CompareError, RuntimeError) as error:
        print(f"GDS FAIL: {error}")
        return 1

    # REPORT
    print(f"compared {len(keys)} layers of {base_cell.name}, flat, {arguments.threads} threads, {arguments.tile:g} um tiles: "
          f"read {times[0] - start:.1f} s, XOR {times[1] - times[0]:.1f} s, labels {times[2] - times[1]:.1f} s")
    rows = []
    for key in keys:
        layer = f"{key[0]}/{key[1]}"
        region = polygons[key]
        area = region.area() * base_layout.dbu ** 2
        base = key[0] in numbers or key in pairs
        changed = region.count() or labels.get(key, 0)
        where = "" if key in base_keys and key in eco_keys else (" (only in the base)" if key in base_keys else " (only in the ECO)")
        print(f"{'differs' if changed else 'same':8} {layer:7} {names.get(key, ''):20} {'base' if base else 'metal':5} "
              f"{region.count():9d} polygons {area:14.6f} um2 {labels.get(key, 0):7d} labels{where}")
        if changed:
            rows.append((layer, names.get(key, ""), "yes" if base else "no", str(region.count()), f"{area:.6f}", str(labels.get(key, 0))))

    if rows:
        titles = ("GDS layer", "name", "base layer", "polygons", "area (um2)", "labels")
        widths = [max(len(title), *(len(row[column]) for row in rows)) for column, title in enumerate(titles)]
        rule = "  ".join("=" * width for width in widths)
        print("\nchanged layers, as an RST table:\n")
        for line in [rule, titles, rule] + rows + [rule]:
            print(line if line is rule else "  ".join(f"{cell:{width}}" for cell, width in zip(line, widths)).rstrip())
        print()

    failed = [row[0] for row in rows if row[2] == "yes"]
    if failed:
        print(f"GDS FAIL: base layers differ: {' '.join(failed)}")
        return 1
    print(f"GDS PASS: no base layer differs, {len(rows)} of {len(keys)} layers changed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
