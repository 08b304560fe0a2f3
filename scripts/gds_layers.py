#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gds_layers.py  Layer-by-layer comparison of two GDS files
# ----------------------------------------------------------------------------
import argparse
import collections
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# Exit codes
BASE_CHANGED = 1
NOT_COMPARED = 2


def fail(message):
    print(f"gds_layers: {message}", file=sys.stderr)
    sys.exit(NOT_COMPARED)


# ============================================================================
# Layer names
# ============================================================================
# The layer properties name each layer as "layer / datatype  NAME PURPOSE"
def read_layer_map(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"can't read the layer map {path}: {error}")
    names = {}
    for properties in root.iter("properties"):
        source = re.match(r"\s*(\d+)/(\d+)", properties.findtext("source", ""))
        if not source:
            continue
        name = properties.findtext("name", "").strip()
        name = re.sub(r"^\d+\s*/\s*\d+\s+", "", name)
        names[(int(source.group(1)), int(source.group(2)))] = re.sub(r"\s+", " ", name)
    if not names:
        fail(f"{path} names no layer")
    return names


# A base entry is a layer name (LIG), a layer number (16) or both numbers
# (16/0). A name takes every datatype of its layer.
def base_layers(entries, names):
    selected = set()
    for entry in entries:
        numbers = re.fullmatch(r"(\d+)(?:/(\d+))?", entry)
        if numbers:
            layer = int(numbers.group(1))
            if numbers.group(2) is None:
                selected.add((layer, None))
            else:
                selected.add((layer, int(numbers.group(2))))
            continue
        matches = {key for key, name in names.items() if name.split(" ")[0].lower() == entry.lower()}
        if not matches:
            fail(f"base layer {entry} is not in the layer map")
        selected |= {(layer, None) for layer, _ in matches}
    return selected


def is_base(key, selected):
    return (key[0], None) in selected or key in selected


# ============================================================================
# Layouts
# ============================================================================
def read_layout(path):
    if not os.path.isfile(path):
        fail(f"missing {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"can't read {path}: {error}")
    tops = list(layout.each_top_cell())
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells, expected one")
    return layout


# Flat count of every cell, from the top cell down
def occurrences(layout):
    counts = collections.Counter({layout.top_cell().cell_index(): 1})
    for index in layout.each_cell_top_down():
        for instance in layout.cell(index).each_inst():
            counts[instance.cell_index] += counts[index] * instance.cell_inst.size()
    return counts


def layer_indexes(layout):
    indexes = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        indexes[(info.layer, info.datatype)] = index
    return indexes


def flat_texts(layout, index):
    texts = collections.Counter()
    if index is None:
        return texts
    for text in db.Texts(layout.top_cell().begin_shapes_rec(index)).each():
        texts[(text.string, text.x, text.y)] += 1
    return texts


# ============================================================================
# Comparison of one layer
# ============================================================================
# The shapes are merged in the deep store of both layouts, so the cells keep
# their hierarchy and the XOR works on the cells that differ. Shapes that are
# neither polygons nor texts would drop out of the XOR unseen, so a layer
# whose shapes are not all polygons, boxes, paths or texts is not compared.
def layer_region(layout, index, counts, store, label):
    if index is None:
        return db.Region(), 0, 0
    shapes = 0
    texts = 0
    for cell in layout.each_cell():
        count = counts[cell.cell_index()]
        if not count or cell.shapes(index).is_empty():
            continue
        cell_shapes = db.Region(cell.shapes(index)).count()
        cell_texts = db.Texts(cell.shapes(index)).count()
        if cell_shapes + cell_texts != cell.shapes(index).size():
            raise ValueError(f"{label} holds {cell.shapes(index).size()} shapes in cell {cell.name}, "
                             f"of which only {cell_shapes} polygons and {cell_texts} texts can be compared")
        shapes += count * cell_shapes
        texts += count * cell_texts
    region = db.Region(layout.top_cell().begin_shapes_rec(index), store)
    return region, shapes, texts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("first", help="GDS of the released layout")
    parser.add_argument("second", help="GDS of the changed layout")
    parser.add_argument("--layer-map", required=True, help="KLayout layer properties (.lyp)")
    parser.add_argument("--base", default="", help="layers that must not change, comma separated")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--out", required=True, help="TSV, one line a layer")
    args = parser.parse_args()

    if os.path.exists(args.out):
        os.remove(args.out)
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    names = read_layer_map(args.layer_map)
    selected = base_layers([entry for entry in re.split(r"[,\s]+", args.base) if entry], names)

    # Both layouts
    start = time.monotonic()
    first = read_layout(args.first)
    second = read_layout(args.second)
    if abs(first.dbu - second.dbu) > 1e-12:
        fail(f"database units differ: {first.dbu} um against {second.dbu} um")
    read_seconds = time.monotonic() - start
    print(f"gds_layers: read in {read_seconds:.1f} s, top cells {first.top_cell().name} "
          f"and {second.top_cell().name}")

    # Every layer of either file
    start = time.monotonic()
    first_counts = occurrences(first)
    second_counts = occurrences(second)
    first_layers = layer_indexes(first)
    second_layers = layer_indexes(second)
    store = db.DeepShapeStore()
    store.threads = args.threads
    rows = []
    errors = []
    for key in sorted(set(first_layers) | set(second_layers)):
        label = f"{key[0]}/{key[1]}"
        layer_start = time.monotonic()
        try:
            first_region, first_shapes, first_texts = layer_region(
                first, first_layers.get(key), first_counts, store, f"{label} of {args.first}")
            second_region, second_shapes, second_texts = layer_region(
                second, second_layers.get(key), second_counts, store, f"{label} of {args.second}")
            difference = first_region ^ second_region
            xor_polygons = difference.count()
            xor_area = difference.area() * first.dbu ** 2
        except (RuntimeError, ValueError) as error:
            errors.append(f"layer {label} not compared: {error}")
            continue
        if not first_shapes + first_texts + second_shapes + second_texts:
            continue
        texts_differ = 0
        if first_texts or second_texts:
            first_labels = flat_texts(first, first_layers.get(key))
            second_labels = flat_texts(second, second_layers.get(key))
            texts_differ = sum(((first_labels - second_labels) + (second_labels - first_labels)).values())
        changed = xor_polygons > 0 or texts_differ > 0
        print(f"gds_layers: {label} in {time.monotonic() - layer_start:.1f} s")
        rows.append((key, names.get(key, ""), first_shapes, second_shapes, first_texts, second_texts,
                     xor_polygons, xor_area, texts_differ, changed))
    compare_seconds = time.monotonic() - start
    print(f"gds_layers: {len(rows)} layers compared in {compare_seconds:.1f} s on {args.threads} threads")
    if errors:
        for error in errors:
            print(f"gds_layers: {error}", file=sys.stderr)
        sys.exit(NOT_COMPARED)

    # Report
    with open(args.out, "w") as report:
        print(f"# {os.path.basename(args.out)}  Layers of {args.second} against {args.first}, "
              f"written by scripts/gds_layers.py", file=report)
        print("layer\tdatatype\tname\tshapes_first\tshapes_second\ttexts_first\ttexts_second\t"
              "xor_polygons\txor_area_um2\ttexts_differ\tchanged", file=report)
        for key, name, *counts, xor_polygons, xor_area, texts_differ, changed in rows:
            print("\t".join([str(key[0]), str(key[1]), name or "-"] + [str(count) for count in counts]
                            + [str(xor_polygons), f"{xor_area:.6f}", str(texts_differ),
                               "yes" if changed else "no"]), file=report)

    # Verdict
    changed = [row for row in rows if row[-1]]
    for key, name, *_, xor_polygons, xor_area, texts_differ, _ in changed:
        base = " (base layer)" if is_base(key, selected) else ""
        print(f"changed {key[0]}/{key[1]} {name or 'unnamed'}{base}: {xor_polygons} polygons, "
              f"{xor_area:.6f} um2, {texts_differ} texts")
    unnamed = [row for row in changed if not row[1]]
    if unnamed:
        print(f"gds_layers: {len(unnamed)} changed layers are not in the layer map", file=sys.stderr)
    base_changed = [row for row in changed if is_base(row[0], selected)]
    if base_changed:
        print(f"gds_layers: FAIL, {len(base_changed)} base layers differ", file=sys.stderr)
        sys.exit(BASE_CHANGED)
    print(f"gds_layers: {len(changed)} of {len(rows)} layers changed, no base layer among them")


if __name__ == "__main__":
    main()
