"""Self-checks of the reference model: python3 model/test_model.py (or pytest)."""

import pathlib
import random
import shutil
import sys
import tempfile

import numpy

import numerics
import waveforms
from case_files import compare_case, read_scenario
from ofdr_model import (ADDRESS_COMMIT, ADDRESS_GATE, ADDRESS_STATUS, ROOT, Model, Scenario, Transfer, check_table,
                        read_constants, trailer_word, decode_trailer)

CASES = ROOT / "tests" / "cases"
MODEL = Model()
LATENCY = MODEL.constants["FRONTEND_LATENCY"]


def as_complex(values):
    return numpy.array([complex(re, im) for re, im in values])


def test_forward_transform_matches_numpy():
    rng = random.Random(11)
    for _ in range(3):
        points = [(rng.randint(-20000, 20000), rng.randint(-20000, 20000)) for _ in range(1024)]
        got = as_complex(numerics.forward_transform(points))
        want = numpy.fft.fft(as_complex(points)) / 1024
        # ten stages, each rounding once and the twiddles once more
        assert numpy.max(numpy.abs(got - want)) < 6.0


def test_inverse_transform_matches_numpy():
    rng = random.Random(12)
    bins = [(rng.randint(-20000, 20000), rng.randint(-20000, 20000)) for _ in range(32)]
    stream = numerics.inverse_transform(bins)
    got = numpy.zeros(32, dtype=complex)
    for p in range(32):
        got[numerics.bitrev(p, 5)] = complex(*stream[p])
    assert numpy.max(numpy.abs(got - numpy.fft.ifft(as_complex(bins)))) < 4.0


def test_constants_follow_the_package():
    constants = read_constants()
    assert constants["FRONTEND_LATENCY"] == constants["FRONTEND_QUEUE"] + 1 + constants["FRONTEND_OUTPUT"]
    assert constants["LATENCY"] <= 2200


def test_table_check_rule():
    def table(starts):
        return [(1 << 31) | s for s in starts] + [0] * (32 - len(starts))

    assert check_table(table([992, 0, 32])) == (((0, 992),), 0b110)
    assert check_table(table([100, 50, 90])) == (((0, 100),), 0b110)
    assert check_table(table([900, 100, 132])) == (((0, 900),), 0b110)
    assert check_table(table([1000])) == ((), 0b1)
    valid, reject = check_table(table([0] * 32))
    assert valid == ((0, 0),) and reject == 0xFFFFFFFE
    assert check_table(table([0, 32, 63, 64])) == (((0, 0), (1, 32), (3, 64)), 0b100)


def scenario_with(sweeps, idle_after=3000):
    """Full-rate sweeps of the given point counts, back to back."""
    scenario = Scenario()
    scenario.clk_resets.append((0, 16))
    scenario.hclk_resets.append((0, 8))
    scenario.adc.extend([(0, 0, 0, 0, 0, 0)] * 20)
    marks = []
    for points in sweeps:
        phases = waveforms.phases_from_counts([0] + [1] * (points - 1))
        aux = waveforms.aux(phases)
        marks.append(len(scenario.adc))
        for n in range(points):
            scenario.adc.append((1, int(n == 0), n % 100, -n % 50, aux[n][0], aux[n][1]))
    scenario.adc.extend([(0, 0, 0, 0, 0, 0)] * idle_after)
    return scenario, marks


def test_short_records_after_a_full_one():
    scenario, marks = scenario_with([1024, 500, 600, 1024])
    records = MODEL.datapath(scenario).records
    commits = [(r.commit, r.count, r.rdrop) for r in records]
    first = marks[0] + 1023 + LATENCY
    # the 500-point record closes 500 edges later and is dropped, the 600-point one
    # closes 1,100 edges later and is accepted with the drop counted
    assert commits == [(first, 1024, 0), (first + 1100, 600, 1), (first + 2124, 1024, 0)]


def test_status_shows_the_rdrop_of_the_last_accepted_commit():
    scenario, marks = scenario_with([1024, 500, 600, 1024])
    first = MODEL.datapath(scenario).records[0].commit
    # the 500-point record is dropped at first + 500, the 600-point one is
    # accepted at first + 1,100 with that drop, the last at first + 2,124
    edges = [first + 10, first + 550, first + 1075, first + 1095, first + 1130, first + 2134]
    scenario.host = [Transfer(edge, False, ADDRESS_STATUS) for edge in edges]
    lines = MODEL.run(scenario).host_lines
    fields = [None if data is None else ((data >> 24) & 0xF, (data >> 16) & 0xFF) for _, _, data in lines]
    # a lone read 5 edges before a commit has its access edge on either side of it
    assert fields == [(0, 0), (0, 0), (0, 0), None, (1, 1), (0, 2)], fields
    scenario.clk_resets.append((first + 1500, first + 1516))
    scenario.host[-1] = Transfer(first + 1600, False, ADDRESS_STATUS)
    assert MODEL.run(scenario).host_lines[-1][2] == 0


def test_records_closer_than_1024_edges_are_dropped():
    scenario, marks = scenario_with([1023, 1023, 1023, 1023])
    records = MODEL.datapath(scenario).records
    first = marks[1] + LATENCY - 1
    assert [(r.commit, r.count, r.rdrop) for r in records] == [(first, 1023, 0), (first + 2046, 1023, 1)]


def test_committed_cases_agree_with_the_model():
    for name in ("frontend", "records", "resets"):
        assert compare_case(CASES / name, MODEL) == [], name


def test_rst_n_during_results_cuts_the_record():
    scenario, marks = scenario_with([1024, 1024])
    boundary = MODEL.datapath(scenario).records[0].boundary
    # a reset after the first gate could have ended cuts the record, with no trailer
    scenario.clk_resets.append((boundary + 200, boundary + 216))
    scenario.host = [Transfer(30, True, ADDRESS_GATE, (1 << 31) | 100), Transfer(31, True, ADDRESS_COMMIT, 1)]
    outcome = MODEL.run(scenario)
    assert outcome.expected_lines[-1] == f"C {boundary + 200}", outcome.expected_lines
    assert [l[0] for l in outcome.expected_lines] == ["R", "C"]
    assert outcome.commit_lines == []
    # one before that edge, nothing of it can have left
    scenario.clk_resets[1] = (boundary + 31, boundary + 47)
    outcome = MODEL.run(scenario)
    assert outcome.expected_lines == [] and outcome.commit_lines == []


def test_points_after_the_record_are_dropped():
    scenario, marks = scenario_with([1300, 1024])
    records = MODEL.datapath(scenario).records
    assert [(r.count, r.pdrop) for r in records] == [(1024, 0), (1024, 276)]
    assert records[1].commit - records[0].commit == 1300


def test_samples_accepted_from_two_edges_after_release():
    scenario, marks = scenario_with([1024])
    mark = marks[0]
    scenario.adc[mark - 1] = (1, 1, 0, 0, 6000, 0)
    # released at mark - 2: the mark at mark - 1 is ignored, the one at mark opens the record
    scenario.clk_resets[0] = (0, mark - 2)
    records = MODEL.datapath(scenario).records
    assert [(r.commit, r.count) for r in records] == [(mark + 1023 + LATENCY, 1024)]
    # released one edge earlier, the mark at mark - 1 opens a one-point record
    scenario.clk_resets[0] = (0, mark - 3)
    records = MODEL.datapath(scenario).records
    assert records[0].count == 1


def test_point_queue_skips_only_when_full():
    scenario = Scenario()
    scenario.clk_resets.append((0, 16))
    scenario.adc.extend([(0, 0, 0, 0, 0, 0)] * 20)
    ripple = [(360 * (n // 4) + (0, 88, 180, 268)[n % 4]) / 90 for n in range(400)]
    fast = [0.5 + 1.8 * n for n in range(400)]
    for phases in (ripple, fast):
        aux = waveforms.aux(phases)
        for n in range(len(phases)):
            scenario.adc.append((1, int(n == 0), 0, 0, aux[n][0], aux[n][1]))
        scenario.adc.extend([(0, 0, 0, 0, 0, 0)] * 30)
    datapath = MODEL.datapath(scenario)
    middle = 20 + 400 + 30 + LATENCY
    assert not [s for s in datapath.skips if s < middle]
    # 1.8 crossings a sample against one point an edge: the queue fills and
    # about 0.8 of a point a sample is skipped
    skipped = len([s for s in datapath.skips if s >= middle])
    assert 280 < skipped < 330


def test_commit_and_boundary_variants():
    scenario, marks = scenario_with([1024] * 4)
    datapath = MODEL.datapath(scenario)
    boundary = datapath.records[2].boundary
    scenario.host = [Transfer(30, True, ADDRESS_GATE, (1 << 31) | 100),
                     Transfer(300, True, ADDRESS_COMMIT, 1)]
    outcome = MODEL.run(scenario, datapath)
    assert not [l for l in outcome.expected_lines if l.split()[2] in "ab" and l[0] == "R"]

    # The check ends 33 edges after an access edge of e + 6 to e + 8, so a
    # commit line at the boundary minus 41 or 40 has two outcomes. One edge
    # either side, the table is taken at that boundary or certainly not.
    def variants(edge):
        scenario.host[1] = Transfer(edge, True, ADDRESS_COMMIT, 1)
        outcome = MODEL.run(scenario, datapath)
        return [l for l in outcome.expected_lines if l[0] in "RF" and l.split()[3] in "ab"], outcome

    for edge in (boundary - 41, boundary - 40):
        found, outcome = variants(edge)
        assert len(found) == 3, (edge, found)
        assert found[0].startswith("R 2 0 a")
    for edge, taken in ((boundary - 42, True), (boundary - 39, False)):
        found, outcome = variants(edge)
        assert found == [], (edge, found)
        results = [l for l in outcome.expected_lines if l.startswith("R 2 0")]
        assert bool(results) == taken, (edge, results)


def test_tables_case_reads_the_review_rejects():
    # {0} * 32, {992, 0, 32}, {100, 50, 90}, {900, 100, 132}, {1000} and gates 33 apart,
    # in rounds over the lanes
    lanes = MODEL.lanes
    expected = [0xFFFFFFFE, 0b110, 0b110, 0b110, 0b1, 0]
    reads = [line.split() for line in (CASES / "tables" / "host.txt").read_text().splitlines()]
    rejects = [int(fields[5], 16) for fields in reads if fields[1] == "R" and 0x14 <= int(fields[2], 16) < 0x24]
    assert rejects[:len(expected)] == expected, rejects
    assert len(rejects) == len(expected) if lanes == 1 else len(rejects) >= len(expected)


def test_boundary_case_has_both_outcomes_of_freeze_and_commit():
    lines = [line.split() for line in (CASES / "boundary" / "expected.txt").read_text().splitlines()]
    frozen = {}
    words = {}
    for fields in lines:
        if fields[0] == "F":
            frozen.setdefault((fields[1], fields[2]), {})[fields[3]] = fields[4]
        if fields[0] == "R" and fields[3] in "ab":
            words.setdefault((fields[1], fields[2]), {}).setdefault(fields[3], []).append(fields[4])
    freezes = [key for key, value in frozen.items() if value["a"] != value["b"]]
    commits = [key for key, value in frozen.items() if value["a"] == value["b"] == "0"
               and words.get(key, {}).get("a") != words.get(key, {}).get("b")]
    # two line edges of each write fall inside the three-edge window, and
    # from three lanes on every lane meets both windows
    assert len(freezes) >= 2 and len(commits) >= 2, (len(freezes), len(commits))
    if MODEL.lanes >= 3:
        for lane in range(MODEL.lanes):
            assert sum(1 for key in freezes if key[1] == str(lane)) >= 2, ("freeze", lane)
            assert sum(1 for key in commits if key[1] == str(lane)) >= 2, ("commit", lane)
    # and the steps on either side have one outcome, frozen or not
    trailers = [int(fields[3], 16) for fields in lines if fields[0] == "T"]
    frozen_bits = {(word >> 39) & 1 for word in trailers}
    assert frozen_bits == {0, 1}, frozen_bits


def test_result_words():
    word = trailer_word(200, 1024, 0b101, 15, 4095, 7)
    assert decode_trailer(word) == {"kind": 2, "sweep": 200, "count": 1024, "frozen": 5,
                                    "rdrop": 15, "pdrop": 4095, "pskip": 7}


def test_corner_record_saturates():
    scenario = read_scenario(CASES / "corners")
    record = MODEL.datapath(scenario).records[0]
    clamps = []
    original = numerics.sat

    def counting(value, bits):
        result = original(value, bits)
        if result != value:
            clamps.append(value)
        return result

    numerics.sat = counting
    try:
        numerics.forward_transform(list(record.points))
    finally:
        numerics.sat = original
    assert 32768 in clamps, "first butterflies must saturate"
    assert any(value < -40000 for value in clamps), "the 45-degree twiddle must saturate"


def test_case_folder_agrees_and_corruption_fails():
    with tempfile.TemporaryDirectory() as scratch:
        folder = pathlib.Path(scratch) / "tables"
        shutil.copytree(CASES / "tables", folder)
        assert compare_case(folder, MODEL) == []
        lines = (folder / "expected.txt").read_text().splitlines()
        number = next(i for i, line in enumerate(lines) if line.startswith("R "))
        word = int(lines[number].split()[4], 16) ^ (1 << 16)
        lines[number] = " ".join(lines[number].split()[:4] + [f"{word:016x}"])
        (folder / "expected.txt").write_text("\n".join(lines) + "\n")
        assert len(compare_case(folder, MODEL)) == 1


def main():
    failures = 0
    for name, function in sorted(globals().items()):
        if name.startswith("test_") and callable(function):
            try:
                function()
                print(f"pass {name}")
            except Exception as error:
                failures += 1
                print(f"FAIL {name}: {error!r}")
    print("model self-check", "failed" if failures else "passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
