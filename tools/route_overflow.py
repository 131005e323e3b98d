#!/usr/bin/env python3
"""Overflow of each global route, from the layout tool's log of the global route stage."""
import argparse
import re
import sys

COMMAND = re.compile(r'^global_route\b(.*)$')
REPORT = re.compile(r'-congestion_report_file \S*congestion_(\w+)\.rpt')
TOTAL = re.compile(r'^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+ /\s*\d+ /\s*(\d+)\s*$')
FINAL = re.compile(r'^Global route overflow after repair: (\d+) tracks on \d+ gcell edges')
FIGURES = (
    re.compile(r'\[INFO GRT-9010\] \d+ gcell edges exceed the adjusted capacity by (\d+) tracks'),
    re.compile(r'Incremental routing left (\d+) tracks of overflow'),
    re.compile(r'The global routes already in memory overflow their gcell edges by (\d+) tracks'),
)
# Messages about overflow that carry no figure of a finished route: the
# rounds of the first route, the overflow of an incremental route before
# its own rerouting passes (GRT-0752, whose result comes as GRT-9010 or as
# the overflow left) and the placement of repairs
PASSING = re.compile(r'GRT-9038|GRT-0752|GRT-1279|GRT-9011|GRT-9041|GPL-|RSZ-')


def read_figures(lines):
    figures = {}
    order = []
    route = None
    for number, line in enumerate(lines, 1):
        line = line.rstrip('\n')
        command = COMMAND.match(line)
        if command:
            options = command.group(1)
            if '-start_incremental' in options:
                continue
            if '-end_incremental' in options:
                report = REPORT.search(options)
                route = report.group(1) if report else f'incremental_{number}'
            else:
                route = 'first_route'
                if route in figures:
                    raise ValueError(f'line {number}: a second full global route')
            figures.setdefault(route, [])
            order.append(route)
            continue
        final = FINAL.match(line)
        if final:
            figures['after_repair'] = [int(final.group(1))]
            order.append('after_repair')
            continue
        total = TOTAL.match(line)
        if total and route == 'first_route':
            figures[route].append(int(total.group(1)))
            figures['first_route_total'] = True
            continue
        for pattern in FIGURES:
            found = pattern.search(line)
            if found:
                if route is None:
                    raise ValueError(f'line {number}: overflow before any global route: {line}')
                figures[route].append(int(found.group(1)))
                break
        else:
            if 'GRT-' in line and re.search(r'overflow', line, re.IGNORECASE) and not PASSING.search(line):
                raise ValueError(f'line {number}: overflow message not understood: {line}')
    return figures, order


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument('log')
    arguments = parser.parse_args()
    try:
        with open(arguments.log) as log:
            figures, order = read_figures(log)
    except (OSError, ValueError) as error:
        print(f'FAIL: {error}')
        return 1
    if not figures.pop('first_route_total', False):
        print(f'FAIL: no congestion total of the first global route in {arguments.log}')
        return 1
    if 'after_repair' not in figures:
        print(f'FAIL: no overflow figure after the repairs in {arguments.log}')
        return 1
    # One line for each route, the last one (after_repair) from the hook
    for route in dict.fromkeys(order):
        print(f'overflow {route} {max(figures[route], default=0)}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
