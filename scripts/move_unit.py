#!/usr/bin/env python3
"""Copies a placed DEF with one unit's cells moved into the lanes' east strip."""
import argparse
import re
import sys

from check_floorplan import EAST_STRIP, LANE_BAND, read_def


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("placed", help="DEF after detailed placement")
    parser.add_argument("copy", help="DEF to write")
    parser.add_argument("unit", help="instance name of the unit, such as u_fft.u_twiddle[1]")
    options = parser.parse_args()

    layout = read_def(options.placed)
    scale = layout["units"]
    prefix = options.unit + "."
    members = [part for part in layout["components"] if part["name"].startswith(prefix) and part["placed"]]
    if not members:
        print(f"no placed cells of {options.unit} in {options.placed}")
        return 1

    # The unit keeps its shape, and its median cell lands in the middle of
    # the strip, halfway up the band
    left, bottom, right, top = layout["die"]
    rows_bottom = min(row[2] for row in layout["rows"])
    target_x = right - EAST_STRIP / 2 - (rows_bottom - bottom)
    target_y = rows_bottom + LANE_BAND / 2
    median_x = sorted(part["x"] for part in members)[len(members) // 2]
    median_y = sorted(part["y"] for part in members)[len(members) // 2]
    shift_x = round((target_x - median_x) * scale)
    shift_y = round((target_y - median_y) * scale)

    escaped = re.escape(options.unit.replace("[", "\\[").replace("]", "\\]") + ".")
    component = re.compile(r"^(\s*-\s+" + escaped + r"\S*\s+\S+\s+(?:\+\s+SOURCE\s+\S+\s+)?\+\s+PLACED\s+\(\s*)(-?\d+)\s+(-?\d+)")
    moved = 0
    with open(options.placed) as source, open(options.copy, "w") as copy:
        for line in source:
            found = component.match(line)
            if found:
                line = f"{found.group(1)}{int(found.group(2)) + shift_x} {int(found.group(3)) + shift_y}{line[found.end():]}"
                moved += 1
            copy.write(line)

    print(f"{options.unit}: {moved} of {len(members)} cells moved by ({shift_x / scale:.1f}, {shift_y / scale:.1f}) um "
          f"to a median of ({target_x:.0f}, {target_y:.0f})")
    return 0 if moved == len(members) else 1


if __name__ == "__main__":
    sys.exit(main())
