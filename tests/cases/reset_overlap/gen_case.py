"""Writes the sweep and the gate results that the reset_overlap run repeats.

Run from the project root: python3 tests/cases/reset_overlap/gen_case.py
"""

import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

from case_files import pack_sample
from gen_cases import Run, check, gratings_for, power_shift
from ofdr_model import ADDRESS_CONTROL, HANDOVER_LIMIT, LANE_PIPELINE, Model, check_table
from waveforms import peak_scale

FOLDER = pathlib.Path(__file__).resolve().parent
SWEEPS = 3

# Lane 0 has back-to-back gates, so that its memory is written through most
# of a sweep, lanes 1 and 2 sparser ones. The bench holds the same tables.
TABLES = [[32 * i for i in range(32)], [64 * i + 11 for i in range(16)], [128 * i + 21 for i in range(8)]]


def main():
    model = Model()
    run = Run("reset_overlap", model, 12)
    check(run.lanes == len(TABLES), "reset_overlap: the tables are written for three lanes")
    run.scenario.clk_resets.append((0, 16))
    run.scenario.hclk_resets.append((0, 8))
    run.idle(24)
    gratings = gratings_for(TABLES, run.random, amplitude=900.0)
    scale = peak_scale([n + 0.5 for n in range(1024)], gratings) * 0.95
    first = run.sweep(gratings, scale=scale)
    for _ in range(SWEEPS - 1):
        run.sweep(gratings, scale=scale)
    datapath = run.settle()
    check(len(datapath.records) == SWEEPS, "reset_overlap: every sweep must be accepted")
    shift = power_shift(model, datapath.records[0], sorted({s for t in TABLES for s in t}))

    edge = 30
    run.write(edge, ADDRESS_CONTROL, shift)
    for lane, starts in enumerate(TABLES):
        edge = run.load_table(edge, lane, starts)
        check(len(check_table(run.shadow[lane])[0]) == len(starts), "reset_overlap: every gate must be valid")
    run.commit(run.bus_free(), range(run.lanes))
    outcome = run.finish()

    # the results of the last sweep, which has a whole sweep of history ahead of it
    last = SWEEPS - 1
    words = []
    for line in outcome.expected_lines:
        fields = line.split()
        if fields[0] == "R" and int(fields[1]) == last:
            check(fields[3] == "-", "reset_overlap: the last sweep must have one outcome")
            word = int(fields[4], 16) & ~(0xFF << 54)
            words.append(f"result {fields[2]} {(word >> 47) & 31} {word:016x}")
    check(len(words) == sum(len(t) for t in TABLES), "reset_overlap: a gate of the last sweep has no result")

    rows = run.scenario.adc[first:first + 1024]
    (FOLDER / "sweep.hex").write_text("".join(f"{pack_sample(*row):015x}\n" for row in rows))
    constants = model.constants
    ready = constants["BIN0_DELAY"] - 1 + 31 + LANE_PIPELINE
    header = [f"shift {shift}", f"latency {constants['LATENCY']}", f"frontend_latency {constants['FRONTEND_LATENCY']}",
              f"bin0_delay {constants['BIN0_DELAY']}", f"ready_after_commit {ready}", f"handover_limit {HANDOVER_LIMIT}"]
    (FOLDER / "results.txt").write_text("\n".join(header + words) + "\n")
    print(f"reset_overlap: {len(words)} gate results, power shift {shift}")


if __name__ == "__main__":
    main()
