#!/usr/bin/env python3
"""Gates for the inverse-transform bench, chosen to saturate butterflies and twiddle products."""

import argparse
import os
import random
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import numerics  # noqa: E402

INVERSE_DELAY = 44    # first input sample to first output sample, in edges

FULL_SCALE = (-32768, -32767, -1, 0, 1, 32766, 32767)


def butterfly_saturates(top, bottom, quarter):
    b = numerics.rotate(bottom, quarter)
    return any(numerics.rne_shift(top[i] + sign * b[i], 1) > 32767
               for i in range(2) for sign in (1, -1))


def product_saturates(value, weight, shift):
    re = value[0] * weight[0] - value[1] * weight[1]
    im = value[0] * weight[1] + value[1] * weight[0]
    return any(not -32768 <= numerics.rne_shift(part, shift) <= 32767 for part in (re, im))


def saturation_counts(gate):
    """Butterflies and twiddle products of one gate that saturate."""
    counts = [0, 0]
    butterfly = numerics.butterfly
    complex_multiply = numerics.complex_multiply

    def counting_butterfly(top, bottom, quarter=0):
        counts[0] += butterfly_saturates(top, bottom, quarter)
        return butterfly(top, bottom, quarter)

    def counting_multiply(value, weight, shift):
        counts[1] += product_saturates(value, weight, shift)
        return complex_multiply(value, weight, shift)

    numerics.butterfly = counting_butterfly
    numerics.complex_multiply = counting_multiply
    try:
        stream = numerics.inverse_transform(gate)
    finally:
        numerics.butterfly = butterfly
        numerics.complex_multiply = complex_multiply
    return stream, counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("directory")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--corrupt", action="store_true",
                        help="flip one bit of one expected output")
    arguments = parser.parse_args()
    rng = random.Random(arguments.seed)

    gates = []
    totals = [0, 0]
    searched = 0
    while len(gates) < 40 and searched < 200000:
        searched += 1
        gate = [(rng.choice(FULL_SCALE), rng.choice(FULL_SCALE)) for _ in range(32)]
        stream, counts = saturation_counts(gate)
        if counts[0] or counts[1]:
            gates.append((gate, stream))
            totals[0] += counts[0]
            totals[1] += counts[1]
    for _ in range(20):
        gate = [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(32)]
        gates.append((gate, numerics.inverse_transform(gate)))
    rng.shuffle(gates)

    # gates back to back or with gaps of up to 40 edges
    lines = []
    expected = []
    edge = 5
    for gate, stream in gates:
        lines.extend(["0 0 0 0"] * (edge - len(lines)))
        for position, (re, im) in enumerate(gate):
            lines.append(f"1 {int(position == 0)} {re & 0xffff:x} {im & 0xffff:x}")
        for position, (re, im) in enumerate(stream):
            expected.append((edge + INVERSE_DELAY + position, (re & 0xffff) << 16 | (im & 0xffff)))
        edge += 32 + rng.choice((0, 0, 1, 7, 16, 31, 40))
    lines.extend(["0 0 0 0"] * (INVERSE_DELAY + 40))

    if arguments.corrupt:
        edge, word = expected[len(expected) // 2]
        expected[len(expected) // 2] = (edge, word ^ 1)

    os.makedirs(arguments.directory, exist_ok=True)
    with open(os.path.join(arguments.directory, "stimulus.txt"), "w") as output:
        output.write("\n".join(lines) + "\n")
    with open(os.path.join(arguments.directory, "expected.txt"), "w") as output:
        for edge, word in expected:
            output.write(f"{edge} {word:08x}\n")
    print(f"{len(gates)} gates, {totals[0]} saturating butterflies and "
          f"{totals[1]} saturating twiddle products")


if __name__ == "__main__":
    main()
