"""Writes the forward transform bench's records, schedule and expected bins."""

import argparse
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

import numerics  # noqa: E402

POINTS = numerics.FFT_POINTS
HIGH = 32767
LOW = -32768
SPACING = 1024

# stage spans in the order the model runs them, and multiplier spans
STAGE_SPANS = (1, 2, 4, 8, 16, 32, 64, 128, 256, 512)
TWIDDLE_SPANS = (4, 16, 64, 256)
PAIR_SPANS = (1, 4, 16, 64, 256)


class Coverage:
    """Counts saturation in every stage and multiplier of the model."""

    def __init__(self):
        self.butterfly = numerics.butterfly
        self.complex_multiply = numerics.complex_multiply
        self.table = numerics.twiddle_table()
        self.stage_saturated = [0] * len(STAGE_SPANS)
        self.stage_rotated_saturated = [0] * len(STAGE_SPANS)
        self.twiddle_saturated = [0] * len(TWIDDLE_SPANS)
        self.twiddle_corner = [0] * len(TWIDDLE_SPANS)
        self.calls = 0
        self.products = 0

    def counting_butterfly(self, top, bottom, quarter=0):
        stage = self.calls // (POINTS // 2)
        self.calls += 1
        b = numerics.rotate(bottom, quarter)
        for i in range(2):
            for wide in (top[i] + b[i], top[i] - b[i]):
                if numerics.rne_shift(wide, 1) != numerics.sat(numerics.rne_shift(wide, 1), 16):
                    if quarter:
                        self.stage_rotated_saturated[stage] += 1
                    else:
                        self.stage_saturated[stage] += 1
        return self.butterfly(top, bottom, quarter)

    def counting_multiply(self, value, weight, shift):
        unit = self.products // POINTS
        self.products += 1
        re = value[0] * weight[0] - value[1] * weight[1]
        im = value[0] * weight[1] + value[1] * weight[0]
        for part in (re, im):
            rounded = numerics.rne_shift(part, shift)
            if rounded != numerics.sat(rounded, 16):
                self.twiddle_saturated[unit] += 1
        if value == (LOW, LOW) and weight == self.table[128]:
            self.twiddle_corner[unit] += 1
        return self.complex_multiply(value, weight, shift)

    def transform(self, points):
        self.calls = 0
        self.products = 0
        numerics.butterfly = self.counting_butterfly
        numerics.complex_multiply = self.counting_multiply
        try:
            return numerics.forward_transform(points)
        finally:
            numerics.butterfly = self.butterfly
            numerics.complex_multiply = self.complex_multiply


def uniform(rng):
    return [(rng.randint(LOW, HIGH), rng.randint(LOW, HIGH)) for _ in range(POINTS)]


def signs(rng):
    return [(rng.choice((LOW, HIGH)), rng.choice((LOW, HIGH))) for _ in range(POINTS)]


def tone(frequency, amplitude, phase=0.0):
    import math
    result = []
    for n in range(POINTS):
        angle = 2 * math.pi * frequency * n / POINTS + phase
        result.append((numerics.sat(round(amplitude * math.cos(angle)), 16),
                       numerics.sat(round(amplitude * math.sin(angle)), 16)))
    return result


def quarter_turns(span):
    """(-32768, -32768) times j^q on the q-th sample of each group of the
    span's sub-transforms, so that frequency span/4 of every sub-transform
    reaches full scale on the diagonal and meets a 45-degree twiddle."""
    cycle = ((LOW, LOW), (HIGH, LOW), (HIGH, HIGH), (LOW, HIGH))
    return [cycle[(n * span // POINTS) % 4] for n in range(POINTS)]


def extremes(span, high_classes):
    """32767 or -32768 on both parts, constant over each of the four
    subsequences that the stage pair of this span combines. The sub-transforms
    then carry these extremes at frequency 0, where every twiddle is 1, so
    that the pair's butterflies see a = 32767 and b = -32768. Classes 0 and
    3 high saturate stage A and the -j path of stage B, classes 0 and 2 high
    the plain path of stage B."""
    stride = 256 // span
    return [(HIGH, HIGH) if (n // stride) % 4 in high_classes else (LOW, LOW)
            for n in range(POINTS)]


def short(rng, count):
    points = uniform(rng)
    return [points[n] if n < count else (0, 0) for n in range(POINTS)]


def records(rng):
    """(name, points, gap[, reset]): gap is the edges from the previous
    record's first pair, or from the reset release for the first record.
    With reset, the bench resets the block in the middle of the record."""
    cases = [
        ("random", uniform(rng), 6),
        ("random, back to back", uniform(rng), SPACING),
        ("random, third back to back", uniform(rng), SPACING),
        ("tone at bin 100", tone(100, 30000), SPACING + 1),
        ("tone at bin 37.25", tone(37.25, 32000, 0.3), SPACING + 7),
        ("all 32767", [(HIGH, HIGH)] * POINTS, SPACING),
        ("all -32768", [(LOW, LOW)] * POINTS, SPACING),
    ]
    for span in PAIR_SPANS:
        cases.append((f"a = 32767, b = -32768 in the pair of span {span}, stage A and -j path",
                      extremes(span, (0, 3)), SPACING))
        cases.append((f"a = 32767, b = -32768 in the pair of span {span}, stage B plain path",
                      extremes(span, (0, 2)), SPACING))
    for span in TWIDDLE_SPANS:
        cases.append((f"(-32768, -32768) at 45 degrees, span {span}", quarter_turns(span), SPACING))
    for index in range(3):
        cases.append((f"random full-scale signs {index}", signs(rng), SPACING))
    cases.append(("short record of 600 points", short(rng, 600), SPACING + 300))
    cases.append(("random, cut by a reset with the record before it", uniform(rng), SPACING, True))
    cases.append(("random after the reset", uniform(rng), 1500))
    cases.append(("random after the pipeline stopped", uniform(rng), 6000))
    cases.append(("random, one record then idle", uniform(rng), 4000))
    return cases


def word(value):
    return value & 0xFFFF


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out", type=pathlib.Path)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--corrupt", action="store_true",
                        help="flip one bit of one expected bin")
    arguments = parser.parse_args()

    rng = random.Random(arguments.seed)
    coverage = Coverage()
    arguments.out.mkdir(parents=True, exist_ok=True)
    cases = records(rng)

    schedule = [f"{len(cases):08x}"]
    pairs = []
    expected = []
    for number, (name, points, gap, *reset) in enumerate(cases):
        sweep = (0x40 + 3 * number) & 0xFF
        schedule.append(f"{(int(bool(reset)) << 31) | (gap << 8) | sweep:08x}")
        for j in range(POINTS // 2):
            a = points[numerics.bitrev(j, 9)]
            b = points[numerics.bitrev(j, 9) + POINTS // 2]
            pairs.append(f"{word(a[0]):04x}{word(a[1]):04x}{word(b[0]):04x}{word(b[1]):04x}")
        for re, im in coverage.transform(points):
            expected.append(f"{word(re):04x}{word(im):04x}")
        print(f"record {number}: {name}")

    if arguments.corrupt:
        index = 5 * POINTS + 321
        expected[index] = f"{int(expected[index], 16) ^ 0x00010000:08x}"

    (arguments.out / "schedule.hex").write_text("\n".join(schedule) + "\n")
    (arguments.out / "pairs.hex").write_text("\n".join(pairs) + "\n")
    (arguments.out / "expected.hex").write_text("\n".join(expected) + "\n")

    print("saturated butterfly outputs by stage span (plain, -j):")
    for span, plain, rotated in zip(STAGE_SPANS, coverage.stage_saturated,
                                    coverage.stage_rotated_saturated):
        print(f"  {span:4d}: {plain:6d} {rotated:6d}")
    print("multipliers by span (saturated parts, (-32768, -32768) at 45 degrees):")
    for span, saturated, corner in zip(TWIDDLE_SPANS, coverage.twiddle_saturated,
                                       coverage.twiddle_corner):
        print(f"  {span:4d}: {saturated:6d} {corner:6d}")

    missing = [span for span, count in zip(STAGE_SPANS, coverage.stage_saturated) if count == 0]
    missing += [span for span, count in zip(STAGE_SPANS, coverage.stage_rotated_saturated)
                if count == 0 and STAGE_SPANS.index(span) % 2 == 1]
    missing += [span for span, count in zip(TWIDDLE_SPANS, coverage.twiddle_saturated) if count == 0]
    missing += [span for span, count in zip(TWIDDLE_SPANS, coverage.twiddle_corner) if count == 0]
    if missing:
        print(f"vectors miss saturation at spans {missing}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
