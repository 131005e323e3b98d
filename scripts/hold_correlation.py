#!/usr/bin/env python3
"""Hold slack of the flow's routed repair against sign-off's, endpoint by endpoint."""

import argparse
import math
import pathlib
import sys


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def read_flow(path):
    slacks = {}
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 3:
            fail(f"{path}:{number}: unparsed line: {line!r}")
        corner, slack, endpoint = fields
        key = (corner, endpoint.replace("\\", ""))
        slacks[key] = min(float(slack), slacks.get(key, math.inf))
    return slacks


def read_signoff(folder, corners):
    """Worst hold slack per endpoint over sign-off's modes, by corner."""
    slacks = {}
    found = 0
    for corner, folder_name in corners.items():
        for table in sorted(pathlib.Path(folder).glob(f"timing/*/{folder_name}/sta.tsv")):
            found += 1
            for line in table.read_text().splitlines():
                if not line.startswith("slack\tmin\thold\t"):
                    continue
                fields = line.split("\t")
                if len(fields) < 6:
                    fail(f"{table}: unparsed line: {line!r}")
                key = (corner, fields[5])
                slacks[key] = min(float(fields[4]), slacks.get(key, math.inf))
    if found == 0:
        fail(f"no timing tables under {folder}")
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("flow", help="endpoint file of the flow (corner slack endpoint)")
    parser.add_argument("signoff", help="sign-off output folder")
    parser.add_argument("--window", type=float, default=0.3, help="endpoints whose flow slack lies below this")
    parser.add_argument("--margin", type=float, required=True, help="margin added to the worst shortfall (ns)")
    parser.add_argument("--current", type=float, required=True, help="the flow's routed hold target (ns)")
    options = parser.parse_args()

    flow = read_flow(options.flow)
    corners = {"fast": "fast_1p32V_m40C", "slow": "slow_1p08V_125C"}
    signoff = read_signoff(options.signoff, corners)

    pairs = []
    missing = 0
    for key, flow_slack in flow.items():
        if flow_slack >= options.window:
            continue
        if key not in signoff:
            missing += 1
            continue
        pairs.append((signoff[key] - flow_slack, flow_slack, signoff[key], key))
    if not pairs:
        fail("no endpoint in both reports")

    for corner in corners:
        shifts = sorted(pair[0] for pair in pairs if pair[3][0] == corner)
        if not shifts:
            continue
        percentile = lambda fraction: shifts[min(len(shifts) - 1, int(fraction * len(shifts)))]
        print(f"{corner}: {len(shifts)} endpoints below {options.window} ns in the flow, sign-off minus flow (ns): "
              f"worst {shifts[0]:+.4f}, 1% {percentile(0.01):+.4f}, median {percentile(0.5):+.4f}, best {shifts[-1]:+.4f}")
    print(f"endpoints of the flow missing from sign-off: {missing}")

    pairs.sort()
    print("largest shortfalls (sign-off minus flow, flow slack, sign-off slack, corner, endpoint):")
    for shift, flow_slack, signoff_slack, (corner, endpoint) in pairs[:10]:
        print(f"  {shift:+.4f} {flow_slack:+.4f} {signoff_slack:+.4f} {corner} {endpoint}")

    worst = pairs[0][0]
    target = max(0.0, -worst) + options.margin
    worst_signoff = min(pair[2] for pair in pairs)
    print(f"worst shortfall {max(0.0, -worst):.4f} ns + margin {options.margin:.3f} ns = hold target {target:.3f} ns "
          f"(current {options.current:.3f} ns); worst sign-off hold slack among them {worst_signoff:+.4f} ns")
    if missing > len(pairs) // 10:
        fail(f"{missing} endpoints of the flow have no sign-off slack")
    print("PASS: hold correlation")


if __name__ == "__main__":
    main()
