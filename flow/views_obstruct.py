#!/usr/bin/env python3
"""Cut the abstract's obstructions back from the pins on each layer."""

import argparse
import re
import sys


def read(path):
    with open(path) as lef:
        lines = lef.read().split("\n")
    size = None
    pins = {}
    layer = None
    section = None
    for line in lines:
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        if words[0] == "SIZE" and section is None:
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN" and section is None:
            section = words[1]
        elif words[0] == "LAYER" and section is not None:
            layer = words[1]
        elif words[0] == "RECT" and section is not None:
            values = [float(word) for word in words[1:5]]
            pins.setdefault(layer, []).append((min(values[0], values[2]), min(values[1], values[3]),
                                               max(values[0], values[2]), max(values[1], values[3])))
        elif words[0] == "END" and section is not None and words[1:2] == [section]:
            section = None
    return lines, size, pins


def open_rectangles(die, holes):
    """Die minus the holes, as rectangles: vertical slabs, merged where equal."""
    xs = sorted({die[0], die[2]} | {x for box in holes for x in (box[0], box[2]) if die[0] < x < die[2]})
    slabs = []
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in holes if box[0] <= left and box[2] >= right)
        free = []
        bottom = die[1]
        for low, high in spans:
            if low > bottom:
                free.append((bottom, low))
            bottom = max(bottom, high)
        if bottom < die[3]:
            free.append((bottom, die[3]))
        if slabs and slabs[-1][2] == free and slabs[-1][1] == left:
            slabs[-1] = (slabs[-1][0], right, free)
        else:
            slabs.append((left, right, free))
    return [(left, low, right, high) for left, right, free in slabs for low, high in free]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("--out", help="write here instead of in place")
    parser.add_argument("--whole", action="store_true",
                        help="obstruct the whole die on every layer, pins included")
    arguments = parser.parse_args()

    lines, size, pins = read(arguments.lef)
    if size is None:
        print(f"FAIL: no SIZE in {arguments.lef}")
        return 1
    start = next((index for index, line in enumerate(lines) if line.strip() == "OBS"), None)
    if start is None:
        print(f"FAIL: no OBS in {arguments.lef}")
        return 1
    end = next(index for index in range(start, len(lines)) if lines[index].strip() == "END")
    layers = [match.group(1) for line in lines[start:end] for match in [re.match(r"\s*LAYER\s+(\S+)", line)] if match]

    die = (0.0, 0.0, size[0], size[1])
    body = ["  OBS"]
    for layer in layers:
        holes = [] if arguments.whole else pins.get(layer, [])
        body.append(f"    LAYER {layer} ;")
        for box in open_rectangles(die, holes):
            body.append("     RECT  " + " ".join(f"{value:.3f}".rstrip("0").rstrip(".") for value in box) + " ;")
    body.append("  END")

    with open(arguments.out or arguments.lef, "w") as lef:
        lef.write("\n".join(lines[:start] + body + lines[end + 1:]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
