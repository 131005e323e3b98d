#!/usr/bin/env python3
"""Stimulus and expected output words for the result stream's unit bench.

Trailers follow the interface specification: the trailer of the commit at
edge c is sent at edge c + LATENCY with the frozen lanes of its own sweep.
The buffer reports a commit one edge after it (commit_valid at c + 1).
Lane words follow the unit's handshake and arbitration:

- A lane word is taken at an edge where result_valid and result_ready are
  both 1. result_ready is 1 exactly while the lane's slot is empty.
- At every edge the output register takes the trailer that is due, or else
  the word of the first full slot after the lane served last, in lane order,
  which empties that slot.
- The receiver sees the output register one edge later.
"""

import argparse
import os
import random
import re

LANES = 4
PENDING_MAX = 3


def package_latency():
    path = os.path.join(os.path.dirname(__file__), "..", "..", "..", "rtl", "ofdr_pkg.sv")
    with open(path) as source:
        match = re.search(r"LATENCY\s*=\s*(\d+)", source.read())
    return int(match.group(1))


def gate_word(rng, sweep, lane):
    return (0b01 << 62) | (sweep << 54) | (lane << 52) | rng.getrandbits(52)


def trailer_word(sweep, count, frozen, rdrop, pdrop, pskip):
    return ((0b10 << 62) | (sweep << 54) | (count << 43) | (frozen << 39) | (rdrop << 35)
            | (pdrop << 23) | (pskip << 11))


def build_cases(rng, latency, late_result):
    commits = []
    results = [[] for _ in range(LANES)]
    frozen_reports = []

    # commits 1,024 edges apart put three trailers in flight
    spacings = [1024, 1024, 1024, 1500, 1024, 3000, 1024, 1030, 1024, 1024, 1024, 2500]
    edge = 40
    for sweep, spacing in enumerate(spacings):
        commits.append((edge, sweep, rng.randrange(1, 1025), rng.randrange(16),
                        rng.randrange(4096), rng.randrange(4096)))
        edge += spacing
    end = edge + latency + 100

    for commit, sweep, *_ in commits:
        boundary = commit + 1100
        trailer = commit + latency
        for lane in range(LANES):
            frozen_reports.append((boundary + lane, lane, sweep, rng.randrange(2)))

        # a gate every 32 edges or so, the last one just ahead of the trailer
        for lane in range(LANES):
            count = rng.randrange(0, 33)
            times = sorted(rng.randrange(boundary + 60, trailer - 12) for _ in range(count))
            if sweep % 3 == 1:
                times = [trailer - 12] * 2 + times[2:]
            for time in times:
                results[lane].append((time, gate_word(rng, sweep, lane)))

        # next sweep's words around this trailer's edge
        for lane in range(LANES):
            for offset in (-2, -1, 0, 1):
                results[lane].append((trailer + offset, gate_word(rng, (sweep + 1) % 256, lane)))

    if late_result:
        commit, sweep, *_ = commits[4]
        results[2].append((commit + latency + 5, gate_word(rng, sweep, 2)))

    for lane in range(LANES):
        results[lane].sort(key=lambda item: item[0])
    return commits, results, frozen_reports, end


def reference(commits, results, frozen_reports, latency, end):
    frozen = {}
    for _, lane, sweep, bit in frozen_reports:
        frozen[(sweep, lane)] = bit
    trailers = {}
    for commit, sweep, count, rdrop, pdrop, pskip in commits:
        mask = sum(frozen.get((sweep, lane), 0) << lane for lane in range(LANES))
        trailers[commit + latency - 1] = trailer_word(sweep, count, mask, rdrop, pdrop, pskip)

    queues = [list(words) for words in results]
    slots = [None] * LANES
    ready = [False] * LANES
    last_lane = LANES - 1
    output = None
    expected = []
    for edge in range(end):
        if output is not None:
            expected.append((edge, output))
        presented = [queues[lane][0] if queues[lane] and queues[lane][0][0] <= edge else None
                     for lane in range(LANES)]
        take = [presented[lane] is not None and ready[lane] for lane in range(LANES)]

        output = None
        grant = None
        if edge in trailers:
            output = trailers[edge]
        else:
            for offset in range(1, LANES + 1):
                lane = (last_lane + offset) % LANES
                if slots[lane] is not None:
                    grant = lane
                    break
        if grant is not None:
            output = slots[grant]
            slots[grant] = None
            last_lane = grant

        for lane in range(LANES):
            if take[lane]:
                slots[lane] = presented[lane][1]
                queues[lane].pop(0)
            ready[lane] = slots[lane] is None
    return expected


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("directory")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--corrupt", action="store_true",
                        help="move one expected trailer a edge later")
    parser.add_argument("--late-result", action="store_true",
                        help="send a gate result after its sweep's trailer")
    arguments = parser.parse_args()

    rng = random.Random(arguments.seed)
    latency = package_latency()
    commits, results, frozen_reports, end = build_cases(rng, latency, arguments.late_result)
    expected = reference(commits, results, frozen_reports, latency, end)
    if arguments.corrupt:
        index = next(i for i, (_, word) in enumerate(expected) if word >> 62 == 0b10)
        edge, word = expected[index]
        expected[index] = (edge + 1, word)

    os.makedirs(arguments.directory, exist_ok=True)
    with open(os.path.join(arguments.directory, "stimulus.txt"), "w") as out:
        for commit, sweep, count, rdrop, pdrop, pskip in commits:
            out.write(f"C {commit + 1} {sweep} {count} {rdrop} {pdrop} {pskip}\n")
        for time, lane, sweep, bit in frozen_reports:
            out.write(f"F {time} {lane} {sweep} {bit}\n")
        for lane in range(LANES):
            for time, word in results[lane]:
                out.write(f"R {time} {lane} {word:016x}\n")
        out.write(f"E {end}\n")
    with open(os.path.join(arguments.directory, "expected.txt"), "w") as out:
        for edge, word in expected:
            out.write(f"{edge} {word:016x}\n")

    trailers = sum(1 for _, word in expected if word >> 62 == 0b10)
    print(f"{len(expected)} words expected, {trailers} trailers, {end} edges")


if __name__ == "__main__":
    main()
