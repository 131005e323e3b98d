#!/usr/bin/env python3
"""Draws the Activ fill squares of the fill stage into the top cell of the merged GDS."""
import argparse
import json
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", default="ofdr")
    parser.add_argument("--boxes", required=True)
    parser.add_argument("--rules", required=True)
    args = parser.parse_args()

    rules = json.load(open(args.rules))
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"Activ fill: no cell {args.top} in {args.gds}")
    size = round(rules["size"] / layout.dbu)
    layer = layout.layer(*rules["fill_layer"])

    # A rerun of the merge may hand back a GDS that already holds the fill
    top.shapes(layer).clear()
    count = 0
    for line in open(args.boxes):
        words = line.split()
        if len(words) != 2:
            sys.exit(f"Activ fill: unreadable line '{line.strip()}' in {args.boxes}")
        x, y = map(int, words)
        top.shapes(layer).insert(db.Box(x, y, x + size, y + size))
        count += 1
    if count == 0:
        sys.exit(f"Activ fill: no square in {args.boxes}")

    layout.write(args.gds)
    print(f"Activ fill: {count} squares of {rules['size']} um drawn on "
          f"{rules['fill_layer'][0]}/{rules['fill_layer'][1]} in {args.top}")


if __name__ == "__main__":
    main()
