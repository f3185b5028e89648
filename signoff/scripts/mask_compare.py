#!/usr/bin/env python3
"""Masks of two GDS files, layer by layer: the area that differs, flat, and the layers that may differ."""

import argparse
import multiprocessing
import re
import sys

import klayout.db as db

LAYERS = None


def load(path):
    layout = db.Layout()
    layout.read(path)
    if len(layout.top_cells()) != 1:
        raise ValueError(f"{path}: {len(layout.top_cells())} top cells")
    return layout


def compare(key):
    """Polygons and area of the exclusive OR of one layer, in um2."""
    layer, datatype = key
    regions = []
    for layout in LAYERS:
        index = layout.find_layer(layer, datatype)
        region = db.Region() if index is None else db.Region(layout.top_cell().begin_shapes_rec(index))
        regions.append(region)
    difference = regions[0] ^ regions[1]
    dbu = LAYERS[0].dbu
    boxes = [polygon.bbox() for polygon in difference.each()][:3]
    return key, difference.count(), difference.area() * dbu * dbu, [(box.left * dbu, box.bottom * dbu) for box in boxes]


def start(paths):
    global LAYERS
    LAYERS = [load(path) for path in paths]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--lyt", required=True, help="KLayout technology file whose layer map names the layers")
    parser.add_argument("--may-change", nargs="*", default=[], help="layer names whose mask may differ")
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()

    names = {}
    try:
        with open(arguments.lyt) as text:
            for entry in re.findall(r"'([^':]+?)\s*:\s*(\d+)/(\d+)'", text.read()):
                names[(int(entry[1]), int(entry[2]))] = entry[0].strip()
    except OSError as error:
        print(f"masks: FAIL cannot run: {error}")
        return 1
    if not names:
        print(f"masks: FAIL cannot run: no layer map in {arguments.lyt}")
        return 1
    unknown = [name for name in arguments.may_change if name not in names.values()]
    if unknown:
        print(f"masks: FAIL cannot run: no layer named {', '.join(unknown)}")
        return 1
    try:
        start([arguments.before, arguments.after])
        keys = sorted({(info.layer, info.datatype) for layout in LAYERS for info in layout.layer_infos()})
        if LAYERS[0].dbu != LAYERS[1].dbu:
            raise ValueError("the two files have different database units")
    except (OSError, RuntimeError, ValueError) as error:
        print(f"masks: FAIL cannot run: {error}")
        return 1
    with multiprocessing.get_context("fork").Pool(arguments.jobs) as pool:
        results = pool.map(compare, keys)

    faults = []
    for (layer, datatype), count, area, where in results:
        name = names.get((layer, datatype), f"{layer}/{datatype}")
        allowed = name in arguments.may_change
        state = "differs" if count else "same"
        print(f"masks: {name:10s} {layer}/{datatype:<4d} {state:8s} {count:6d} polygons {area:12.6f} um2"
              + (" (may change)" if allowed else ""))
        if count and not allowed:
            spots = ", ".join(f"({x:.3f}, {y:.3f})" for x, y in where)
            faults.append(f"{name} differs in {count} polygons, {area:.6f} um2, such as at {spots}")
    for fault in faults:
        print(f"masks: {fault}")
    print(f"masks: {'FAIL' if faults else 'PASS'} {len(results)} layers, "
          f"{sum(1 for result in results if result[1])} differ, {len(faults)} that must not")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
