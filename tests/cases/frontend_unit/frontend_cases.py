#!/usr/bin/env python3
"""Stimulus and expected outputs of the front-end unit bench, one pair of files a case."""

import argparse
import math
import pathlib
import random

from frontend_reference import FrontEnd, Row, package_delays

FULL_SCALE = 8191
DRAIN = 100


def clip(value):
    return max(-8192, min(8191, int(round(value))))


def aux_pair(turns, amplitude):
    angle = 2 * math.pi * turns
    return clip(amplitude * math.cos(angle)), clip(amplitude * math.sin(angle))


class Stimulus:
    def __init__(self, seed):
        self.random = random.Random(seed)
        self.rows = []
        self.beat_turns = 0.0

    def idle(self, count):
        for _ in range(count):
            self.rows.append(Row(0, 0, 0, 0, 0, 0, 0))

    def reset(self, count):
        for _ in range(count):
            self.rows.append(Row(1, 0, 0, 0, 0, 0, 0))

    def beat(self, amplitude):
        self.beat_turns += 0.037
        angle = 2 * math.pi * self.beat_turns
        return clip(amplitude * math.cos(angle)), clip(amplitude * math.sin(angle))

    def sample(self, turns, sweep=False, amplitude=7000, beat_amplitude=6000, beat=None):
        aux_i, aux_q = aux_pair(turns, amplitude)
        beat_i, beat_q = beat if beat is not None else self.beat(beat_amplitude)
        self.rows.append(Row(0, 1, int(sweep), beat_i, beat_q, aux_i, aux_q))

    def steps(self, start, steps, marks=(), jitter=0.0, **options):
        turns = start
        for n, step in enumerate(steps):
            turns += step + self.random.uniform(-jitter, jitter)
            self.sample(turns, sweep=n in marks, **options)
        return turns


def quarter_turn(stimulus):
    # offset from the boundaries, then exactly on them
    stimulus.idle(3)
    stimulus.steps(0.1, [0.25] * 300, marks={0}, jitter=0.002)
    stimulus.steps(0.0, [0.25] * 200, marks={0})


def ripple(stimulus):
    # 0, 88, 180, 268, 360 degrees: two crossings, then none
    stimulus.idle(2)
    degrees = [0, 88, 180, 268]
    for n in range(240):
        turns = (degrees[n % 4] + 360 * (n // 4)) / 360
        stimulus.sample(turns, sweep=n == 0)


def large_steps(stimulus):
    # 0.3 turn, then 0.6 turn, which unwraps as -0.4
    stimulus.steps(0.05, [0.3] * 150, marks={0}, jitter=0.001)
    stimulus.steps(0.05, [0.6] * 150, marks={0}, jitter=0.001)


def overflow(stimulus):
    # just under half a turn every sample: the queue fills and skips
    stimulus.steps(0.02, [0.49] * 150, marks={0}, jitter=0.004)
    stimulus.idle(20)
    stimulus.steps(0.3, [0.45] * 80 + [0.05] * 40 + [0.499] * 60, marks={0}, jitter=0.002)


def decreasing(stimulus):
    stimulus.steps(0.9, [-0.2] * 120, marks={0}, jitter=0.01)
    stimulus.steps(0.4, [-0.25] * 100, marks={0}, jitter=0.003)
    stimulus.steps(0.6, [-0.49] * 100, marks={0}, jitter=0.004)


def marks_backed_up(stimulus):
    # marks while the queue is full, and marks on consecutive samples
    stimulus.steps(0.0, [0.48] * 200, marks={0, 20, 37, 38, 60, 61, 62, 100, 150, 151}, jitter=0.006)
    stimulus.steps(0.0, [-0.47] * 100, marks={0, 9, 10, 50, 99}, jitter=0.006)
    stimulus.idle(5)
    stimulus.steps(0.0, [0.3] * 6, marks={0, 1, 2, 3, 4, 5})


def valid_gaps(stimulus):
    turns = 0.2
    for n in range(700):
        if stimulus.random.random() < 0.35:
            stimulus.idle(stimulus.random.randint(1, 4))
        turns += stimulus.random.uniform(0.15, 0.45)
        stimulus.sample(turns, sweep=n in (0, 200, 450))


def resets(stimulus):
    # a mark in the first edge after reset, samples before the first mark,
    # and a reset in the middle of a backed-up sweep
    stimulus.steps(0.0, [0.25] * 40, marks={0}, jitter=0.01)
    stimulus.reset(1)
    stimulus.steps(0.0, [0.3] * 30, marks={20}, jitter=0.01)
    stimulus.steps(0.0, [0.48] * 40, marks={0}, jitter=0.01)
    stimulus.reset(3)
    stimulus.steps(0.0, [0.48] * 40, marks={0}, jitter=0.01)
    stimulus.idle(12)
    stimulus.reset(2)
    stimulus.steps(0.7, [0.2] * 40, marks={}, jitter=0.01)
    stimulus.steps(0.7, [0.2] * 40, marks={0}, jitter=0.01)


def full_scale(stimulus):
    # random amplitudes, full-scale corners and beat that overshoots
    corners = [(-8192, -8192), (-8192, 8191), (8191, -8192), (8191, 8191), (-8192, 0), (0, -8192), (0, 0)]
    turns = 0.0
    for n in range(1500):
        turns += stimulus.random.uniform(-0.5, 0.5)
        amplitude = stimulus.random.choice([FULL_SCALE, 8192 * math.sqrt(2), stimulus.random.uniform(1, FULL_SCALE)])
        choice = stimulus.random.random()
        if choice < 0.3:
            beat = (stimulus.random.choice([-8192, 8191]), stimulus.random.choice([-8192, 8191]))
        elif choice < 0.6:
            beat = (stimulus.random.randint(-8192, 8191), stimulus.random.randint(-8192, 8191))
        else:
            beat = None
        if stimulus.random.random() < 0.05:
            aux_i, aux_q = stimulus.random.choice(corners)
            beat = beat or (0, 0)
            stimulus.rows.append(Row(0, 1, int(n in (0, 700)), beat[0], beat[1], aux_i, aux_q))
        else:
            stimulus.sample(turns, sweep=n in (0, 700), amplitude=amplitude, beat=beat, beat_amplitude=FULL_SCALE)


CASES = {
    "quarter_turn": quarter_turn,
    "ripple": ripple,
    "large_steps": large_steps,
    "overflow": overflow,
    "decreasing": decreasing,
    "marks_backed_up": marks_backed_up,
    "valid_gaps": valid_gaps,
    "resets": resets,
    "full_scale": full_scale,
}


def hex14(value):
    return "%04x" % (value & 0x3FFF)


def hex16(value):
    return "%04x" % (value & 0xFFFF)


def write_case(directory, name, rows, expected):
    with open(directory / (name + ".stimulus"), "w") as out:
        for row in rows:
            out.write("%d %d %d %s %s %s %s\n" % (row.reset, row.valid, row.sweep, hex14(row.beat_i),
                                                  hex14(row.beat_q), hex14(row.aux_i), hex14(row.aux_q)))
    with open(directory / (name + ".expected"), "w") as out:
        for valid, first, re, im, mark, skips in expected:
            out.write("%d %d %d %d %s %s\n" % (valid, first, mark, skips, hex16(re), hex16(im)))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("directory", type=pathlib.Path)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--queue", type=int, help="FRONTEND_QUEUE, from the package by default")
    parser.add_argument("--output", type=int, help="FRONTEND_OUTPUT, from the package by default")
    parser.add_argument("--corrupt", metavar="CASE", help="add one LSB to the first expected point of CASE")
    arguments = parser.parse_args()

    queue_delay, output_delay = package_delays()
    queue_delay = arguments.queue if arguments.queue is not None else queue_delay
    output_delay = arguments.output if arguments.output is not None else output_delay

    arguments.directory.mkdir(parents=True, exist_ok=True)
    names = []
    for index, (name, build) in enumerate(CASES.items()):
        stimulus = Stimulus(arguments.seed * 100 + index)
        build(stimulus)
        stimulus.idle(DRAIN)
        expected = FrontEnd(queue_delay, output_delay).run(stimulus.rows)
        if name == arguments.corrupt:
            edge = next(e for e, output in enumerate(expected) if output[0])
            valid, first, re, im, mark, skips = expected[edge]
            expected[edge] = (valid, first, re + 1, im, mark, skips)
        write_case(arguments.directory, name, stimulus.rows, expected)
        names.append(name)
        points = sum(e[0] for e in expected)
        skips = sum(e[5] for e in expected)
        marks = sum(e[4] for e in expected)
        print("%-16s %6d edges %6d points %4d marks %4d skips" % (name, len(stimulus.rows), points, marks, skips))
    (arguments.directory / "cases.list").write_text("\n".join(names) + "\n")
    print("FRONTEND_QUEUE %d FRONTEND_OUTPUT %d" % (queue_delay, output_delay))


if __name__ == "__main__":
    main()
