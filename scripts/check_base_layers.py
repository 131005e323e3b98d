#!/usr/bin/env python3
"""Base layers of a metal-only change: a changed GDS against its base GDS."""

import argparse
import os
import re
import sys
from collections import Counter

import klayout.db as kdb

METAL_STACK = re.compile(r"^(Metal\d+|Via\d+|TopMetal\d+|TopVia\d+)$")


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def metal_stack(path):
    """GDS layer numbers of the routing and cut layers named in the platform's layer map."""
    numbers = set()
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) >= 4 and not line.startswith("#") and METAL_STACK.match(fields[0]):
                numbers.add(int(fields[-2]))
    return numbers


def load(path, top_name):
    layout = kdb.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    top = layout.cell(top_name)
    if top is None:
        fail(f"no cell {top_name} in {path}")
    return layout, top


def base_layers(layout, stack):
    return {(info.layer, info.datatype): index for index, info in
            ((index, layout.get_info(index)) for index in layout.layer_indexes()) if info.layer not in stack}


def shape_text(shape):
    if shape.is_text():
        return "text " + str(shape.text)
    if shape.is_box() or shape.is_polygon() or shape.is_path() or shape.is_simple_polygon():
        return str(shape.polygon)
    return str(shape)


def own_shapes(cell, layers):
    """A cell's own shapes on the base layers, by layer."""
    result = {}
    for key, index in layers.items():
        shapes = Counter(shape_text(shape) for shape in cell.shapes(index).each())
        if shapes:
            result[key] = shapes
    return result


def with_base(layout, layers):
    """Names of the cells that hold base-layer shapes themselves or below."""
    holding = set()
    for index in layout.each_cell_bottom_up():
        cell = layout.cell(index)
        if any(not cell.shapes(layer).is_empty() for layer in layers.values()) or \
                any(layout.cell(child).name in holding for child in cell.each_child_cell()):
            holding.add(cell.name)
    return holding


def placements(layout, cell, holding):
    """Instances of cells that hold base-layer shapes, as name and transformation."""
    result = Counter()
    for instance in cell.each_inst():
        name = layout.cell(instance.cell_index).name
        if name not in holding:
            continue
        array = f" {instance.a} {instance.b} {instance.na} {instance.nb}" if instance.is_regular_array() else ""
        result[f"{name} {instance.dcplx_trans}{array}"] += 1
    return result


def differences(base, changed):
    """Counts of what the base has and the change lacks and the other way round, with a text naming one of each."""
    missing = base - changed
    extra = changed - base
    parts = [f"{sum(counter.values())} {label}" + (f" (such as {next(iter(counter))})" if counter else "")
             for counter, label in ((missing, "of the base gone"), (extra, "new"))]
    return sum(missing.values()), sum(extra.values()), ", ".join(parts)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="GDS of the base layout")
    parser.add_argument("changed", help="GDS of the metal-only change")
    parser.add_argument("--layer-map", required=True, help="LEF/DEF layer map of the platform, which names the metal stack")
    parser.add_argument("--top", default="ofdr")
    args = parser.parse_args()

    for path in (args.base, args.changed, args.layer_map):
        if not os.path.isfile(path):
            fail(f"cannot read {path}")
    stack = metal_stack(args.layer_map)
    if not stack:
        fail(f"no metal or via layer in {args.layer_map}")

    base, base_top = load(args.base, args.top)
    changed, changed_top = load(args.changed, args.top)
    if abs(base.dbu - changed.dbu) > 1e-12:
        fail(f"database units differ: {base.dbu} and {changed.dbu}")
    base_map, changed_map = base_layers(base, stack), base_layers(changed, stack)
    print(f"     metal stack (layers {', '.join(str(number) for number in sorted(stack))}) left out, "
          f"{len(base_map)} base layers in the base GDS")
    failures = []

    # Layers
    only_base = sorted(set(base_map) - set(changed_map))
    only_changed = sorted(set(changed_map) - set(base_map))
    if only_base or only_changed:
        failures.append(f"base layers differ: {only_base} only in the base, {only_changed} only in the change")

    # Cell placements in the top cell
    base_holding, changed_holding = with_base(base, base_map), with_base(changed, changed_map)
    base_places = placements(base, base_top, base_holding)
    changed_places = placements(changed, changed_top, changed_holding)
    missing, extra, text = differences(base_places, changed_places)
    print(f"     {sum(base_places.values())} placements of {len(base_holding)} cells with base-layer shapes in the base, "
          f"{sum(changed_places.values())} in the change")
    if missing or extra:
        failures.append(f"cell placements differ: {text}")

    # Shapes of every cell that holds base layers, the top cell included
    names = sorted(base_holding | changed_holding | {args.top})
    differing = []
    for name in names:
        base_cell, changed_cell = base.cell(name), changed.cell(name)
        if base_cell is None or changed_cell is None:
            differing.append(f"{name} only in the {'change' if base_cell is None else 'base'}")
            continue
        base_shapes = own_shapes(base_cell, base_map)
        changed_shapes = own_shapes(changed_cell, changed_map)
        for key in sorted(set(base_shapes) | set(changed_shapes)):
            missing, extra, text = differences(base_shapes.get(key, Counter()), changed_shapes.get(key, Counter()))
            if missing or extra:
                differing.append(f"{name} on {key[0]}/{key[1]}, shapes: {text}")
        if name != args.top and placements(base, base_cell, base_holding) != placements(changed, changed_cell, changed_holding):
            differing.append(f"{name}: its own placements differ")
    top_shapes = sum(sum(counter.values()) for counter in own_shapes(base_top, base_map).values())
    print(f"     {len(names)} cells compared on the base layers, {top_shapes} base-layer shapes drawn in the top cell")
    if differing:
        failures.append(f"base-layer shapes differ ({len(differing)} cells and layers): " + "; ".join(differing[:5]))

    if failures:
        for failure in failures:
            print(f"FAIL: {failure}")
        return 1
    print(f"PASS: base layers of {args.changed} equal those of {args.base}: {len(base_map)} layers, "
          f"{sum(base_places.values())} cell placements, {len(names)} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
