#!/usr/bin/env python3
"""Holds the placed ofdr block to its floorplan targets.

Reads the DEF after the power grid (for the starting utilization), the DEF
after detailed placement, the cell and macro LEFs and the flow's settings.
Prints each figure and exits 1 if any target is missed.
"""
import argparse
import re
import sys

UTILIZATION_TOLERANCE = 0.015
ASPECT_RANGE = (1.39, 1.41)
SIGNAL_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5")
SOUTH_PORTS = ("ahb_", "scan_", "clk", "rst_n", "hclk", "hresetn")
CLOCK_PIN_TOLERANCE = 30.0
# Lanes' band and east strip, from the specification's floorplan
LANE_BAND = 1260.0
EAST_STRIP = 250.0
# A unit fails when more than this share of its cells lies outside its
# region. The placer spreads a few cells over each border (0.8% at most on
# the release 2.1 layout), while logic placed in the wrong area takes a
# large part of its unit (96.5% of a twiddle multiplier, run 034).
OUTSIDE_LIMIT = 0.05
DEF_ORIENT = {"N": "R0", "FS": "MX", "S": "R180", "FN": "MY", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}


def flow_settings(path):
    settings = {}
    with open(path) as text:
        for line in text:
            found = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
            if found:
                settings[found.group(1)] = found.group(2)
    return settings


def die_area_limit(path):
    text = open(path).read()
    found = re.search(r'figure\s*=\s*"die_area_um2"\s*\n\s*max\s*=\s*([\d.]+)', text)
    return float(found.group(1)) if found else None


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as text:
            for line in text:
                found = re.match(r"\s*MACRO\s+(\S+)", line)
                if found:
                    macro = found.group(1)
                found = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
                if found and macro:
                    sizes[macro] = (float(found.group(1)), float(found.group(2)))
    return sizes


def read_def(path):
    text = open(path).read()
    layout = {"units": float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))}
    scale = layout["units"]
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    layout["die"] = tuple(int(value) / scale for value in die.groups())

    rows = re.findall(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
    layout["rows"] = [(site, int(x) / scale, int(y) / scale, int(count_x), int(count_y), int(step_x) / scale, int(step_y) / scale)
                      for site, x, y, count_x, count_y, step_x, step_y in rows]

    components = []
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    for entry in section.group(1).split(";"):
        found = re.search(r"-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not found:
            continue
        name, master, rest = found.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
        halo = re.search(r"\+\s+HALO\s+(?:SOFT\s+)?(\d+)\s+(\d+)\s+(\d+)\s+(\d+)", rest)
        components.append({
            "name": name.replace("\\", ""),
            "master": master,
            "placed": bool(place),
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
            "x_dbu": int(place.group(2)) if place else None,
            "y_dbu": int(place.group(3)) if place else None,
            "orient": place.group(4) if place else None,
            "halo": tuple(int(value) / scale for value in halo.groups()) if halo else None,
        })
    layout["components"] = components

    pins = []
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    for entry in section.group(1).split(";"):
        found = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
        if not found:
            continue
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        pins.append({
            "name": found.group(1).replace("\\", ""),
            "special": "+ SPECIAL" in entry,
            "layers": set(re.findall(r"\+\s+LAYER\s+(\S+)", entry)),
            "x": int(place.group(1)) / scale if place else None,
            "y": int(place.group(2)) / scale if place else None,
        })
    layout["pins"] = pins

    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    layout["special_layers"] = set(re.findall(r"(?:ROUTED|NEW|FIXED|COVER)\s+(\w+)", special.group(1))) if special else set()
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    layout["signal_layers"] = set(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", nets.group(1))) if nets else set()
    return layout


def bounding(component, sizes):
    width, height = sizes[component["master"]]
    if DEF_ORIENT.get(component["orient"], "R0") in ("R90", "R270", "MX90", "MY90"):
        width, height = height, width
    return component["x"], component["y"], component["x"] + width, component["y"] + height


def pin_gap(boxes, halo, width, clock_x, left, right):
    """The free stretch of the south edge that holds the clock pin, next to the south spectrum memories."""
    south = sorted(box for name, box in boxes.items()
                   if re.search(r"u_lane\[[0-2]\]", name))
    if not south or clock_x is None:
        return None
    edges = [left] + [value for box in south for value in (box[0] - halo, box[2] + halo)] + [right]
    for start, end in zip(edges[0::2], edges[1::2]):
        if start <= clock_x <= end:
            if start == left:
                start = max(start, end - width)
            if end == right:
                end = min(end, start + width)
            return start, end
    return None


def grown(box, margin):
    return box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin


def centre(box):
    return (box[0] + box[2]) / 2, (box[1] + box[3]) / 2


def inside(point, boxes):
    return any(box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3] for box in boxes)


def unit_regions(boxes, core, halo, lanes, gap):
    """Each unit's region (boxes and a description), with None for the transform where a macro is missing."""
    left, bottom, right, top = core
    records = [boxes.get(f"u_buffer.u_record[{index}].u_macro") for index in (0, 1)]
    delays = {length: boxes.get(f"u_fft.u_delay{length}.u_macro") for length in (128, 256, 512)}
    spectra = [boxes.get(f"u_lane[{lane}].u_unit.u_spectrum.u_macro") for lane in range(lanes)]
    if None in records or None in delays.values() or None in spectra:
        return None, {}

    # The channel between the lanes' band and record 1 holds the records'
    # read registers, so its depth is the pin face of every memory
    band_top = bottom + LANE_BAND
    island = (min(box[0] for box in records), min(box[1] for box in records),
              max(box[2] for box in records), max(box[3] for box in records))
    pin_face = island[1] - halo - band_top
    island_faces = grown(island, halo + pin_face)
    row_bottom = min(box[1] for box in delays.values())
    row_faces = (min(box[0] for box in delays.values()) - halo - pin_face, row_bottom - halo - pin_face,
                 max(box[2] for box in delays.values()) + halo + pin_face, top)
    north_east = (island[2] + halo, band_top, right, top)
    transform = [north_east, row_faces, island_faces]
    strip_left = right - EAST_STRIP

    regions = {
        "u_frontend": ([(left, band_top, delays[256][2] + halo, top)],
                       f"north-west, x to {delays[256][2] + halo:.0f}"),
        "u_buffer": ([island_faces, (island_faces[0], band_top, right, island[1] - halo)],
                     "records island, pin faces and channel"),
        "u_fft": (transform, f"north-east from x {north_east[0]:.0f}, delay row, records' faces"),
        "u_fft.u_delay": ([row_faces], f"delay row's pin face, y above {row_faces[1]:.0f}"),
        "u_broadcast": ([north_east], f"north-east from x {north_east[0]:.0f}"),
        "u_results": ([(strip_left, bottom, right, band_top)], f"east strip, x from {strip_left:.0f}"),
    }
    for index in (0, 1):
        regions[f"u_buffer.u_record[{index}]"] = ([grown(records[index], halo + pin_face)], f"record {index} and its faces")

    # Each south lane spans its memory and the near half of each neighbour's
    south = spectra[:3]
    for lane in range(len(south)):
        west = left if lane == 0 else centre(south[lane - 1])[0]
        east = strip_left if lane == len(south) - 1 else centre(south[lane + 1])[0]
        regions[f"u_lane[{lane}]"] = ([(west, bottom, east, band_top)], f"band, x {west:.0f} to {east:.0f}")
    if lanes > 3:
        regions["u_lane[3]"] = ([grown(spectra[3], halo + pin_face)], "east-centre memory and its faces")

    # The bridge and the reset synchronizer stand in the pin gap, up to one
    # pin face above the spectrum memories
    if gap is not None:
        corner = (gap[0], bottom, gap[1], south[0][3] + halo + pin_face)
        regions["u_host"] = ([corner], f"pin gap, x {gap[0]:.0f} to {gap[1]:.0f}")
        regions["u_reset_sync"] = regions["u_host"]
    return transform, regions


def placement_units(names, lanes):
    """Units to judge, each with the name prefixes of its cells."""
    units = [("u_frontend", ["u_frontend."]), ("u_buffer", ["u_buffer."])]
    units += [(f"u_buffer.u_record[{index}]", [f"u_buffer.u_record[{index}]."]) for index in (0, 1)]
    units.append(("u_fft", ["u_fft."]))
    stages = sorted({int(found.group(1)) for name in names for found in [re.match(r"u_fft\.u_stage\[(\d+)\]\.", name)] if found})
    twiddles = sorted({int(found.group(1)) for name in names for found in [re.match(r"u_fft\.u_twiddle\[(\d+)\]\.", name)] if found})
    units += [(f"u_fft.u_stage[{stage}]", [f"u_fft.u_stage[{stage}]."]) for stage in stages]
    units += [(f"u_fft.u_twiddle[{index}]", [f"u_fft.u_twiddle[{index}]."]) for index in twiddles]
    units += [(f"u_fft.u_delay{length}", [f"u_fft.u_delay{length}.", f"u_fft.u_address{length}."]) for length in (128, 256, 512)]
    units.append(("u_broadcast", ["u_broadcast."]))
    units += [(f"u_lane[{lane}]", [f"u_lane[{lane}]."]) for lane in range(lanes)]
    units += [("u_results", ["u_results."]), ("u_host", ["u_host."]), ("u_reset_sync", ["u_reset_sync."])]
    return units, len(stages), len(twiddles)


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, passed, label, figure):
        print(f"{'ok  ' if passed else 'FAIL'} {label:<44} {figure}")
        if not passed:
            self.failures += 1


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--floorplan", required=True, help="DEF after the power grid")
    parser.add_argument("--placed", required=True, help="DEF after detailed placement")
    parser.add_argument("--config", required=True, help="the flow's settings")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs")
    parser.add_argument("--limits", default="signoff/ofdr.limits.toml", help="the specification's limits")
    parser.add_argument("--lanes", type=int, default=3)
    options = parser.parse_args()

    settings = flow_settings(options.config)
    sizes = lef_sizes(options.lef)
    report = Report()

    # Starting utilization, after the scan swap and before placement
    start = read_def(options.floorplan)
    rows = start["rows"]
    core = (min(row[1] for row in rows), min(row[2] for row in rows),
            max(row[1] + row[3] * row[5] for row in rows), max(row[2] + row[4] * row[6] + 3.78 for row in rows))
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = sum(sizes[part["master"]][0] * sizes[part["master"]][1] for part in start["components"] if part["master"] in sizes)
    target = float(settings["FLOOR_UTILIZATION"])
    utilization = used / core_area
    report.check(abs(utilization - target) <= UTILIZATION_TOLERANCE, "starting utilization",
                 f"{utilization:.3f} (target {target} +/- {UTILIZATION_TOLERANCE})")

    placed = read_def(options.placed)
    left, bottom, right, top = placed["die"]
    width, height = right - left, top - bottom
    aspect = width / height
    report.check(ASPECT_RANGE[0] <= aspect <= ASPECT_RANGE[1], "die aspect",
                 f"{aspect:.4f} ({width:.2f} x {height:.2f} um)")
    area_limit = die_area_limit(options.limits)
    report.check(area_limit is not None and width * height <= area_limit, "die area",
                 f"{width * height / 1e6:.3f} mm2 (limit {area_limit / 1e6 if area_limit else 0:.3f})")

    # Macros: orientation, planned edge, grid, halos
    halo_size = float(settings["MACRO_HALO"])
    macros = [part for part in placed["components"] if part["master"].startswith("RM_IHPSG13")]
    core_bottom = min(row[2] for row in placed["rows"])
    core_top = max(row[2] for row in placed["rows"]) + 3.78
    middle_x, middle_y = (left + right) / 2, (bottom + top) / 2
    edge_slack = halo_size + 3.78
    boxes = {}
    for macro in macros:
        name, orient = macro["name"], DEF_ORIENT.get(macro["orient"], macro["orient"])
        box = bounding(macro, sizes)
        boxes[name] = box
        report.check(orient in ("R0", "MX"), f"{name} orientation", orient)
        report.check(macro["x_dbu"] % 5 == 0 and macro["y_dbu"] % 5 == 0 and
                     box[0] >= left and box[1] >= bottom and box[2] <= right and box[3] <= top,
                     f"{name} on grid, inside die", f"({box[0]:.2f}, {box[1]:.2f})")
        halo = macro["halo"]
        report.check(halo is not None and min(halo) >= halo_size and
                     box[0] - halo[0] >= left and box[1] - halo[1] >= bottom and
                     box[2] + halo[2] <= right and box[3] + halo[3] <= top,
                     f"{name} halo", "none" if halo is None else " ".join(f"{value:g}" for value in halo))

        lane = re.search(r"u_lane\[(\d+)\]", name)
        if re.search(r"u_delay\d+", name):
            planned = orient == "R0" and top - box[3] <= edge_slack + (top - core_top)
            where = "north edge, pins south"
        elif re.search(r"u_record\[0\]", name):
            planned = orient == "MX" and box[2] < right * 0.6 and abs(box[1] - middle_y) < height / 4
            where = "west of centre, upper, pins north"
        elif re.search(r"u_record\[1\]", name):
            planned = orient == "R0" and box[2] < right * 0.6 and abs(box[3] - middle_y) < height / 4
            where = "west of centre, lower, pins south"
        elif lane and int(lane.group(1)) < 3:
            planned = orient == "MX" and box[1] - bottom <= edge_slack + (core_bottom - bottom)
            where = "south edge, pins north"
        elif lane:
            planned = orient == "R0" and box[0] > middle_x and abs((box[1] + box[3]) / 2 - middle_y) < height / 4
            where = "east centre, pins south"
        else:
            planned, where = False, "no planned place"
        report.check(planned, f"{name} place", where)

    records = [boxes.get(f"u_buffer.u_record[{index}].u_macro") for index in (0, 1)]
    report.check(None not in records and records[0][0] == records[1][0] and
                 abs(records[0][1] - records[1][3] - 2 * halo_size) < 1, "records back to back",
                 "record 0 above record 1" if None not in records else "missing")

    names = sorted(boxes)
    overlaps = [(first, second) for index, first in enumerate(names) for second in names[index + 1:]
                if boxes[first][0] < boxes[second][2] and boxes[second][0] < boxes[first][2]
                and boxes[first][1] < boxes[second][3] and boxes[second][1] < boxes[first][3]]
    report.check(not overlaps and len(macros) == 5 + options.lanes, "macros", f"{len(macros)}, overlaps {len(overlaps)}")

    # Standard cells in the keep-outs
    keep_outs = [(box[0] - halo_size, box[1] - halo_size, box[2] + halo_size, box[3] + halo_size) for box in boxes.values()]
    intruders = []
    cells = [part for part in placed["components"] if part["placed"] and not part["master"].startswith("RM_IHPSG13")]
    for cell in cells:
        x0, y0, x1, y1 = bounding(cell, sizes)
        for keep_out in keep_outs:
            if x0 < keep_out[2] and keep_out[0] < x1 and y0 < keep_out[3] and keep_out[1] < y1:
                intruders.append(cell["name"])
                break
    report.check(not intruders, "cells in halos", f"{len(intruders)} of {len(cells)}" + (f", such as {intruders[0]}" if intruders else ""))
    unplaced = [part["name"] for part in placed["components"] if not part["placed"]]
    report.check(not unplaced, "unplaced instances", len(unplaced))

    # Each south lane's logic above its memory: the median cell of the lane
    # lies over the memory's span and above it
    for lane in range(min(options.lanes, 3)):
        memory = boxes.get(f"u_lane[{lane}].u_unit.u_spectrum.u_macro")
        lane_cells = [cell for cell in cells if cell["name"].startswith(f"u_lane[{lane}].")]
        if memory is None or not lane_cells:
            report.check(False, f"u_lane[{lane}] logic above its memory", "no memory or no cells")
            continue
        xs = sorted(cell["x"] for cell in lane_cells)
        ys = sorted(cell["y"] for cell in lane_cells)
        median_x, median_y = xs[len(xs) // 2], ys[len(ys) // 2]
        report.check(memory[0] <= median_x <= memory[2] and median_y > memory[3], f"u_lane[{lane}] logic above its memory",
                     f"median cell ({median_x:.0f}, {median_y:.0f}), memory x {memory[0]:.0f} to {memory[2]:.0f}")

    # Every unit in its region. Cells named after no unit (the flow's
    # repair buffers and inverters, the port buffers and the top's few
    # gates) are placed wherever their nets need them, so they are counted
    # but not judged.
    core_box = (min(row[1] for row in placed["rows"]), core_bottom,
                max(row[1] + row[3] * row[5] for row in placed["rows"]), core_top)
    clock = [pin for pin in placed["pins"] if pin["name"] == "clk" and not pin["special"]]
    gap = pin_gap(boxes, halo_size, float(settings["PIN_GAP"]), clock[0]["x"] if clock else None, left, right)
    transform, regions = unit_regions(boxes, core_box, halo_size, options.lanes, gap)
    report.check(transform is not None, "memories for the unit regions", "found" if transform else "missing")
    names = [cell["name"] for cell in cells]
    units, stages, twiddles = placement_units(names, options.lanes)
    report.check(stages == 10 and twiddles == 4, "transform stages and multipliers", f"{stages} stages, {twiddles} multipliers")
    free = [name for name in names if "." not in name]
    print(f"{'':4} {'cells of no unit, not judged':<44} {len(free)} of {len(cells)}")
    prefixes = tuple(prefix for _, unit_prefixes in units for prefix in unit_prefixes)
    strays = [name for name in names if "." in name and not name.startswith(prefixes)]
    report.check(not strays, "cells of units without a region", f"{len(strays)}" + (f", such as {strays[0]}" if strays else ""))
    centres = {cell["name"]: centre(bounding(cell, sizes)) for cell in cells}
    for unit, unit_prefixes in units:
        key = "u_fft" if unit.startswith(("u_fft.u_stage", "u_fft.u_twiddle")) else \
            "u_fft.u_delay" if unit.startswith("u_fft.u_delay") else unit
        region, where = regions.get(key, (None, "no region"))
        members = [name for name in names if name.startswith(tuple(unit_prefixes))]
        if region is None or not members:
            report.check(False, f"{unit} in its region", f"{len(members)} cells, {where}")
            continue
        outside = sum(1 for name in members if not inside(centres[name], region))
        share = outside / len(members)
        report.check(share <= OUTSIDE_LIMIT, f"{unit} in its region",
                     f"{len(members)} cells, {share:.1%} outside ({where})")

    # Pins by side
    signal_pins = [pin for pin in placed["pins"] if not pin["special"]]
    clock = [pin for pin in signal_pins if pin["name"] == "clk"]
    gap = pin_gap(boxes, halo_size, float(settings["PIN_GAP"]), clock[0]["x"] if clock else None, left, right)
    report.check(gap is not None and gap[1] - gap[0] >= float(settings["PIN_GAP"]) - 1, "pin gap beside the spectrum memories",
                 "none" if gap is None else f"{gap[0]:.1f} to {gap[1]:.1f} um")
    gap = gap or (right, left)
    misplaced = []
    for pin in signal_pins:
        name = pin["name"]
        if pin["x"] is None:
            misplaced.append(name)
        elif name.startswith("adc_"):
            if not (pin["x"] <= left + 1 and abs(pin["y"] - middle_y) < height / 4):
                misplaced.append(name)
        elif name.startswith("res_"):
            if not (pin["x"] >= right - 1 and abs(pin["y"] - middle_y) < height / 4):
                misplaced.append(name)
        elif name.startswith(SOUTH_PORTS):
            if not (pin["y"] <= bottom + 1 and gap[0] <= pin["x"] <= gap[1]):
                misplaced.append(name)
        else:
            misplaced.append(name)
    report.check(not misplaced, "pins on their sides", f"{len(signal_pins) - len(misplaced)} of {len(signal_pins)}" +
                 (f", such as {misplaced[0]}" if misplaced else ""))
    offset = float(settings["CLOCK_PIN_OFFSET"])
    clock_offset = clock[0]["x"] - middle_x if clock and clock[0]["x"] is not None else float("nan")
    report.check(abs(clock_offset - offset) <= CLOCK_PIN_TOLERANCE, "clk east of the south centre", f"{clock_offset:.1f} um")
    scan_ports = [pin["name"] for pin in signal_pins if re.match(r"scan_(in|out)\[\d+\]$", pin["name"])]
    chains = int(settings["SCAN_CHAINS"])
    report.check(len(scan_ports) == 2 * chains, "scan chain ports", f"{len(scan_ports)} for {chains} chains")

    # Layers
    pin_layers = set().union(*(pin["layers"] for pin in signal_pins))
    used_layers = pin_layers | placed["signal_layers"] | {settings["MAX_ROUTING_LAYER"]}
    report.check(used_layers <= set(SIGNAL_LAYERS), "signal layers", " ".join(sorted(used_layers)))
    report.check("TopMetal2" not in placed["special_layers"], "grid layers", " ".join(sorted(placed["special_layers"])))

    print(f"{report.failures} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
