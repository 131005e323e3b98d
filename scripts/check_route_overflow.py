#!/usr/bin/env python3
"""Global routing overflow of the routed layout against the open items of signoff/pending."""
import argparse
import re
import sys

# Routes that must be found: the first route, and the routes as the global
# route stage leaves them after its repairs
REQUIRED = ('first_route', 'after_repair')
PENDING_KEY = re.compile(r'global_route_overflow')


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('figures', help='lines "overflow ROUTE TRACKS", one for each route')
    parser.add_argument('--pending', default='signoff/pending')
    arguments = parser.parse_args()

    try:
        with open(arguments.figures) as source:
            lines = source.read().splitlines()
        with open(arguments.pending) as source:
            pending = [line.split()[0] for line in source if line.strip() and not line.startswith('#')]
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

    listed = [key for key in pending if PENDING_KEY.search(key)]
    over = {route: tracks for route, tracks in figures.items() if tracks > 0}
    for route, tracks in figures.items():
        print(f'{route:20s} {tracks:5d} tracks over')
    if over and not listed:
        print(f"FAIL: global routing overflow ({', '.join(f'{r} {t}' for r, t in over.items())}) "
              f'is not listed in {arguments.pending}')
        return 1
    if not over and listed:
        print(f"FAIL: {arguments.pending} lists {', '.join(listed)}, but no route overflows: remove the row")
        return 1
    if over:
        print(f"PASS: global routing overflow is listed in {arguments.pending} ({', '.join(listed)})")
    else:
        print('PASS: no global routing overflow')
    return 0


if __name__ == '__main__':
    sys.exit(main())
