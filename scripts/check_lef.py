#!/usr/bin/env python3
"""Check the block's LEF abstract against the routed DEF and the pin plan."""

import argparse
import fnmatch
import re
import sys

# Pin plan: side of the die and allowed layers for each port group
PIN_PLAN = [
    ("adc_*", "west", {"Metal3"}),
    ("res_*", "east", {"Metal3"}),
    ("ahb_*", "south", {"Metal2", "Metal4"}),
    ("clk", "south", {"Metal2", "Metal4"}),
    ("hclk", "south", {"Metal2", "Metal4"}),
    ("rst_n", "south", {"Metal2", "Metal4"}),
    ("hresetn", "south", {"Metal2", "Metal4"}),
    ("scan_*", "south", {"Metal2", "Metal4"}),
]
SUPPLY_LAYER = "TopMetal1"
OBSTRUCTED_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
FREE_LAYERS = ["TopVia2", "TopMetal2"]
TOLERANCE = 0.0015


def read_lef(path):
    macro = {"size": None, "pins": {}, "obs": []}
    pin = None
    layer = None
    section = None
    with open(path) as lef:
        for line in lef:
            words = line.replace(";", " ; ").split()
            if not words or words[0].startswith("#"):
                continue
            key = words[0]
            if key == "SIZE" and section is None:
                macro["size"] = (float(words[1]), float(words[3]))
            elif key == "PIN" and section is None:
                pin = {"direction": None, "use": "SIGNAL", "shapes": []}
                macro["pins"][words[1]] = pin
                section = "pin"
            elif key == "OBS":
                section = "obs"
            elif key == "DIRECTION" and section == "pin":
                pin["direction"] = words[1]
            elif key == "USE" and section == "pin":
                pin["use"] = words[1]
            elif key == "LAYER" and section in ("pin", "obs"):
                layer = words[1]
            elif key == "RECT" and section in ("pin", "obs"):
                values = [float(word) for word in words[1:5]]
                box = (min(values[0], values[2]), min(values[1], values[3]),
                       max(values[0], values[2]), max(values[1], values[3]))
                if section == "pin":
                    pin["shapes"].append((layer, box))
                else:
                    macro["obs"].append((layer, box))
            elif key == "END" and section == "pin" and len(words) > 1 and words[1] in macro["pins"]:
                section = None
            elif key == "END" and section == "obs" and len(words) == 1:
                section = None
    return macro


def points(line, units):
    """Coordinates of the DEF points ( x y ) on a line, in microns."""
    values = []
    for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line):
        values += [float(x) / units, float(y) / units]
    return values


def read_def(path):
    design = {"die": None, "pins": {}, "straps": {}}
    units = None
    section = None
    pin = None
    net = None
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = points(line, units)
                design["die"] = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif words[0] == "PINS":
                section = "pins"
            elif words[0] == "SPECIALNETS":
                section = "specialnets"
            elif words[0] == "END" and len(words) > 1 and words[1] in ("PINS", "SPECIALNETS"):
                section = None
                if words[1] == "SPECIALNETS":
                    break
            elif section == "pins":
                if words[0] == "-":
                    pin = {"direction": None, "layer": None, "box": None, "at": None, "special": "SPECIAL" in words}
                    design["pins"][words[1]] = pin
                    match = re.search(r"\+ DIRECTION (\S+)", line)
                    if match:
                        pin["direction"] = match.group(1)
                elif pin is not None and words[:2] == ["+", "LAYER"] and pin["layer"] is None:
                    numbers = points(line, units)
                    pin["layer"] = words[2]
                    pin["box"] = tuple(numbers)
                elif pin is not None and words[0] == "+" and words[1] in ("FIXED", "PLACED"):
                    numbers = points(line, units)
                    pin["at"] = (numbers[0], numbers[1])
                    pin["orient"] = words[-2] if words[-1] == ";" else words[-1]
            elif section == "specialnets":
                if words[0] == "-":
                    net = words[1]
                match = re.search(r"(?:ROUTED|NEW) (\S+) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", line)
                if match and net is not None:
                    layer = match.group(1)
                    width = float(match.group(2)) / units
                    x1, y1 = float(match.group(3)) / units, float(match.group(4)) / units
                    x2 = x1 if match.group(5) == "*" else float(match.group(5)) / units
                    y2 = y1 if match.group(6) == "*" else float(match.group(6)) / units
                    if x1 == x2:
                        box = (x1 - width / 2, min(y1, y2), x1 + width / 2, max(y1, y2))
                    else:
                        box = (min(x1, x2), y1 - width / 2, max(x1, x2), y1 + width / 2)
                    design["straps"].setdefault(net, []).append((layer, width, box))
    return design


def same_box(first, second):
    return all(abs(a - b) <= TOLERANCE for a, b in zip(first, second))


def union_area(boxes):
    xs = sorted({x for box in boxes for x in (box[0], box[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        covered = 0.0
        top = None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def planned(name):
    for pattern, side, layers in PIN_PLAN:
        if fnmatch.fnmatchcase(name, pattern):
            return side, layers
    return None, None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--pins", help="write the pin table to this CSV file")
    arguments = parser.parse_args()

    failures = []
    try:
        macro = read_lef(arguments.lef)
        design = read_def(arguments.def_path)
    except (OSError, ValueError, IndexError, TypeError) as error:
        print(f"FAIL: cannot read the views: {error}")
        return 1

    # Size
    if design["die"] is None:
        failures.append(f"no DIEAREA in {arguments.def_path}")
        die = (0.0, 0.0, 0.0, 0.0)
    else:
        die = design["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    if macro["size"] is None:
        failures.append(f"no SIZE in {arguments.lef}")
    elif abs(macro["size"][0] - width) > TOLERANCE or abs(macro["size"][1] - height) > TOLERANCE:
        failures.append(f"LEF size {macro['size'][0]} x {macro['size'][1]} is not the die, {width} x {height}")
    print(f"INFO: die {width:.3f} x {height:.3f} um")

    # Signal pins
    signal_pins = {name: pin for name, pin in design["pins"].items() if not pin["special"]}
    if not signal_pins:
        failures.append(f"no signal pin in {arguments.def_path}")
    table = []
    for name, placed in sorted(signal_pins.items()):
        side, layers = planned(name)
        if side is None:
            failures.append(f"{name} is in no group of the pin plan")
            continue
        if placed["box"] is None or placed["at"] is None or placed.get("orient") != "N":
            failures.append(f"{name} has no plain placed shape in the DEF")
            continue
        box = (placed["at"][0] + placed["box"][0], placed["at"][1] + placed["box"][1],
               placed["at"][0] + placed["box"][2], placed["at"][1] + placed["box"][3])
        table.append((name, placed["direction"], side, placed["layer"], (box[0] + box[2]) / 2, (box[1] + box[3]) / 2))
        if placed["layer"] not in layers:
            failures.append(f"{name} is placed on {placed['layer']}, not on {' or '.join(sorted(layers))}")
        edge = {"west": abs(box[0] - die[0]), "east": abs(box[2] - die[2]),
                "south": abs(box[1] - die[1]), "north": abs(box[3] - die[3])}[side]
        if edge > TOLERANCE:
            failures.append(f"{name} is not on the {side} edge of the die")
        pin = macro["pins"].get(name)
        if pin is None:
            failures.append(f"{name} is no pin of the LEF")
            continue
        if pin["direction"] != placed["direction"]:
            failures.append(f"{name} is {pin['direction']} in the LEF and {placed['direction']} in the DEF")
        if len(pin["shapes"]) != 1:
            failures.append(f"{name} has {len(pin['shapes'])} shapes in the LEF, not one")
        elif pin["shapes"][0][0] != placed["layer"] or not same_box(pin["shapes"][0][1], box):
            failures.append(f"{name} is at {pin['shapes'][0]} in the LEF and at {(placed['layer'], box)} in the DEF")
    extra = sorted(name for name, pin in macro["pins"].items()
                   if pin["use"] not in ("POWER", "GROUND") and name not in signal_pins)
    if extra:
        failures.append(f"LEF pins that the DEF lacks: {' '.join(extra)}")
    print(f"INFO: {len(table)} signal pins compared")

    # Supply straps
    supplies = {name: pin for name, pin in macro["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    if sorted(supplies) != ["VDD", "VSS"]:
        failures.append(f"the LEF's supply pins are {sorted(supplies)}, not VDD and VSS")
    for name, pin in sorted(supplies.items()):
        straps = [(width, box) for layer, width, box in design["straps"].get(name, []) if layer == SUPPLY_LAYER]
        if not straps:
            failures.append(f"no {SUPPLY_LAYER} strap of {name} in the DEF")
            continue
        off_layer = sorted({layer for layer, box in pin["shapes"] if layer != SUPPLY_LAYER})
        if off_layer:
            failures.append(f"{name} has pin shapes on {' '.join(off_layer)}")
        pin_boxes = sorted(box for layer, box in pin["shapes"] if layer == SUPPLY_LAYER)
        strap_boxes = sorted(box for width, box in straps)
        if len(pin_boxes) != len(strap_boxes) or not all(map(same_box, pin_boxes, strap_boxes)):
            failures.append(f"{name}'s {len(pin_boxes)} pin shapes are not its {len(strap_boxes)} {SUPPLY_LAYER} straps")
        centres = sorted((box[0] + box[2]) / 2 for box in strap_boxes)
        pitches = sorted({round(b - a, 3) for a, b in zip(centres, centres[1:])})
        widths = sorted({round(width, 3) for width, box in straps})
        print(f"INFO: {name} {SUPPLY_LAYER} straps: {len(straps)}, width {' '.join(map(str, widths))} um, "
              f"pitch {' '.join(map(str, pitches))} um, first centre at x = {centres[0]:.3f} um, "
              f"y {strap_boxes[0][1]:.3f} to {strap_boxes[0][3]:.3f} um")

    # Obstructions
    for layer in OBSTRUCTED_LAYERS:
        obstructions = [box for obs_layer, box in macro["obs"] if obs_layer == layer]
        if not obstructions:
            failures.append(f"no obstruction on {layer}")
            continue
        pins = [box for pin in macro["pins"].values() for pin_layer, box in pin["shapes"] if pin_layer == layer]
        clipped = [(max(box[0], die[0]), max(box[1], die[1]), min(box[2], die[2]), min(box[3], die[3]))
                   for box in obstructions + pins]
        clipped = [box for box in clipped if box[2] > box[0] and box[3] > box[1]]
        covered = union_area(clipped)
        blocked = [box for box in pins
                   if any(min(box[2], cover[2]) > max(box[0], cover[0]) and min(box[3], cover[3]) > max(box[1], cover[1])
                          for cover in obstructions)]
        if blocked:
            failures.append(f"{len(blocked)} pin shapes on {layer} lie under an obstruction")
        if covered < width * height * (1 - 1e-9):
            failures.append(f"{layer} is open over {width * height - covered:.3f} um2 outside pins and obstructions")
    for layer in FREE_LAYERS:
        shapes = [box for obs_layer, box in macro["obs"] if obs_layer == layer]
        shapes += [box for pin in macro["pins"].values() for pin_layer, box in pin["shapes"] if pin_layer == layer]
        if shapes:
            failures.append(f"{len(shapes)} shapes on {layer}, which is left to the chip")

    if arguments.pins:
        with open(arguments.pins, "w") as pins_file:
            pins_file.write("name,direction,side,layer,x_um,y_um\n")
            for name, direction, side, layer, x, y in table:
                pins_file.write(f"{name},{direction},{side},{layer},{x:.3f},{y:.3f}\n")

    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        return 1
    print(f"PASS: LEF abstract {arguments.lef} matches {arguments.def_path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
