#!/usr/bin/env python3
"""Activ fill of the routed block outside its rows and macros, as a list of squares."""
import argparse
import json
import sys

import klayout.db as db

GRID = 5  # the kit's drawing grid, in database units


def boxes_of(context, kind):
    region = db.Region()
    for line in open(context):
        words = line.split()
        if words[0] == kind:
            region.insert(db.Box(*map(int, words[2:6])))
    return region


def shapes_near(layout, top, layer, near, depth=0):
    index = layout.find_layer(*layer)
    if index is None:
        return db.Region()
    shapes = db.RecursiveShapeIterator(layout, top, index, near, False)
    shapes.min_depth = depth
    return db.Region(shapes)



def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", default="ofdr")
    parser.add_argument("--context", required=True)
    parser.add_argument("--rules", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    rules = json.load(open(args.rules))
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"no cell {args.top} in {args.gds}")
    unit = lambda microns: int(round(microns / layout.dbu))

    # Candidates: the die less the cells and macros with their margin. The
    # spacings get 10 nm more than the rules, so that the snap of each box
    # to the 5 nm grid cannot bring it closer.
    margin = unit(0.01)
    die = boxes_of(args.context, "DIE").bbox()
    edge = unit(rules["space_to_edge"]) + margin
    outline = unit(rules["space_to_outline"]) + margin
    # The top cell's own outline is the die
    cells = shapes_near(layout, top, rules["outline_layer"], db.Region(die), depth=1)
    cells.merge()
    macros = boxes_of(args.context, "MACRO")
    candidate = db.Region(die.enlarged(-edge, -edge)) - cells.sized(outline) - macros.sized(outline)
    print(f"Activ fill: {cells.count()} cell outline polygons, {macros.count()} macros, "
          f"{candidate.area() * layout.dbu ** 2:.0f} um2 outside them")

    # Real shapes of the other layers near the candidates, each with its space
    reach = max(item["space"] for item in rules["keep_out"]) + 0.1
    near = candidate.sized(unit(reach))
    near.merge()
    found = {}
    blocked = db.Region()
    for item in rules["keep_out"]:
        shapes = shapes_near(layout, top, item["layer"], near)
        found[item["name"]] = shapes
        if not shapes.is_empty():
            blocked += shapes.sized(unit(item["space"]) + margin)
    free = candidate - blocked

    # One size, the largest that the rules allow, on a raster aligned to each
    # free polygon
    size = unit(rules["size"])
    space = unit(rules["space_to_fill"]) + margin
    box = db.Box(0, 0, size, size)
    scratch = layout.layer(1000, 0)
    cell = layout.create_cell("ACTIV_FILL_SITE")
    cell.shapes(scratch).insert(box)
    container = layout.create_cell("ACTIV_FILL")
    container.fill_region(free, cell.cell_index(), box, db.Vector(size + space, 0), db.Vector(0, size + space),
                          None, None, db.Vector(space, space), None)
    container.flatten(-1, True)

    # Boxes snapped down onto the grid. Both boxes of a pair from two free
    # polygons that came closer than the fill space are dropped.
    boxes = db.Region()
    for shape in container.shapes(scratch).each():
        fill = shape.box
        boxes.insert(fill.moved(-(fill.left % GRID), -(fill.bottom % GRID)))
    boxes.merged_semantics = False
    fill_space = unit(rules["space_to_fill"])
    close = boxes.space_check(fill_space, False, db.Metrics.Euclidian, None, None, None, False)
    kept = boxes.not_interacting(close.polygons(1))
    kept.merged_semantics = False

    # The kept boxes against every rule, without the margin
    def too_close(other, microns):
        return (not kept.interacting(other).is_empty()
                or not kept.separation_check(other, unit(microns), False, db.Metrics.Euclidian).is_empty())

    faults = []
    if not kept.space_check(fill_space, False, db.Metrics.Euclidian, None, None, None, False).is_empty():
        faults.append(f"fill boxes closer than {rules['space_to_fill']} um")
    if too_close(cells, rules["space_to_outline"]) or too_close(macros, rules["space_to_outline"]):
        faults.append("fill box near a cell or macro")
    if not kept.not_inside(db.Region(die.enlarged(-unit(rules["space_to_edge"]), -unit(rules["space_to_edge"])))).is_empty():
        faults.append("fill box near the die edge")
    for item in rules["keep_out"]:
        shapes = found[item["name"]]
        if not shapes.is_empty() and too_close(shapes, item["space"]):
            faults.append(f"fill box within {item['space']} um of {item['name']}")
    if faults:
        sys.exit("Activ fill: " + ", ".join(faults))

    with open(args.out, "w") as out:
        for polygon in kept.each():
            fill = polygon.bbox()
            out.write(f"{fill.left} {fill.bottom}\n")

    area = kept.count() * rules["size"] ** 2
    die_area = die.area() * layout.dbu ** 2
    print(f"Activ fill: {kept.count()} boxes of {rules['size']} um, {boxes.count() - kept.count()} dropped for their "
          f"spacing, {area:.0f} um2 ({100 * area / die_area:.2f}% of the die)")


if __name__ == "__main__":
    main()
