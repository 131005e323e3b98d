#!/usr/bin/env python3
"""Compare port timing of the hand-off views with sign-off or with flat timing."""

import argparse
import sys


def port_slacks(path, signoff):
    """Worst slack of each port and check, keyed by (side, check, port)."""
    slacks = {}
    with open(path) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if signoff:
                if fields[0] != "slack":
                    continue
                fields = [fields[1], fields[2]] + fields[4:]
            side, role, slack, endpoint, startpoint = fields
            if "/" not in endpoint:
                port = endpoint
            elif "/" not in startpoint:
                port = startpoint
            else:
                continue
            key = (side, role, port)
            slacks[key] = min(float(slack), slacks.get(key, float("inf")))
    return slacks


def arc_values(path):
    values = {}
    with open(path) as table:
        for line in table:
            fields = line.split()
            if len(fields) == 3:
                values[(fields[0], fields[1])] = float(fields[2])
    return values


def compare(name, first, second, limit, groups):
    failures = []
    if not first or not second:
        failures.append(f"{name}: nothing to compare")
    missing = sorted(set(first) ^ set(second))
    if missing:
        failures.append(f"{name}: {len(missing)} entries in one table only, such as {missing[0]}")
    worst = {}
    for key in sorted(set(first) & set(second)):
        group = groups(key)
        difference = first[key] - second[key]
        if group not in worst or abs(difference) > abs(worst[group][0]):
            worst[group] = (difference, key, first[key], second[key])
    for group, (difference, key, value, reference) in sorted(worst.items()):
        print(f"{name}: {group:28s} largest difference {difference * 1000:+8.1f} ps at {' '.join(key)} "
              f"({value:.4f} against {reference:.4f})")
        if abs(difference) > limit:
            failures.append(f"{name}: {group} differs by {difference * 1000:.1f} ps at {' '.join(key)}, over {limit * 1000:.0f} ps")
    return failures


def port_group(key):
    side, role, port = key
    return f"{role} {port.split('[')[0].rstrip('0123456789_')}"


def arc_group(key):
    return f"{key[0]} {key[1].split('[')[0]}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("kind", choices=["ports", "arcs"])
    parser.add_argument("views", help="table from the hand-off views")
    parser.add_argument("reference", help="sign-off's sta.tsv, or the flat table of arcs")
    parser.add_argument("--name", default="")
    parser.add_argument("--limit", type=float, required=True, help="ns")
    arguments = parser.parse_args()

    try:
        if arguments.kind == "ports":
            failures = compare(arguments.name, port_slacks(arguments.views, False),
                               port_slacks(arguments.reference, True), arguments.limit, port_group)
        else:
            failures = compare(arguments.name, arc_values(arguments.views), arc_values(arguments.reference),
                               arguments.limit, arc_group)
    except (OSError, ValueError) as error:
        failures = [f"{arguments.name}: cannot read the tables: {error}"]
    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        return 1
    print(f"PASS: {arguments.name} within {arguments.limit * 1000:.0f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
