"""Writes the spectrum_reads case: every lane's spectrum read while its gates write.

Run from the project root: python3 tests/cases/spectrum_reads/gen_case.py
"""

import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

import numerics
from case_files import write_case
from gen_cases import (POWER_WRITE_LEAD, SPECTRUM_READ_DELAY, Run, check, drifted, gratings_for, lane_starts,
                       last_in_entry_31, power_shift)
from ofdr_model import ADDRESS_CONTROL, ADDRESS_SPECTRUM, READ_ACCESS, SPECTRUM_STRIDE, Model, check_table
from waveforms import peak_scale

FOLDER = pathlib.Path(__file__).resolve().parent
SWEEPS = 5
READ_SWEEPS = 3
READS_AT_LEAST = 60


def spectrum_reads(model):
    run = Run("spectrum_reads", model, 11)
    lanes = run.lanes
    run.scenario.clk_resets.append((0, 16))
    run.scenario.hclk_resets.append((0, 8))
    run.idle(24)

    # back-to-back gates on every lane, so that port A writes through most of a sweep
    tables = lane_starts(lanes)
    base = gratings_for(tables, run.random)
    positions = [n + 0.5 for n in range(1024)]
    scale = min(peak_scale(positions, drifted(base, 5 * s)) for s in range(SWEEPS)) * 0.95
    for number in range(SWEEPS):
        run.sweep(drifted(base, 5 * number), scale=scale)
    datapath = run.settle()
    check(len(datapath.records) == SWEEPS, "spectrum_reads: every sweep must be accepted")
    shift = power_shift(model, datapath.records[0], sorted({s for t in tables for s in t}))

    edge = 30
    run.write(edge, ADDRESS_CONTROL, shift)
    for lane, starts in enumerate(tables):
        edge = run.load_table(edge, lane, last_in_entry_31(starts))
    run.commit(run.bus_free(), range(lanes))

    # Lone reads, one to a gate with the lanes in turn, each aimed at a word
    # that its gate writes at the read's earliest access edge, or as soon
    # as the bus is free. Some meet the write of their own word and the
    # others a write of another word.
    boundaries = run.boundaries()
    first = next(b for b in boundaries if b > run.bus_free() + 2)
    reads = 0
    for number in range(READ_SWEEPS):
        boundary_edge = boundaries[boundaries.index(first) + number]
        for index in range(numerics.GATE_POINTS):
            lane = (index + number) % lanes
            entries = check_table(run.shadow[lane])[0]
            if index >= len(entries):
                continue
            entry, start = entries[index]
            burst = boundary_edge + start + POWER_WRITE_LEAD
            edge = max(burst - READ_ACCESS[0] - SPECTRUM_READ_DELAY + (index + number) % 4, run.bus_free())
            offset = edge + READ_ACCESS[0] + SPECTRUM_READ_DELAY - burst
            if offset >= numerics.GATE_POINTS:
                continue
            word = 16 * entry + numerics.bitrev(offset, 5) // 2
            run.read(edge, ADDRESS_SPECTRUM + lane * SPECTRUM_STRIDE + 4 * word)
            reads += 1
    check(reads >= READS_AT_LEAST, "spectrum_reads: too few reads found a free bus")
    run.notes.append(f"power shift {shift}; {reads} lone spectrum reads of every lane from the boundary at edge "
                     f"{first} on, each aimed at an edge where its gate writes")
    return run


def main():
    model = Model()
    run = spectrum_reads(model)
    outcome = run.finish()
    write_case(FOLDER, run.scenario, outcome, model.constants, run.notes)
    meta = (FOLDER / "meta.txt").read_text().splitlines()
    meta[0] = "note made by tests/cases/spectrum_reads/gen_case.py from the model"
    (FOLDER / "meta.txt").write_text("\n".join(meta) + "\n")
    print(f"spectrum_reads: {len(run.rows)} edges, {len(outcome.commit_lines)} trailers, {len(run.host)} transfers")


if __name__ == "__main__":
    main()
