#!/usr/bin/env python3
"""Mask layers of two GDS files compared by the XOR of their merged geometry under one top cell."""

import argparse
import multiprocessing
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from concurrent.futures import ProcessPoolExecutor
from concurrent.futures.process import BrokenProcessPool

import klayout.db as db

# A metal-only release may change signal routing and nothing else. The router draws only
# drawing, pin and label shapes, so a change on a net or blockage purpose of these layers
# means that a cell view changed.
ROUTING_LAYERS = {f"M{index}" for index in range(2, 8)} | {f"V{index}" for index in range(1, 8)}
ROUTING_PURPOSES = {"drawing", "pin", "label"}
PURPOSES = ROUTING_PURPOSES | {"net", "blockage"}

# Differing labels listed per layer
EXAMPLES = 3


class CompareError(Exception):
    pass


# Layer names of the kit

def read_layer_properties(path):
    """Names from the .lyp entries, such as '20 / 0 M2 drawing' for source 20/0."""
    names = {}
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise CompareError(f"cannot read the layer properties {path}: {error}") from error
    for entry in root.iter("properties"):
        source = re.match(r"\s*(\d+)/(\d+)(@\d+)?\s*$", entry.findtext("source") or "")
        text = re.match(r"\s*(\d+)\s*/\s*(\d+)\s+(\S.*?)\s*$", entry.findtext("name") or "")
        if not source or not text:
            continue
        if source.group(1, 2) != text.group(1, 2):
            raise CompareError(f"{path}: entry '{entry.findtext('name')}' has source {source.group(0).strip()}")
        words = text.group(3).split()
        if len(words) == 2 and words[1].lower() in PURPOSES:
            name, purpose = words[0], words[1].lower()
        else:
            name, purpose = "_".join(words), "drawing"
        names[(int(source.group(1)), int(source.group(2)))] = (name, purpose)
    return names


def read_technology_map(path):
    """Names of the LEF/DEF layer map in the .lyt, which the GDS merge writes the routing with."""
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise CompareError(f"cannot read the technology {path}: {error}") from error
    text = root.findtext("./reader-options/lefdef/layer-map")
    if text is None:
        raise CompareError(f"{path} has no LEF/DEF layer map")
    names = {}
    for entry in re.findall(r"'([^']*)'", text):
        match = re.match(r"\s*([\w.]+)\s*:\s*(\d+)/(\d+)\s*$", entry)
        if not match:
            raise CompareError(f"{path}: cannot parse the layer map entry '{entry}'")
        name, _, suffix = match.group(1).partition(".")
        purpose = suffix.lower() or "drawing"
        if purpose not in PURPOSES:
            raise CompareError(f"{path}: unknown purpose in the layer map entry '{entry}'")
        names[(int(match.group(2)), int(match.group(3)))] = (name, purpose)
    return names


# Inputs

def read_top(path, top_name):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CompareError(f"cannot read {path}: {error}") from error
    top = layout.cell(top_name)
    if top is None:
        raise CompareError(f"{path} has no cell {top_name}")
    return layout, top


def used_layers(layout, top):
    """Index of every layer that holds a shape under the top cell, and whether it holds labels."""
    cells = [layout.cell(index) for index in top.called_cells()] + [top]
    layers = {}
    for index in layout.layer_indexes():
        if top.begin_shapes_rec(index).at_end():
            continue
        info = layout.get_info(index)
        layers[(info.layer, info.datatype)] = (index, holds_labels(cells, index))
    return layers


def holds_labels(cells, index):
    for cell in cells:
        for _ in cell.shapes(index).each(db.Shapes.STexts):
            return True
    return False


def labels(top, index):
    found = set()
    shapes = top.begin_shapes_rec(index)
    shapes.shape_flags = db.Shapes.STexts
    while not shapes.at_end():
        text = shapes.shape().text.transformed(shapes.trans())
        found.add((text.string, text.x, text.y))
        shapes.next()
    return found


# Compare
# Both layouts are read once and the workers fork from here, so they share them. Each worker has
# its own shape store, which keeps the XOR hierarchical: every cell master is compared once and
# not at each placement.
inputs = {}


def compare_layer(key):
    """XOR area in dbu squared, XOR polygon count, and the labels only in base and only in new."""
    if "store" not in inputs:
        inputs["store"] = db.DeepShapeStore()
    regions = []
    texts = []
    for top, layers in (inputs["base"], inputs["new"]):
        index, has_labels = layers.get(key, (None, False))
        regions.append(db.Region() if index is None else db.Region(top.begin_shapes_rec(index), inputs["store"]))
        texts.append(labels(top, index) if has_labels else set())
    # The hierarchical XOR comes in pieces per cell, so it is flattened and merged to be counted.
    xor = regions[0] ^ regions[1]
    if not xor.is_empty():
        xor.flatten()
        xor.merge()
    return key, xor.area(), xor.count(), texts[0] - texts[1], texts[1] - texts[0]


def routing(names, key):
    name, purpose = names[key]
    return name in ROUTING_LAYERS and purpose in ROUTING_PURPOSES


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="GDS of the released layout")
    parser.add_argument("new", help="GDS of the metal-only change")
    parser.add_argument("--layer-properties", required=True, help="the kit's KLayout .lyp")
    parser.add_argument("--technology", required=True, help="the kit's KLayout .lyt")
    parser.add_argument("--top", default="esc")
    parser.add_argument("--processes", type=int, default=4)
    args = parser.parse_args()

    start = time.time()
    try:
        names = read_technology_map(args.technology)
        names.update(read_layer_properties(args.layer_properties))

        base_layout, base_top = read_top(args.base, args.top)
        new_layout, new_top = read_top(args.new, args.top)
        if base_layout.dbu != new_layout.dbu:
            raise CompareError(f"database units differ: {base_layout.dbu} and {new_layout.dbu} um")
        dbu = base_layout.dbu

        inputs["base"] = (base_top, used_layers(base_layout, base_top))
        inputs["new"] = (new_top, used_layers(new_layout, new_top))
        keys = sorted(set(inputs["base"][1]) | set(inputs["new"][1]))
        unnamed = [f"{layer}/{datatype}" for layer, datatype in keys if (layer, datatype) not in names]
        if unnamed:
            raise CompareError(f"no name in the kit for layer {', '.join(unnamed)}")
        print(f"masks: {args.base} against {args.new}, top {args.top}, {len(keys)} layers")
        print(f"  {'layer':<18}{'GDS':<9}{'XOR um2':>12}{'shapes':>9}{'removed labels':>16}{'added labels':>14}")

        # The metal layers first, since they take longest
        order = sorted(keys, key=lambda key: (not names[key][0].startswith("M"), key))
        with ProcessPoolExecutor(args.processes, mp_context=multiprocessing.get_context("fork")) as pool:
            results = sorted(pool.map(compare_layer, order))

        changed = []
        for key, area, count, only_base, only_new in results:
            if count == 0 and not only_base and not only_new:
                continue
            changed.append(key)
            name = " ".join(names[key])
            numbers = f"{key[0]}/{key[1]}"
            verdict = "" if routing(names, key) else "  not allowed"
            print(f"  {name:<18}{numbers:<9}{area * dbu * dbu:12.6f}{count:9d}"
                  f"{len(only_base):16d}{len(only_new):14d}{verdict}")
            for tag, found in (("removed", only_base), ("added", only_new)):
                for string, x, y in sorted(found)[:EXAMPLES]:
                    print(f"      label {tag}: '{string}' at ({x * dbu:.4f}, {y * dbu:.4f})")
    except (CompareError, RuntimeError, BrokenProcessPool) as error:
        print(f"masks: ERROR, {error}")
        return 2
    except Exception as error:
        print(f"masks: ERROR, {type(error).__name__}: {error}")
        return 2
    print(f"masks: compared in {time.time() - start:.0f} s with {args.processes} processes")

    listed = " ".join(dict.fromkeys(names[key][0] for key in changed)) or "none"
    outside = " ".join(dict.fromkeys(names[key][0] for key in changed if not routing(names, key)))
    if outside:
        print(f"masks: FAIL, changed outside M2 to M7 and V1 to V7: {outside} (changed: {listed})")
        return 1
    print(f"masks: PASS, changed: {listed}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
