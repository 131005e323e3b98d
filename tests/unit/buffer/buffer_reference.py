#!/usr/bin/env python3
"""Stimulus and expected outputs for the sweep buffer's unit bench.

The reference follows the record rules of the interface specification
(section Records) and the buffer-to-transform timing of the unit list,
not the RTL. Edges count rising clock edges from the first one after
reset. The buffer registers commit_valid, so it is seen at c + 1.
"""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "model"))
import numerics  # noqa: E402

RECORD_POINTS = 1024
WORDS = 512
SPACING = 1024
FIRST_PAIR = 3


class Stimulus:
    """Front-end outputs by edge: point, mark and skips."""

    def __init__(self, rng):
        self.rng = rng
        self.edges = {}

    def slot(self, edge):
        return self.edges.setdefault(edge, {"valid": 0, "first": 0, "re": 0, "im": 0,
                                            "mark": 0, "skips": 0})

    def point(self, edge, first=False):
        entry = self.slot(edge)
        assert not entry["valid"], f"two points at edge {edge}"
        entry.update(valid=1, first=int(first),
                     re=self.rng.randrange(1 << 16), im=self.rng.randrange(1 << 16))

    def sweep(self, start, points, spread=0):
        """A sweep whose first point reaches the buffer at start.

        Points follow one an edge, or with random gaps of up to spread
        edges. Returns the edge after the last point.
        """
        self.slot(start - 1)["mark"] = 1
        edge = start
        for index in range(points):
            self.point(edge, first=(index == 0))
            edge += 1 + (self.rng.randrange(spread + 1) if spread else 0)
        return edge

    def skips(self, edge, count):
        self.slot(edge)["skips"] = count


def build_cases(rng):
    stim = Stimulus(rng)

    # the first commit after reset comes early and is accepted
    stim.sweep(2, 5)
    t = 10

    # full sweeps back to back at one point an edge, with a few skips
    for _ in range(3):
        t = stim.sweep(t, RECORD_POINTS)
    for _ in range(40):
        stim.skips(rng.randrange(10, t), rng.randrange(1, 3))

    # a full sweep, then a 500-point and a 600-point sweep
    t = stim.sweep(t, RECORD_POINTS)
    t = stim.sweep(t, 500)
    t = stim.sweep(t, 600)

    # 1,022-point sweeps every 1,023 edges
    for _ in range(6):
        stim.sweep(t, 1022)
        t += 1023

    # short sweeps committing 1,023 and exactly 1,024 edges after a full one
    t += 3000
    t = stim.sweep(t, RECORD_POINTS)
    full_commit = t - 1
    stim.sweep(t, 10)
    t = full_commit + 1023 + 1
    t = stim.sweep(t, RECORD_POINTS)
    full_commit = t - 1
    stim.sweep(t, 10)
    t = full_commit + 1024 + 1

    # points after the 1,024th, with gaps between points
    t = stim.sweep(t, 1100, spread=2)

    # short records of awkward lengths with gaps, the last point at the mark edge
    for count in (1, 2, 511, 512, 513, 700, 1023):
        t += 1100
        t = stim.sweep(t, count, spread=1)
    t += 1100
    t = stim.sweep(t, RECORD_POINTS)
    t += 1100
    t = stim.sweep(t, 700)
    t = stim.sweep(t, 5)

    # records dropped until the counter saturates
    t += 1100
    t = stim.sweep(t, 5)
    for _ in range(20):
        t = stim.sweep(t, 1)
    t += 2000
    t = stim.sweep(t, 3)

    # points dropped and skipped until their counters saturate
    t += 1100
    t = stim.sweep(t, RECORD_POINTS + 4200)
    for edge in range(t, t + 2100):
        stim.skips(edge, 2)
    t += 2200
    t = stim.sweep(t, 8)

    # sweep numbers past 255
    for _ in range(258):
        t += 1100
        t = stim.sweep(t, 3)

    t += 1100
    stim.slot(t)["mark"] = 1
    return stim, t + 1200


def reference(stim, end):
    """Per-edge expected outputs of the buffer, from the record rules."""
    commits = []
    pairs = []
    filling = False
    overflow = False
    points = []
    last_accepted = None
    sweep_next = 0
    rdrop = pdrop = pskip = 0

    for edge in range(end):
        inputs = stim.edges.get(edge)
        if inputs is None:
            continue
        full = False
        if inputs["valid"] and inputs["first"]:
            points = [(inputs["re"], inputs["im"])]
            filling = True
            overflow = False
        elif inputs["valid"] and filling:
            points.append((inputs["re"], inputs["im"]))
        elif inputs["valid"] and overflow:
            pdrop = min(pdrop + 1, 4095)
        pskip = min(pskip + inputs["skips"], 4095)

        commit = False
        if filling and len(points) == RECORD_POINTS:
            commit = True
            full = True
        elif filling and inputs["mark"]:
            commit = True
        if not commit:
            continue
        filling = False
        overflow = full
        if last_accepted is not None and edge - last_accepted < SPACING:
            rdrop = min(rdrop + 1, 15)
            continue

        count = len(points)
        commits.append((edge + 1, sweep_next, count, rdrop, pdrop, pskip))
        record = points + [(0, 0)] * (RECORD_POINTS - count)
        for j in range(WORDS):
            word = numerics.bitrev(j, 9)
            a = record[word]
            b = record[word + WORDS]
            pairs.append((edge + FIRST_PAIR + 2 * j, int(j == 0), a[0], a[1], b[0], b[1],
                          sweep_next))
        sweep_next = (sweep_next + 1) % 256
        rdrop = pdrop = pskip = 0
        last_accepted = edge
    return commits, pairs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("directory")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--corrupt", action="store_true",
                        help="shift one expected pair by an edge")
    arguments = parser.parse_args()

    rng = random.Random(arguments.seed)
    stim, end = build_cases(rng)
    commits, pairs = reference(stim, end)
    if arguments.corrupt:
        edge, *fields = pairs[700]
        pairs[700] = (edge + 1, *fields)

    os.makedirs(arguments.directory, exist_ok=True)
    with open(os.path.join(arguments.directory, "stimulus.txt"), "w") as out:
        for edge in sorted(stim.edges):
            entry = stim.edges[edge]
            out.write(f"{edge} {entry['valid']} {entry['first']} {entry['re']:04x} "
                      f"{entry['im']:04x} {entry['mark']} {entry['skips']}\n")
        out.write(f"{end} 0 0 0000 0000 0 0\n")
    with open(os.path.join(arguments.directory, "expected.txt"), "w") as out:
        for edge, sweep, count, rdrop, pdrop, pskip in commits:
            out.write(f"C {edge} {sweep} {count} {rdrop} {pdrop} {pskip}\n")
        for edge, first, a_re, a_im, b_re, b_im, sweep in pairs:
            out.write(f"P {edge} {first} {a_re:04x} {a_im:04x} {b_re:04x} {b_im:04x} {sweep}\n")

    print(f"{len(commits)} accepted records, {len(pairs)} pairs, {end} edges")
    print("trailer fields:", " ".join(f"{c[1]}/{c[2]}/{c[3]}/{c[4]}/{c[5]}" for c in commits[:40]))


if __name__ == "__main__":
    main()
