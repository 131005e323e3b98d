#!/usr/bin/env python3
"""Spare cell clusters and metal revision pairs of a placed or routed ofdr DEF."""

import argparse
import math
import re
import sys
from collections import Counter, defaultdict

SPARE = re.compile(r"^spare_(\d+)_(.+)_(\d+)$")
TIES = {"sg13g2_tielo": "L_LO", "sg13g2_tiehi": "L_HI"}


def flow_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"^export (\w+) = (.*)$", line.strip())
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def lef_sizes(paths):
    sizes, pins = {}, defaultdict(dict)
    for path in paths:
        name = pin = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
                pin = None
            elif words[:2] == ["CLASS", "BLOCK"] and name and pin is None:
                pins[name]["@block"] = True
            elif words[:1] == ["SIZE"] and name:
                sizes[name] = (float(words[1]), float(words[3]))
            elif words[:1] == ["PIN"] and name:
                pin = words[1]
            elif words[:1] == ["DIRECTION"] and name and pin:
                pins[name][pin] = words[1]
            elif words[:1] == ["USE"] and name and pin and words[1] in ("POWER", "GROUND"):
                pins[name].pop(pin, None)
    return sizes, pins


def read_def(path):
    text = open(path).read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    components = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", section, re.M | re.S):
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        components[name.replace("\\", "")] = {
            "master": master, "status": place.group(1) if place else None,
            "x": int(place.group(2)) / scale if place else None, "y": int(place.group(3)) / scale if place else None,
            "source": "DIST" if "+ SOURCE DIST" in rest else None}
    section = text[text.index("\nNETS"):text.index("END NETS")]
    connections, members = {}, Counter()
    for match in re.finditer(r"^\s*- (\S+)(.*?);", section, re.M | re.S):
        name, body = match.groups()
        body = body.split("+ ROUTED")[0].split("+ USE")[0]
        for inst, pin in re.findall(r"\( (\S+) (\S+) \)", body):
            members[name] += 1
            if inst != "PIN":
                connections[(inst.replace("\\", ""), pin)] = name
    # a net with its driver alone connects nothing
    connections = {key: net for key, net in connections.items() if members[net] > 1}
    return components, connections


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--config", required=True, help="the flow's settings")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs")
    parser.add_argument("--reach", type=float, help="in place of the flow's SPARE_REACH, in um")
    options = parser.parse_args()

    settings = flow_settings(options.config)
    reach = options.reach if options.reach is not None else float(settings["SPARE_REACH"])
    fanout = int(settings["SPARE_TIE_FANOUT"])
    words = settings["SPARE_MIX"].split()
    mix = Counter({words[index]: int(words[index + 1]) for index in range(0, len(words), 2)})
    sizes, directions = lef_sizes(options.lef)
    components, connections = read_def(options.def_file)
    failures = []

    def check(passed, label, figure):
        print(f"{'ok  ' if passed else 'FAIL'} {label:<44} {figure}")
        if not passed:
            failures.append(label)

    # Clusters and their mix
    clusters = defaultdict(list)
    for name, part in components.items():
        match = SPARE.match(name)
        if match:
            clusters[int(match.group(1))].append(name)
    check(bool(clusters), "spare clusters", f"{len(clusters)}")
    if not clusters:
        print("FAIL: no spare cluster in the layout")
        return 1
    wrong_mix = [index for index, names in clusters.items()
                 if Counter(components[name]["master"] for name in names if components[name]["master"] not in TIES) != mix]
    check(not wrong_mix, "every cluster holds the mix", f"{len(wrong_mix)} differ" + (f", such as spare_{wrong_mix[0]}" if wrong_mix else ""))
    spares = [name for names in clusters.values() for name in names]
    loose = [name for name in spares if components[name]["status"] != "FIXED"]
    check(not loose, "spare cells fixed", f"{len(loose)} not fixed" + (f", such as {loose[0]}" if loose else ""))
    area = sum(sizes[components[name]["master"]][0] * sizes[components[name]["master"]][1] for name in spares)
    cells = [name for name, part in components.items()
             if part["master"] in sizes and part["x"] is not None and not SPARE.match(name)
             and part["source"] != "DIST" and not part["master"].startswith(("sg13g2_fill", "sg13g2_decap"))
             and part["master"] in directions and not directions[part["master"]].get("@block")
             and any(direction == "OUTPUT" for direction in directions[part["master"]].values())]
    cell_area = sum(sizes[components[name]["master"]][0] * sizes[components[name]["master"]][1] for name in cells)
    print(f"     {'spare cells and area':<44} {len(spares)} cells, {area:.0f} um2, "
          f"{100 * area / cell_area:.2f}% of the other cells' {cell_area:.0f} um2")

    # Reach: every other cell within reach of a cluster's centre
    centres = []
    for names in clusters.values():
        xs = [components[name]["x"] for name in names]
        ys = [components[name]["y"] for name in names]
        right = max(components[name]["x"] + sizes[components[name]["master"]][0] for name in names)
        top = max(components[name]["y"] + sizes[components[name]["master"]][1] for name in names)
        centres.append(((min(xs) + right) / 2, (min(ys) + top) / 2))
    bin_size = max(reach, 1.0)
    bins = defaultdict(list)
    for x, y in centres:
        bins[(int(x // bin_size), int(y // bin_size))].append((x, y))
    farthest, farthest_name = 0.0, ""
    for name in cells:
        part = components[name]
        width, height = sizes[part["master"]]
        x, y = part["x"] + width / 2, part["y"] + height / 2
        key = (int(x // bin_size), int(y // bin_size))
        nearest = min((math.hypot(cx - x, cy - y) for dx in (-1, 0, 1) for dy in (-1, 0, 1)
                       for cx, cy in bins.get((key[0] + dx, key[1] + dy), [])), default=math.inf)
        if nearest > farthest:
            farthest, farthest_name = nearest, name
    check(farthest <= reach, "every cell within reach of a cluster",
          f"farthest {farthest:.1f} um ({farthest_name}), limit {reach:g} um, {len(cells)} cells")

    # Ties and pins: a free spare has every input on a tie of its own
    # cluster, within the tie fanout; a used one is counted
    tie_nets = {}
    for name in spares:
        master = components[name]["master"]
        if master in TIES:
            tie_nets[connections.get((name, TIES[master]))] = (name.split("_")[1], master)
    tie_loads = Counter(connections[key] for key in connections if connections[key] in tie_nets)
    used, free, faults = [], 0, []
    for name in spares:
        master = components[name]["master"]
        if master in TIES:
            continue
        cluster = name.split("_")[1]
        inputs = [pin for pin, direction in directions[master].items() if direction == "INPUT"]
        tied = True
        for pin in inputs:
            net = connections.get((name, pin))
            if pin in ("CLK", "SCE", "SCD"):
                if net is None:
                    faults.append(f"{name}/{pin} unconnected")
                continue
            wanted = "sg13g2_tiehi" if pin == "RESET_B" else "sg13g2_tielo"
            if tie_nets.get(net) != (cluster, wanted):
                tied = False
        if tied:
            free += 1
            outputs = [pin for pin, direction in directions[master].items() if direction == "OUTPUT"]
            driven = [pin for pin in outputs if (name, pin) in connections and pin != "Q"]
            if driven:
                faults.append(f"{name}/{driven[0]} drives a net")
        else:
            used.append(name)
    overloaded = [net for net, loads in tie_loads.items() if loads - 1 > fanout]
    check(not faults, "free spares tied, outputs open, clock and scan kept",
          f"{free} free, {len(used)} used" + (f", {len(faults)} faults such as {faults[0]}" if faults else ""))
    check(not overloaded, f"tie nets within {fanout} loads", f"{len(overloaded)} over")

    # Metal revision pairs: both cells fixed and abutting in one row, one used
    pairs = defaultdict(dict)
    for name, part in components.items():
        match = re.match(r"^(.*g_revision\[(\d+)\]\.u_bit)\.u_(high|low)$", name)
        if match:
            pairs[int(match.group(2))][match.group(3)] = name
    bad = []
    for bit, cells_of_bit in sorted(pairs.items()):
        if set(cells_of_bit) != {"high", "low"}:
            bad.append(f"bit {bit} lacks a cell")
            continue
        high, low = components[cells_of_bit["high"]], components[cells_of_bit["low"]]
        abut = high["y"] == low["y"] and abs(high["x"] + sizes[high["master"]][0] - low["x"]) < 1e-3
        driven = [side for side, pin in (("high", "L_HI"), ("low", "L_LO")) if (cells_of_bit[side], pin) in connections]
        if not abut or high["status"] != "FIXED" or low["status"] != "FIXED" or len(driven) != 1:
            bad.append(f"bit {bit}: abut {abut}, {high['status']} {low['status']}, driving {driven}")
    revision = sum(1 << bit for bit, cells_of_bit in pairs.items()
                   if (cells_of_bit.get("high"), "L_HI") in connections)
    check(len(pairs) == 8 and not bad, "metal revision pairs", f"{len(pairs)} bits, revision {revision}" + (f", {bad[0]}" if bad else ""))

    if failures:
        print(f"FAIL: {len(failures)} spare cell checks failed: {', '.join(failures)}")
        return 1
    print(f"PASS: {len(clusters)} spare clusters within {reach:g} um of every cell, {len(used)} spares used, metal revision {revision}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
