#!/usr/bin/env python3
"""Cell count and area of a flat netlist, in total and by unit."""
import re
import sys
from collections import defaultdict

UNITS = ("u_frontend", "u_buffer", "u_fft", "u_lane", "u_results", "u_host")


def library_areas(paths):
    areas = {}
    for path in paths:
        cell = None
        with open(path) as text:
            for line in text:
                found = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
                if found:
                    cell = found.group(1)
                    continue
                found = re.match(r"\s*area\s*:\s*([\d.]+)", line)
                if found and cell and cell not in areas:
                    areas[cell] = float(found.group(1))
    return areas


def unit_of(name):
    name = name.lstrip("\\")
    for unit in UNITS:
        if name.startswith(unit + "."):
            return unit
        if name.startswith(unit + "["):
            return name[: name.index("]") + 1]
    return "(top)"


def main():
    netlist, libraries = sys.argv[1], sys.argv[2:]
    areas = library_areas(libraries)
    counts = defaultdict(int)
    cell_area = defaultdict(float)
    macros = []
    instance = re.compile(r"^\s+(\w+)\s+(\\\S+|\w+)\s*\(")
    with open(netlist) as text:
        for line in text:
            found = instance.match(line)
            if not found or found.group(1) == "module":
                continue
            master, name = found.groups()
            if master not in areas:
                continue
            if master.startswith("RM_IHPSG13"):
                macros.append((name.lstrip("\\"), master))
                continue
            unit = unit_of(name)
            counts[unit] += 1
            cell_area[unit] += areas[master]
    print(f"{'unit':<14}{'cells':>9}{'area um2':>12}")
    for unit in sorted(counts):
        print(f"{unit:<14}{counts[unit]:>9}{cell_area[unit]:>12.0f}")
    print(f"{'total':<14}{sum(counts.values()):>9}{sum(cell_area.values()):>12.0f}")
    macro_area = sum(areas[master] for _, master in macros)
    print(f"macros {len(macros)}, {macro_area:.0f} um2")
    for name, master in sorted(macros):
        print(f"  {name} {master}")


if __name__ == "__main__":
    main()
