#!/usr/bin/env python3
"""Global routing overflow of the routed layout against the open items of signoff/pending.

A route may overflow only as far as the pending row global_route_overflow
gives. The row's reason starts with its figures, one for each route that
overflows, and a semicolon ends them:

    global_route_overflow  tracks: first_route 2, after_repair 1; where and why

The check fails when a route overflows by more than the row gives for it,
when a route overflows that the row does not name, when the row names a
route that the figures do not have, when the row's figures can't be read,
and when the row stands while no route overflows.
"""
import argparse
import re
import sys

# Routes that must be found: the first route, and the routes as the global
# route stage leaves them after its repairs
REQUIRED = ('first_route', 'after_repair')
PENDING_KEY = 'global_route_overflow'
ROW_FIGURES = re.compile(r'^tracks:\s*([^;]*);')
ROW_FIGURE = re.compile(r'^(\w+)\s+(\d+)$')


def read_row(reason):
    """The tracks that the row allows for each route, from the start of its reason."""
    found = ROW_FIGURES.match(reason)
    if not found:
        raise ValueError('its reason does not start with "tracks: ROUTE N, ...;"')
    allowed = {}
    for item in found.group(1).split(','):
        figure = ROW_FIGURE.match(item.strip())
        if not figure:
            raise ValueError(f'unread figure "{item.strip()}"')
        if figure.group(1) in allowed:
            raise ValueError(f'route {figure.group(1)} named twice')
        allowed[figure.group(1)] = int(figure.group(2))
    return allowed


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument('figures', help='lines "overflow ROUTE TRACKS", one for each route')
    parser.add_argument('--pending', default='signoff/pending')
    arguments = parser.parse_args()

    try:
        with open(arguments.figures) as source:
            lines = source.read().splitlines()
        with open(arguments.pending) as source:
            rows = [line.split(None, 1) for line in source if line.strip() and not line.startswith('#')]
    except OSError as error:
        print(f'FAIL: {error}')
        return 1

    figures = {}
    for line in lines:
        fields = line.split()
        if len(fields) == 3 and fields[0] == 'overflow' and fields[2].isdigit():
            figures[fields[1]] = int(fields[2])
        elif line.startswith('FAIL:'):
            print(line)
            return 1
        elif line.strip():
            print(f'FAIL: unread line in {arguments.figures}: {line}')
            return 1

    missing = [route for route in REQUIRED if route not in figures]
    if missing:
        print(f"FAIL: no overflow figure for {', '.join(missing)} in {arguments.figures}")
        return 1

    listed = [row for row in rows if row[0] == PENDING_KEY]
    if len(listed) > 1:
        print(f'FAIL: {arguments.pending} has {len(listed)} rows {PENDING_KEY}')
        return 1
    allowed = None
    if listed:
        try:
            allowed = read_row(listed[0][1] if len(listed[0]) > 1 else '')
        except ValueError as error:
            print(f'FAIL: row {PENDING_KEY} of {arguments.pending}: {error}')
            return 1

    over = {route: tracks for route, tracks in figures.items() if tracks > 0}
    for route, tracks in figures.items():
        limit = '' if allowed is None else f'  (row: {allowed.get(route, 0)})'
        print(f'{route:20s} {tracks:5d} tracks over{limit}')
    if allowed is None:
        if over:
            print(f"FAIL: global routing overflow ({', '.join(f'{r} {t}' for r, t in over.items())}) "
                  f'is not listed in {arguments.pending}')
            return 1
        print('PASS: no global routing overflow')
        return 0

    failures = []
    for route, tracks in over.items():
        if route not in allowed:
            failures.append(f'{route} overflows by {tracks} tracks, which the row does not name')
        elif tracks > allowed[route]:
            failures.append(f'{route} overflows by {tracks} tracks, over the {allowed[route]} that the row gives')
    for route in allowed:
        if route not in figures:
            failures.append(f'the row names {route}, which has no figure in {arguments.figures}')
    if not over:
        failures.append(f'{arguments.pending} lists {PENDING_KEY}, but no route overflows: remove the row')
    if failures:
        for failure in failures:
            print(f'FAIL: {failure}')
        return 1
    for route, tracks in allowed.items():
        if figures[route] < tracks:
            print(f'note: {route} overflows by {figures[route]} tracks, under the {tracks} that the row gives')
    print(f'PASS: global routing overflow within row {PENDING_KEY} of {arguments.pending}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
