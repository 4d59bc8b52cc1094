#!/usr/bin/env python3
import argparse
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter

import klayout.db as db

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
DEFAULT_TECH = os.path.join(FLOW_HOME, "platforms/asap7/KLayout/asap7.lyt")
PURPOSES = {"drawing": "", "pin": ".PIN", "label": ".LABEL", "net": ".NET", "blockage": ".BLOCKAGE"}


class CompareError(Exception):
    pass


# LAYER NAMES

def stream_names(technology):
    names = {}
    # Keep every intermediate object in a name, because KLayout frees the parts of a temporary with it.
    options = technology.load_layout_options
    config = options.lefdef_config
    text = config.layer_map.to_string()
    for line in text.splitlines():
        if not line.strip():
            continue
        match = re.fullmatch(r"\s*([\w.]+)\s*:\s*(\d+)/(\d+)\s*", line)
        if not match:
            raise CompareError(f"unparsed line in the stream layer map: {line!r}")
        names.setdefault((int(match[2]), int(match[3])), match[1])
    return names


def property_names(path):
    names = {}
    for node in ElementTree.parse(path).getroot().iter("properties"):
        source = node.findtext("source")
        label = node.findtext("name")
        if source is None or not label or not label.strip():
            continue
        source_match = re.fullmatch(r"(\d+)/(\d+)@\d+", source.strip())
        label_match = re.fullmatch(r"(\d+)\s*/\s*(\d+)\s+(\S.*)", label.strip())
        if not source_match or not label_match:
            raise CompareError(f"unparsed layer property {label!r} drawn from {source!r}")
        key = (int(source_match[1]), int(source_match[2]))
        if key != (int(label_match[1]), int(label_match[2])):
            raise CompareError(f"layer property {label!r} is drawn from {source}")
        words = label_match[3].split()
        if len(words) == 2 and words[1].lower() in PURPOSES:
            names.setdefault(key, words[0] + PURPOSES[words[1].lower()])
        else:
            names.setdefault(key, "_".join(words))
    return names


def layer_names(tech_file):
    if not os.path.isfile(tech_file):
        raise CompareError(f"layer map {tech_file} is missing")
    technology = db.Technology()
    technology.load(tech_file)
    # The base path inside the file points into the flow's own tree, so the properties are looked up beside the file.
    properties = os.path.join(os.path.dirname(os.path.abspath(tech_file)), technology.layer_properties_file)
    if not os.path.isfile(properties):
        raise CompareError(f"layer properties {properties} are missing")
    names = property_names(properties)
    names.update(stream_names(technology))
    return names


def mask_of(name):
    return name.split(".")[0]


# READING

def read_layout(path, top_name):
    if not os.path.exists(path):
        raise CompareError(f"{path} is missing")
    if not os.path.isfile(path):
        raise CompareError(f"{path} is not a file")
    if os.path.getsize(path) == 0:
        raise CompareError(f"{path} is empty")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CompareError(f"{path} can't be read: {str(error).splitlines()[0]}") from None
    if top_name:
        top = layout.cell(top_name)
        if top is None:
            raise CompareError(f"{path} has no cell {top_name}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            raise CompareError(f"{path} has {len(tops)} top cells, so --top must name one")
        top = tops[0]
    return layout, top


def layer_indexes(layout):
    return {(info.layer, info.datatype): index
            for index, info in ((index, layout.get_info(index)) for index in layout.layer_indexes())}


# PLACEMENTS

def instance_elements(instance):
    if instance.is_regular_array():
        return list(instance.cell_inst.each_cplx_trans())
    return [instance.cplx_trans]


def walk_hierarchy(layout, top):
    """Placements of every cell below the top in top coordinates, and the top's own instance list."""
    names = {cell.cell_index(): cell.name for cell in layout.each_cell()}
    placements = {top.cell_index(): Counter({db.ICplxTrans(): 1})}
    instances = Counter()
    for index in layout.each_cell_top_down():
        parents = placements.get(index)
        if not parents:
            continue
        is_top = index == top.cell_index()
        for instance in layout.cell(index).each_inst():
            child = instance.cell_index
            target = placements.get(child)
            if target is None:
                target = placements[child] = Counter()
            if is_top and not instance.is_regular_array():
                transformation = instance.cplx_trans
                instances[(names[child], transformation)] += 1
                target[transformation] += 1
                continue
            if is_top:
                instances[(names[child], instance.cell_inst.to_s().split(" ", 1)[1])] += 1
            for element in instance_elements(instance):
                for parent, count in parents.items():
                    target[parent * element] += count
    return {names[index]: keys for index, keys in placements.items()}, instances


def split_placements(placements_a, placements_b):
    """Per cell, the placements both files share and those found in one file only."""
    split = {}
    for name in set(placements_a) | set(placements_b):
        keys_a = placements_a.get(name, Counter())
        keys_b = placements_b.get(name, Counter())
        totals = (sum(keys_a.values()), sum(keys_b.values()))
        if keys_a == keys_b:
            split[name] = (keys_a, Counter(), Counter()) + totals
        else:
            split[name] = (keys_a & keys_b, keys_a - keys_b, keys_b - keys_a) + totals
    return split


# SHAPES

def own_shapes(layout, name, layer):
    """Own polygons and texts of a cell on one layer, as multisets."""
    polygons = Counter()
    texts = Counter()
    if layer is None:
        return polygons, texts
    cell = layout.cell(name)
    if cell is None:
        return polygons, texts
    for shape in cell.shapes(layer).each():
        if shape.is_text():
            text = shape.text
            texts[(text.string, db.ICplxTrans(text.trans), text.size)] += 1
            continue
        polygon = shape.polygon
        if polygon is None:
            raise CompareError(f"cell {name} holds a shape KLayout can't turn into a polygon: {shape}")
        polygons[polygon] += 1
    return polygons, texts


def spread(shapes, keys, texts):
    """Shapes of one cell repeated at the given placements, in top coordinates."""
    result = Counter()
    for transformation, repeat in keys.items():
        for item, count in shapes.items():
            if texts:
                string, place, size = item
                result[(string, transformation * place, round(size * transformation.mag))] += count * repeat
            else:
                result[item.transformed(transformation)] += count * repeat
    return result


def compare_layer(before, after, key, split):
    """Flattened difference of one layer, worked out cell by cell so that shared placements cancel unread."""
    layout_a, top_a, placements_a, layers_a = before
    layout_b, top_b, placements_b, layers_b = after
    layer_a = layers_a.get(key)
    layer_b = layers_b.get(key)
    cells = set()
    for layout, layer, placements in ((layout_a, layer_a, placements_a), (layout_b, layer_b, placements_b)):
        if layer is None:
            continue
        for name in placements:
            if not layout.cell(name).shapes(layer).is_empty():
                cells.add(name)

    counts = [0, 0]
    residue = {"polygons": [Counter(), Counter()], "texts": [Counter(), Counter()]}
    for name in sorted(cells):
        shared, single_a, single_b, total_a, total_b = split[name]
        shapes_a = own_shapes(layout_a, name, layer_a) if total_a else (Counter(), Counter())
        shapes_b = own_shapes(layout_b, name, layer_b) if total_b else (Counter(), Counter())
        counts[0] += (sum(shapes_a[0].values()) + sum(shapes_a[1].values())) * total_a
        counts[1] += (sum(shapes_b[0].values()) + sum(shapes_b[1].values())) * total_b

        for kind, slot in (("polygons", 0), ("texts", 1)):
            is_text = slot == 1
            own_a = shapes_a[slot]
            own_b = shapes_b[slot]
            side_a, side_b = residue[kind]
            if shared and own_a != own_b:
                side_a.update(spread(own_a - own_b, shared, is_text))
                side_b.update(spread(own_b - own_a, shared, is_text))
            side_a.update(spread(own_a, single_a, is_text))
            side_b.update(spread(own_b, single_b, is_text))

    only = {}
    for kind, (side_a, side_b) in residue.items():
        only[kind] = (side_a - side_b, side_b - side_a)
    only_a = sum(only["polygons"][0].values()) + sum(only["texts"][0].values())
    only_b = sum(only["polygons"][1].values()) + sum(only["texts"][1].values())

    area = 0.0
    if only["polygons"][0] or only["polygons"][1]:
        area = xor_area(before, after, key, list(only["polygons"][0]) + list(only["polygons"][1]))
    return counts[0], counts[1], only_a, only_b, area


def xor_area(before, after, key, polygons):
    """XOR area in um2, which can only be non-zero where a differing polygon lies."""
    window = db.Region()
    for polygon in polygons:
        window.insert(polygon)
    window.merge()
    parts = []
    for layout, top, _, layers in (before, after):
        layer = layers.get(key)
        if layer is None:
            parts.append(db.Region())
            continue
        shapes = db.RecursiveShapeIterator(layout, top, layer, window, False)
        parts.append(db.Region(shapes) & window)
    dbu = before[0].dbu
    return (parts[0] ^ parts[1]).area() * dbu * dbu


# FLAT CHECK
# Region-based comparison of the whole flattened layer. It is far slower and
# treats shapes as sets, and it is kept to confirm the cell-by-cell result.

def compare_layer_flat(before, after, key, threads):
    regions = []
    texts = []
    for layout, top, _, layers in (before, after):
        layer = layers.get(key)
        if layer is None:
            regions.append(db.Region())
            texts.append(db.Texts())
            continue
        region = db.Region(top.begin_shapes_rec(layer))
        region.merged_semantics = False
        region.threads = threads
        regions.append(region)
        texts.append(db.Texts(top.begin_shapes_rec(layer)))
    text_sets = [Counter((text.string, text.x, text.y) for text in group.each()) for group in texts]
    only_a = regions[0].not_in(regions[1]).count() + sum((text_sets[0] - text_sets[1]).values())
    only_b = regions[1].not_in(regions[0]).count() + sum((text_sets[1] - text_sets[0]).values())
    for region in regions:
        region.merged_semantics = True
    area = (regions[0] ^ regions[1]).area() * before[0].dbu ** 2
    counts = [regions[side].count() + texts[side].count() for side in (0, 1)]
    return counts[0], counts[1], only_a, only_b, area


# REPORT

def main():
    started = time.time()
    parser = argparse.ArgumentParser(description="Layer-by-layer comparison of two GDS files of one block.")
    parser.add_argument("--before", required=True, help="GDS of the earlier release")
    parser.add_argument("--after", required=True, help="GDS of the later release")
    parser.add_argument("--top", help="top cell, by default the single top cell of --before")
    parser.add_argument("--hold", default="", help="comma-separated layers that must not change, such as M5,M6,M7,V4,V5,V6")
    parser.add_argument("--report", help="also write the output to this file")
    parser.add_argument("--tech", default=DEFAULT_TECH, help="KLayout technology file of the kit")
    parser.add_argument("--flat", action="store_true", help="compare whole flattened layers with Region operations")
    parser.add_argument("--threads", type=int, default=2)
    arguments = parser.parse_args()

    lines = []

    def say(text=""):
        print(text, flush=True)
        lines.append(text)

    def finish(status):
        say(f"runtime {time.time() - started:.1f} s")
        if arguments.report:
            with open(arguments.report, "w") as report:
                report.write("\n".join(lines) + "\n")
        return status

    try:
        names = layer_names(arguments.tech)
        holds = [word.strip() for word in arguments.hold.split(",") if word.strip()]
        known = set(names.values()) | {mask_of(name) for name in names.values()}
        unknown = [word for word in holds if word not in known]
        if unknown:
            raise CompareError(f"held layer {' '.join(unknown)} is not named in {arguments.tech}")

        layout_a, top_a = read_layout(arguments.before, arguments.top)
        layout_b, top_b = read_layout(arguments.after, arguments.top or top_a.name)
        if abs(layout_a.dbu - layout_b.dbu) > 1e-12:
            raise CompareError(f"database units differ: {layout_a.dbu} and {layout_b.dbu} um")
        say(f"layer map: {arguments.tech}")
        say(f"before: {arguments.before} (top {top_a.name}, {layout_a.cells()} cells)")
        say(f"after:  {arguments.after} (top {top_b.name}, {layout_b.cells()} cells)")

        layers_a = layer_indexes(layout_a)
        layers_b = layer_indexes(layout_b)
        unnamed = sorted(key for key in set(layers_a) | set(layers_b) if key not in names)
        if unnamed:
            listed = " ".join(f"{layer}/{datatype}" for layer, datatype in unnamed)
            raise CompareError(f"layer {listed} has no name in {arguments.tech}")

        placements_a, instances_a = walk_hierarchy(layout_a, top_a)
        placements_b, instances_b = walk_hierarchy(layout_b, top_b)
    except CompareError as error:
        say(f"FAIL  {error}")
        return finish(2)

    split = split_placements(placements_a, placements_b)
    before = (layout_a, top_a, placements_a, layers_a)
    after = (layout_b, top_b, placements_b, layers_b)
    say(f"mode: {'flat regions' if arguments.flat else 'cell by cell'}")
    say()
    say(f"{'layer':<12} {'GDS':>7} {'before':>10} {'after':>10} {'differ':>8} {'XOR um2':>12}")
    results = {}
    for key in sorted(set(layers_a) | set(layers_b)):
        if arguments.flat:
            result = compare_layer_flat(before, after, key, arguments.threads)
        else:
            result = compare_layer(before, after, key, split)
        count_a, count_b, only_a, only_b, area = result
        results[key] = (only_a + only_b, area)
        say(f"{names[key]:<12} {key[0]:>3}/{key[1]:<3} {count_a:>10} {count_b:>10} {only_a + only_b:>8} {area:>12.6f}")
    say()

    instance_only_a = sum((instances_a - instances_b).values())
    instance_only_b = sum((instances_b - instances_a).values())
    say(f"instances of {top_a.name}: {sum(instances_a.values())} before, {sum(instances_b.values())} after, "
        f"{instance_only_a + instance_only_b} differ ({instance_only_a} only before, {instance_only_b} only after)")
    changed = [names[key] for key, (differ, area) in results.items() if differ or area]
    say(f"changed layers: {' '.join(changed) if changed else 'none'}")

    status = 0
    for word in holds:
        keys = [key for key in results if names[key] == word or mask_of(names[key]) == word]
        differ = sum(results[key][0] for key in keys)
        area = sum(results[key][1] for key in keys)
        if differ or area:
            say(f"FAIL  {word}: {differ} shapes differ ({area:.6f} um2 XOR)")
            status = 1
        else:
            say(f"PASS  {word}: no shape differs")
    return finish(status)


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (RuntimeError, MemoryError) as error:
        print(f"FAIL  comparison stopped: {error}")
        sys.exit(3)
