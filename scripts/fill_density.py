#!/usr/bin/env python3
"""Activ, GatPoly and metal density of the block's GDS, over the die and in 800 um windows, and the fill's own spacing."""
import argparse
import sys

import klayout.db as db

LAYERS = [("Activ", 1), ("GatPoly", 5), ("Metal1", 8), ("Metal2", 10), ("Metal3", 30), ("Metal4", 50), ("Metal5", 67),
          ("TopMetal1", 126), ("TopMetal2", 134)]
DRAWING, FILLER = 0, 22

# The kit's density rules: global minimum and maximum, then the 800 um
# window's, stepped by half a window. Activ must keep 0.5% above the kit's
# 35% (AFil.g), so that a small change of the layout cannot fail it.
GLOBAL = {"Activ": (0.355, 0.55), "GatPoly": (0.15, 1.0), "TopMetal1": (0.25, 0.70), "TopMetal2": (0.25, 0.70)}
GLOBAL_METAL = (0.35, 0.60)
WINDOWS = {"Activ": (0.25, 0.65), "GatPoly": (0.0, 1.0), "TopMetal2": (0.0, 1.0)}
WINDOW = (0.25, 0.75)
WINDOW_SIZE = 800.0
WINDOW_STEP = 400.0
TILE = 100.0
# The kit's filler space rules (AFil.b, GFil.c, MnFil.b, TM1Fil.b)
FILL_SPACE = {"Activ": 0.42, "GatPoly": 0.8, "TopMetal1": 3.0}
FILL_SPACE_METAL = 0.42


class Tiles(db.TileOutputReceiver):
    def __init__(self, areas):
        self.areas = areas

    def put(self, ix, iy, tile, value, dbu, clip):
        self.areas[ix][iy] = value


def tile_areas(layout, top, layer, datatypes, die, tiles_x, tiles_y, threads):
    areas = [[0.0] * tiles_y for _ in range(tiles_x)]
    processor = db.TilingProcessor()
    names = []
    for datatype in datatypes:
        if layout.find_layer(layer, datatype) is not None:
            name = f"layer{datatype}"
            processor.input(name, layout, top.cell_index(), db.LayerInfo(layer, datatype))
            names.append(name)
    if not names:
        return areas
    processor.dbu = layout.dbu
    processor.frame = die.to_dtype(layout.dbu)
    processor.tile_size(TILE, TILE)
    processor.tile_origin(die.left * layout.dbu, die.bottom * layout.dbu)
    processor.threads = threads
    processor.output("areas", Tiles(areas))
    processor.queue(f"_output(areas, to_f(({' + '.join(names)}).merged.area(_tile.bbox)) * _dbu * _dbu)")
    processor.execute("metal density")
    return areas


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--top", default="ofdr")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"FAIL: no cell {args.top} in {args.gds}")
    die = top.bbox()
    unit = layout.dbu
    width, height = die.width() * unit, die.height() * unit
    tiles_x, tiles_y = int(-(-width // TILE)), int(-(-height // TILE))
    print(f"die {width:.2f} x {height:.2f} um, tiles of {TILE:.0f} um")

    failures = []
    for name, layer in LAYERS:
        areas = tile_areas(layout, top, layer, (DRAWING, FILLER), die, tiles_x, tiles_y, args.threads)
        fill = tile_areas(layout, top, layer, (FILLER,), die, tiles_x, tiles_y, args.threads)
        total = sum(map(sum, areas))
        density = total / (width * height)
        fill_density = sum(map(sum, fill)) / (width * height)
        low, high = GLOBAL.get(name, GLOBAL_METAL)

        # Windows from the die's corner, stepped by half a window, the last
        # one flush with the far edge
        span, step = int(WINDOW_SIZE / TILE), int(WINDOW_STEP / TILE)
        starts_x = sorted(set(list(range(0, max(tiles_x - span, 0) + 1, step)) + [max(tiles_x - span, 0)]))
        starts_y = sorted(set(list(range(0, max(tiles_y - span, 0) + 1, step)) + [max(tiles_y - span, 0)]))
        worst_low, worst_high = 1.0, 0.0
        for sx in starts_x:
            for sy in starts_y:
                window = sum(areas[x][y] for x in range(sx, min(sx + span, tiles_x)) for y in range(sy, min(sy + span, tiles_y)))
                window_area = min(span * TILE, width - sx * TILE) * min(span * TILE, height - sy * TILE)
                ratio = window / window_area
                worst_low, worst_high = min(worst_low, ratio), max(worst_high, ratio)
        # Pairs of fill boxes closer than the filler space
        close = 0
        filler = layout.find_layer(layer, FILLER)
        if filler is not None:
            boxes = db.Region(top.begin_shapes_rec(filler))
            boxes.merged_semantics = False
            space = int(round(FILL_SPACE.get(name, FILL_SPACE_METAL) / unit))
            close = boxes.space_check(space, False, db.Metrics.Euclidian, None, None, None, False).count()

        window_low, window_high = WINDOWS.get(name, WINDOW)
        verdict = "PASS" if low <= density <= high and close == 0 and window_low <= worst_low and worst_high <= window_high else "FAIL"
        if name == "TopMetal2":
            verdict = "CHIP" if density == 0 else "FAIL"
        print(f"{name:9s} {100 * density:6.2f}% (fill {100 * fill_density:5.2f}%), global {100 * low:.1f}-{100 * high:.0f}%, "
              f"800 um windows {100 * worst_low:5.1f}-{100 * worst_high:5.1f}% (limits {100 * window_low:.0f}-{100 * window_high:.0f}%), "
              f"fill pairs too close {close}: {verdict}")
        if verdict == "FAIL":
            failures.append(name)
    if failures:
        print("FAIL: density or fill spacing out of the kit's limits on " + ", ".join(failures))
        return 1
    print("PASS: density and fill spacing within the kit's limits on Activ (at least 35.5%), GatPoly and Metal1 to TopMetal1; "
          "TopMetal2 left to the chip")
    return 0


if __name__ == "__main__":
    sys.exit(main())
