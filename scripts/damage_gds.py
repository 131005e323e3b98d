#!/usr/bin/env python3
"""Copy of a block's GDS with one base-layer fault, to show the base layer check failing."""

import argparse
import sys

import klayout.db as kdb

ACTIV = (1, 0)
SITE_UM = 0.48


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("out")
    parser.add_argument("--top", default="ofdr")
    fault = parser.add_mutually_exclusive_group(required=True)
    fault.add_argument("--add-shape", action="store_true", help="a 1 x 1 um Activ box in the top cell")
    fault.add_argument("--move-cell", action="store_true", help="the first placed standard cell one site to the right")
    args = parser.parse_args()

    layout = kdb.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        print(f"no cell {args.top} in {args.gds}")
        return 1

    if args.add_shape:
        box = kdb.DBox(20.0, 20.0, 21.0, 21.0)
        top.shapes(layout.layer(*ACTIV)).insert(box)
        print(f"Activ box added at {box}")
    else:
        instance = next((instance for instance in top.each_inst()
                         if layout.cell(instance.cell_index).name.startswith("sg13g2_")
                         and not layout.cell(instance.cell_index).name.startswith(("sg13g2_fill", "sg13g2_decap"))), None)
        if instance is None:
            print("no standard cell in the top cell")
            return 1
        name = layout.cell(instance.cell_index).name
        before = instance.dcplx_trans
        instance.transform(kdb.DTrans(SITE_UM, 0.0))
        print(f"{name} moved from {before} to {instance.dcplx_trans}")

    layout.write(args.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
