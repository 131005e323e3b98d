#!/usr/bin/env python3
"""Metal fill of the routed block from its unfilled GDS, as boxes for the database."""
import argparse
import json
import sys

import klayout.db as db

GRID = 5  # the kit's drawing grid, in database units


def boxes_of(context, kind, layer=None):
    region = db.Region()
    for line in open(context):
        words = line.split()
        if words[0] == kind and (layer is None or words[1] == layer):
            region.insert(db.Box(*map(int, words[2:6])))
    return region


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", default="ofdr")
    parser.add_argument("--context", required=True)
    parser.add_argument("--rules", required=True)
    parser.add_argument("--layer", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--windows", help="fill only inside these boxes, in database units, one a line")
    parser.add_argument("--stale-out", help="with --windows, the fill boxes outside them that break a spacing, to be taken out")
    args = parser.parse_args()

    rules = json.load(open(args.rules))
    rule = rules["layers"][args.layer]
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"no cell {args.top} in {args.gds}")
    unit = lambda microns: int(round(microns / layout.dbu))

    # Metal of the layer, drawn and pin shapes, through the whole hierarchy
    metal = db.Region()
    for datatype in (0, 2):
        index = layout.find_layer(rule["gds_layer"], datatype)
        if index is not None:
            metal.insert(top.begin_shapes_rec(index))
    metal.merge()

    # Keep-outs. The spacings get 10 nm more than the rules, so that the
    # snap of each box to the 5 nm grid cannot bring it closer.
    margin = unit(0.01)
    blocked = metal.sized(unit(rule["space_to_metal"]) + margin)
    if rule["clear_of_macros"]:
        blocked += boxes_of(args.context, "MACRO").sized(unit(rule["space_to_metal"]) + margin)
    clocks = boxes_of(args.context, "CLOCK", args.layer)
    if not clocks.is_empty():
        blocked += clocks.sized(unit(rule["space_to_clock"]) + margin)

    # The trunk keeps fill away on its own layer and off the layers directly
    # above and below it
    stack = list(rules["layers"])
    position = stack.index(args.layer)
    for neighbour in stack[max(position - 1, 0):position + 2]:
        trunk = boxes_of(args.context, "TRUNK", neighbour)
        if not trunk.is_empty():
            blocked += trunk.sized(unit(rules["trunk_clearance"]) + margin)
    die = boxes_of(args.context, "DIE").bbox()
    space = unit(rule["space_to_fill"]) + margin
    free = db.Region(die.enlarged(-unit(rule["space_to_edge"]), -unit(rule["space_to_edge"]))) - blocked

    # An ECO refills only the windows whose fill it took out, and keeps the
    # fill space to the fill that stays outside them. The router can run a
    # wire beyond its guide and its window, so a box outside the windows
    # that now breaks a spacing goes too, and its place is filled again.
    stale = db.Region()
    if args.windows:
        windows = db.Region()
        for line in open(args.windows):
            if line.strip():
                windows.insert(db.Box(*map(int, line.split())))
        index = layout.find_layer(rule["gds_layer"], 22)
        if index is not None:
            stale = db.Region(top.begin_shapes_rec(index))
            stale.merged_semantics = False
            stale = stale.overlapping(blocked)
            windows += stale.sized(space)
        windows.merge()
        free &= windows.sized(-space)
    if args.stale_out:
        with open(args.stale_out, "w") as out:
            for polygon in stale.each():
                box = polygon.bbox()
                out.write(f"{args.layer} {box.left} {box.bottom} {box.right} {box.top}\n")

    # Largest boxes first; each size fills what the larger ones left, with
    # its raster aligned to each free polygon on its own
    scratch = layout.layer(1000, 0)
    container = layout.create_cell(f"FILL_{args.layer}")
    for width, height in rule["sizes"]:
        box = db.Box(0, 0, unit(width), unit(height))
        cell = layout.create_cell(f"FILL_{args.layer}_{width}x{height}")
        cell.shapes(scratch).insert(box)
        remaining = db.Region()
        too_small = db.Region()
        container.fill_region(free, cell.cell_index(), box, db.Vector(box.width() + space, 0),
                              db.Vector(0, box.height() + space), None, remaining, db.Vector(space, space), too_small)
        free = remaining + too_small
    container.flatten(-1, True)

    # Boxes snapped down onto the grid. Boxes of one size in two free
    # polygons can come closer than the fill space, since each polygon has
    # its own raster, so both boxes of such a pair are dropped.
    boxes = db.Region()
    for shape in container.shapes(scratch).each():
        box = shape.box
        boxes.insert(box.moved(-(box.left % GRID), -(box.bottom % GRID)))
    boxes.merged_semantics = False
    fill_space = unit(rule["space_to_fill"])
    close = boxes.space_check(fill_space, False, db.Metrics.Euclidian, None, None, None, False)
    kept = boxes.not_interacting(close.polygons(1))
    kept.merged_semantics = False
    if not kept.space_check(fill_space, False, db.Metrics.Euclidian, None, None, None, False).is_empty():
        sys.exit(f"{args.layer}: fill boxes closer than {rule['space_to_fill']} um remain")

    with open(args.out, "w") as out:
        for polygon in kept.each():
            box = polygon.bbox()
            out.write(f"{args.layer} {box.left} {box.bottom} {box.right} {box.top}\n")
    print(f"{args.layer}: {kept.count()} fill boxes, {boxes.count() - kept.count()} dropped for their spacing"
          + (f", {stale.count()} boxes outside the windows taken out" if args.stale_out else ""))


if __name__ == "__main__":
    main()
