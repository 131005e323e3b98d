#!/usr/bin/env python3
"""Rewrite a flattened RTLIL miter for a proof on one clock.

Every register behind a kit clock gate (sg13g2_slgcp_1) is moved to the
gate's own input clock and gets GATE | SCE as its clock enable, and the gate
cell is removed. With --same-start, every register of the copy named by the
second name prefix is assumed equal, at the first step, to the register
whose name has the first prefix instead.
"""

import argparse
import sys

FLOP_WITH_ENABLE = {
    "$dff": "$dffe",
    "$adff": "$adffe",
    "$aldff": "$aldffe",
    "$dffsr": "$dffsre",
}
ENABLED_FLOPS = set(FLOP_WITH_ENABLE.values())
GATE_CELL = "\\sg13g2_slgcp_1"


def read_top(lines):
    marked = next(i for i, line in enumerate(lines) if line.strip() == "attribute \\top 1")
    start = next(i for i in range(marked, len(lines)) if lines[i].startswith("module "))
    end = next(i for i in range(start + 1, len(lines)) if lines[i].rstrip() == "end")
    return start, end


def parse_cells(lines, start, end):
    cells = []
    i = start
    while i < end:
        line = lines[i]
        if line.startswith("  cell "):
            kind, name = line.split()[1:3]
            body = []
            j = i + 1
            while lines[j].rstrip() != "  end":
                body.append(lines[j])
                j += 1
            cells.append({"first": i, "last": j, "type": kind, "name": name, "body": body})
            i = j
        i += 1
    return cells


def port(cell, name):
    for line in cell["body"]:
        words = line.split(None, 2)
        if words[0] == "connect" and words[1] == name:
            return words[2].strip()
    return None


def parameter(cell, name):
    for line in cell["body"]:
        words = line.split(None, 2)
        if words[0] == "parameter" and words[1] == name:
            return words[2].strip()
    return None


def width_of(value):
    if "'" in value:
        return int(value.split("'")[1], 2)
    return int(value)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("input")
    parser.add_argument("output")
    parser.add_argument("--same-start", nargs=2, metavar=("FIRST", "SECOND"))
    arguments = parser.parse_args()

    with open(arguments.input) as handle:
        lines = handle.read().split("\n")
    start, end = read_top(lines)
    cells = parse_cells(lines, start, end)
    wires = {line.split()[-1] for line in lines[start:end] if line.startswith("  wire ")}

    new_wires = []
    new_cells = []
    removed = set()
    replaced = {}

    # clock enables from the gate cells
    gates = {}
    for number, cell in enumerate(c for c in cells if c["type"] == GATE_CELL):
        enable = f"\\clock_enable${number}"
        new_wires.append(f"  wire {enable}")
        new_cells += [
            f"  cell $or $clock_enable$or${number}",
            "    parameter \\A_SIGNED 0",
            "    parameter \\B_SIGNED 0",
            "    parameter \\A_WIDTH 1",
            "    parameter \\B_WIDTH 1",
            "    parameter \\Y_WIDTH 1",
            f"    connect \\A {port(cell, chr(92) + 'GATE')}",
            f"    connect \\B {port(cell, chr(92) + 'SCE')}",
            f"    connect \\Y {enable}",
            "  end",
        ]
        gates[port(cell, "\\GCLK")] = (port(cell, "\\CLK"), enable)
        removed.add(cell["first"])

    # registers behind a gate
    moved = 0
    for cell in cells:
        clock = port(cell, "\\CLK")
        if clock not in gates:
            continue
        if cell["type"] not in FLOP_WITH_ENABLE and cell["type"] not in ENABLED_FLOPS:
            sys.exit(f"clock_enable: {cell['type']} {cell['name']} on a gated clock")
        if parameter(cell, "\\CLK_POLARITY") not in ("1", "1'1"):
            sys.exit(f"clock_enable: {cell['name']} clocked on the falling edge")
        source, enable = gates[clock]
        body = [line for line in cell["body"] if not line.split()[1] == "\\CLK"]
        body.append(f"    connect \\CLK {source}")
        kind = cell["type"]
        if kind in FLOP_WITH_ENABLE:
            kind = FLOP_WITH_ENABLE[kind]
            body.append("    parameter \\EN_POLARITY 1")
            body.append(f"    connect \\EN {enable}")
        else:
            # an enable of its own is combined with the gate's
            if parameter(cell, "\\EN_POLARITY") not in ("1", "1'1"):
                sys.exit(f"clock_enable: {cell['name']} has a low-active enable")
            both = f"\\clock_enable$and${moved}"
            new_wires.append(f"  wire {both}")
            new_cells += [
                f"  cell $and $clock_enable$and${moved}",
                "    parameter \\A_SIGNED 0",
                "    parameter \\B_SIGNED 0",
                "    parameter \\A_WIDTH 1",
                "    parameter \\B_WIDTH 1",
                "    parameter \\Y_WIDTH 1",
                f"    connect \\A {port(cell, chr(92) + 'EN')}",
                f"    connect \\B {enable}",
                f"    connect \\Y {both}",
                "  end",
            ]
            body = [line for line in body if not line.split()[1] == "\\EN"]
            body.append(f"    connect \\EN {both}")
        replaced[cell["first"]] = [f"  cell {kind} {cell['name']}"] + body + ["  end"]
        moved += 1

    # same start state of the two copies
    matched = 0
    unmatched = []
    if arguments.same_start:
        first, second = (f"\\{prefix}" for prefix in arguments.same_start)
        new_wires.append("  wire \\same_start$initial")
        new_cells += ["  cell $initstate $same_start$initstate",
                      "    connect \\Y \\same_start$initial",
                      "  end"]
        for cell in cells:
            if cell["type"] not in FLOP_WITH_ENABLE and cell["type"] not in ENABLED_FLOPS:
                continue
            copy = port(cell, "\\Q")
            if not copy.startswith(second):
                continue
            namesake = first + copy[len(second):]
            if namesake.split()[0] not in wires:
                unmatched.append(copy)
                continue
            width = width_of(parameter(cell, "\\WIDTH"))
            equal = f"\\same_start$equal${matched}"
            new_wires.append(f"  wire {equal}")
            new_cells += [
                f"  cell $eq $same_start$eq${matched}",
                "    parameter \\A_SIGNED 0",
                "    parameter \\B_SIGNED 0",
                f"    parameter \\A_WIDTH {width}",
                f"    parameter \\B_WIDTH {width}",
                "    parameter \\Y_WIDTH 1",
                f"    connect \\A {namesake}",
                f"    connect \\B {copy}",
                f"    connect \\Y {equal}",
                "  end",
                f"  cell $assume $same_start$assume${matched}",
                f"    connect \\A {equal}",
                "    connect \\EN \\same_start$initial",
                "  end",
            ]
            matched += 1

    output = []
    skip_until = -1
    cell_firsts = {cell["first"]: cell["last"] for cell in cells}
    for index, line in enumerate(lines):
        if index <= skip_until:
            continue
        if index == end:
            output += new_cells
        if index in removed:
            skip_until = cell_firsts[index]
            continue
        if index in replaced:
            output += replaced[index]
            skip_until = cell_firsts[index]
            continue
        output.append(line)
        if index == start:
            output += new_wires

    with open(arguments.output, "w") as handle:
        handle.write("\n".join(output))

    print(f"clock_enable: {len(gates)} gates, {moved} registers moved to their gate's clock, "
          f"{matched} register pairs with the same start, {len(unmatched)} without a namesake")
    for copy in unmatched:
        print(f"clock_enable: no namesake for {copy}")


if __name__ == "__main__":
    main()
