#!/usr/bin/env python3
import argparse
import os
import sys

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from gds_compare import DEFAULT_TECH, CompareError, layer_names, read_layout  # noqa: E402

SIZE = 0.1
STEP = 0.5


def layer_of(names, wanted):
    keys = [key for key, name in names.items() if name == wanted]
    if len(keys) != 1:
        raise CompareError(f"the layer map names {len(keys)} layers {wanted}")
    return keys[0]


def empty_spot(layout, top, layer, size):
    """Lower left corner of a square that touches no shape of the layer."""
    bounds = top.dbbox()
    y = bounds.bottom + STEP
    while y + size < bounds.top:
        x = bounds.left + STEP
        while x + size < bounds.right:
            box = db.DBox(x, y, x + size, y + size).to_itype(layout.dbu)
            if layer is None or top.begin_shapes_rec_touching(layer, box.enlarged(1, 1)).at_end():
                return box
            x += STEP
        y += STEP
    raise CompareError("no free spot was found for the added shape")


def main():
    parser = argparse.ArgumentParser(description="Copies a GDS with one M5 square added and one M2 shape removed.")
    parser.add_argument("--in", dest="source", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--top")
    parser.add_argument("--tech", default=DEFAULT_TECH)
    arguments = parser.parse_args()

    try:
        names = layer_names(arguments.tech)
        added = layer_of(names, "M5")
        removed = layer_of(names, "M2")
        layout, top = read_layout(arguments.source, arguments.top)
    except CompareError as error:
        print(f"FAIL  {error}")
        return 2

    # ADDED SQUARE
    index = layout.find_layer(*added)
    box = empty_spot(layout, top, index, SIZE)
    if index is None:
        index = layout.layer(*added)
    top.shapes(index).insert(box)
    print(f"added to M5 {added[0]}/{added[1]}: box {box.to_dtype(layout.dbu)} um")

    # REMOVED SHAPE
    # Take the first routing polygon of the top cell that has no exact twin, so that exactly one flattened shape goes.
    index = layout.find_layer(*removed)
    victim = None
    if index is not None:
        seen = {}
        for shape in top.shapes(index).each():
            if not shape.is_text():
                seen.setdefault(shape.polygon, []).append(shape)
        victim = next((shapes[0] for shapes in seen.values() if len(shapes) == 1), None)
    if victim is None:
        print(f"FAIL  {top.name} holds no M2 polygon of its own to remove")
        return 2
    print(f"removed from M2 {removed[0]}/{removed[1]}: {victim.polygon.to_dtype(layout.dbu)} um")
    top.shapes(index).erase(victim)

    layout.write(arguments.out)
    print(f"wrote {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
