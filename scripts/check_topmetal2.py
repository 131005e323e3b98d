#!/usr/bin/env python3
"""TopMetal2 in the block's layout, and the kit's TM2.bR spacing between wide lines."""

import argparse
import os
import sys

import klayout.db as kdb

TOPMETAL2 = 134
WIDE_UM = 5.0
SPACE_UM = 5.0
RUN_UM = 50.0


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def load(path, lefs, layer_map):
    layout = kdb.Layout()
    options = kdb.LoadLayoutOptions()
    if path.endswith(".def"):
        # A DEF is read with its LEF views and the platform's layer map, so that
        # its shapes land on the same layer numbers as in the GDS.
        lefdef = options.lefdef_config
        lefdef.lef_files = lefs
        lefdef.read_lef_with_def = False
        if layer_map:
            lefdef.map_file = layer_map
        lefdef.produce_fills = True
        lefdef.produce_special_routing = True
        options.lefdef_config = lefdef
    layout.read(path, options)
    return layout


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", help="GDS of the block, or a DEF with --lef")
    parser.add_argument("--lef", nargs="*", default=[], help="LEF views for a DEF")
    parser.add_argument("--layer-map", help="LEF/DEF layer map of the platform")
    parser.add_argument("--top", default="ofdr")
    args = parser.parse_args()

    for path in [args.layout, *args.lef] + ([args.layer_map] if args.layer_map else []):
        if not os.path.isfile(path):
            fail(f"cannot read {path}")
    if args.layout.endswith(".def") and not args.lef:
        fail("a DEF needs its LEF views (--lef)")

    try:
        layout = load(args.layout, args.lef, args.layer_map)
    except RuntimeError as error:
        fail(f"cannot read {args.layout}: {error}")
    top = layout.cell(args.top)
    if top is None:
        fail(f"no cell {args.top} in {args.layout}")
    dbu = layout.dbu

    # An empty read would pass, so count what was read first
    total = sum(kdb.Region(top.begin_shapes_rec(index)).count() for index in layout.layer_indexes())
    if not total:
        fail(f"no shapes read from {args.layout}")

    metal_layers = [index for index in layout.layer_indexes()
                    if layout.get_info(index).layer == TOPMETAL2]
    metal = kdb.Region()
    shapes = 0
    texts = 0
    for index in metal_layers:
        region = kdb.Region(top.begin_shapes_rec(index))
        shapes += region.count()
        texts += kdb.Texts(top.begin_shapes_rec(index)).count()
        if layout.get_info(index).datatype in (0, 2, 22):
            metal += region
    metal.merge()

    # Parts of lines wider than 5 um survive shrinking by half that width. A
    # polygon with such a part counts as wide as a whole, which is the safe side.
    half = int(round(WIDE_UM / 2 / dbu))
    wide = metal.interacting(metal.sized(-half))
    narrow = metal.not_interacting(metal.sized(-half))
    space = int(round(SPACE_UM / dbu))
    run = int(round(RUN_UM / dbu)) + 1
    pairs = wide.space_check(space, False, kdb.Metrics.Projection, None, run, None)
    pairs += wide.separation_check(narrow, space, False, kdb.Metrics.Projection, None, run, None)

    area = metal.area() * dbu * dbu
    print(f"layout: {args.layout}, cell {args.top}, {total} shapes on {len(layout.layer_indexes())} layers")
    print(f"TopMetal2 (layer {TOPMETAL2}): {shapes} shapes on {len(metal_layers)} datatypes, "
          f"{texts} texts, {area:.1f} um2 of metal")
    print(f"TM2.bR: {pairs.count()} places where a line wider than {WIDE_UM:g} um runs "
          f"over {RUN_UM:g} um beside another closer than {SPACE_UM:g} um")
    for pair in list(pairs.each())[:10]:
        box = pair.bbox()
        print(f"  at ({box.left * dbu:.2f}, {box.bottom * dbu:.2f}) to "
              f"({box.right * dbu:.2f}, {box.top * dbu:.2f})")

    failed = False
    if shapes:
        print(f"FAIL: {shapes} TopMetal2 shapes in {args.top}, which leaves TopMetal2 to the chip")
        failed = True
    if pairs.count():
        print(f"FAIL: {pairs.count()} TM2.bR spacing violations")
        failed = True
    if failed:
        sys.exit(1)
    print("PASS: no TopMetal2")


if __name__ == "__main__":
    main()
