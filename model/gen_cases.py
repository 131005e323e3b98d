"""Writes the testbench's case folders under tests/cases/ from the model.

Run from the project root: python3 model/gen_cases.py [run ...]
Every folder is rebuilt from scratch with fixed seeds, so the cases follow
the RTL's package constants whenever they change.
"""

import math
import pathlib
import random
import shutil
import sys

import numerics
import waveforms
from case_files import write_case
from ofdr_model import (COMMIT_CHECK, READ_ACCESS, Record, ADDRESS_COMMIT, ADDRESS_CONTROL, ADDRESS_FREEZE, ADDRESS_GATE,
                        ADDRESS_REJECT, ADDRESS_SPECTRUM, ADDRESS_STATUS, GATE_STRIDE, MAX_GATE_START, ROOT,
                        SPECTRUM_STRIDE, Model, ModelError, Scenario, Transfer, check_table, effect_range, hclk_to_clk,
                        transfer_windows)

CASES = ROOT / "tests" / "cases"
ENABLE = 1 << 31
TAIL = 20

# edges from the result of a gate at start 992 to its trailer, measured on the RTL
RESULT_LEAD = 13

# edges from a lane's boundary plus a gate's start to the gate's first power
# write into the spectrum memory, measured on the RTL
POWER_WRITE_LEAD = 55

# A spectrum read reaches the memory two edges after its access edge.
SPECTRUM_READ_DELAY = 2

# First host line after the release edge of rst_n that the bridge serves in
# every hclk phase. Six edges after it, the address phase can still fall
# before the bus side has seen the release.
SERVED_AFTER_RELEASE = 7


class Run:
    """Stimulus of one run under construction."""

    def __init__(self, name, model, seed):
        self.name = name
        self.model = model
        self.lanes = model.lanes
        self.random = random.Random(seed)
        self.scenario = Scenario()
        self.rows = self.scenario.adc
        self.host = self.scenario.host
        self.shadow = [[0] * numerics.GATE_POINTS for _ in range(self.lanes)]
        self.notes = []
        self.datapath = None

    @property
    def edge(self):
        return len(self.rows)

    # ADC stimulus

    def idle(self, count):
        self.rows.extend([(0, 0, 0, 0, 0, 0)] * count)

    def samples(self, phases, gratings, scale=1.0, gaps=None, marks=(0,), positions=None, ripple=0.0):
        """Append one sample per phase; marks lists the sample numbers that
        carry adc_sweep. gaps[n] idle edges are put ahead of sample n.
        Returns the edge of the first sample."""
        positions = waveforms.optical_positions(phases) if positions is None else positions
        beat = waveforms.beat(positions, gratings, scale)
        aux = waveforms.aux(phases, ripple=ripple)
        first = None
        marks = set(marks)
        for n in range(len(phases)):
            if gaps and gaps[n]:
                self.idle(gaps[n])
            if first is None:
                first = self.edge
            self.rows.append((1, int(n in marks), beat[n][0], beat[n][1], aux[n][0], aux[n][1]))
        return first

    def sweep(self, gratings, points=1024, scale=1.0, start=0.5):
        """A sweep at one point a sample: the mark and points - 1 crossings."""
        phases = waveforms.phases_from_counts([0] + [1] * (points - 1), start=start)
        return self.samples(phases, gratings, scale)

    # host stimulus

    def write(self, edge, address, data, size=2):
        self.host.append(Transfer(edge, True, address, data, size))

    def read(self, edge, address, size=2):
        self.host.append(Transfer(edge, False, address, 0, size))

    def bus_free(self):
        """An edge by which every transfer so far has completed."""
        windows = transfer_windows(self.host, self.lanes)
        return windows[-1][2] + 1 if windows else 0

    def clear_edge(self, edge, avoid=(), address=ADDRESS_COMMIT):
        """First edge at or after edge where the window of a new write to
        address, from its access edge to its effect, meets no lane boundary
        (nor any edge in avoid)."""
        boundaries = self.boundaries() + list(avoid)
        while True:
            transfer = Transfer(edge, True, address)
            lo, hi, _ = transfer_windows(self.host + [transfer], self.lanes)[-1]
            hi = effect_range(transfer, self.lanes, lo, hi)[1]
            if not any(lo - 2 <= b <= hi + 2 for b in boundaries):
                return edge
            edge += 1

    def boundaries(self):
        return [r.boundary for r in self.datapath.records if not r.killed]

    def gate_address(self, lane, entry):
        return ADDRESS_GATE + lane * GATE_STRIDE + 4 * entry

    def load_table(self, edge, lane, starts, disabled=()):
        """Write the shadow entries of lane that differ from starts (None
        leaves an entry disabled). Returns the edge after the last line."""
        for entry in range(numerics.GATE_POINTS):
            start = starts[entry] if entry < len(starts) else None
            value = 0 if start is None or entry in disabled else ENABLE | start
            if value != self.shadow[lane][entry]:
                self.write(edge, self.gate_address(lane, entry), value)
                self.shadow[lane][entry] = value
                edge += 1
        return edge

    def commit(self, edge, lanes, avoid=()):
        edge = self.clear_edge(edge, avoid)
        self.write(edge, ADDRESS_COMMIT, sum(1 << k for k in lanes))
        return edge

    def settle(self):
        """Compute the data path once the ADC stimulus is complete."""
        self.stimulus_end = len(self.rows)
        self.idle(self.model.constants["LATENCY"] + 400)
        self.datapath = self.model.datapath(self.scenario)
        return self.datapath

    def finish(self):
        outcome = self.model.run(self.scenario, self.datapath)
        keep = max(outcome.last_edge + TAIL + 1, self.stimulus_end)
        if keep > len(self.rows):
            self.idle(keep - len(self.rows))
        del self.rows[keep:]
        return outcome

    def write_folder(self, outcome):
        folder = CASES / self.name
        if folder.exists():
            shutil.rmtree(folder)
        write_case(folder, self.scenario, outcome, self.model.constants, self.notes)


# signal shapes

def lane_starts(lanes):
    """Dense tables: lane k's gates start at 32 i + offset_k, and every
    lane's last gate at 992, so that the last results of all lanes are ready
    at the same edge and meet at the arbiter."""
    offsets = [0, 11, 21, 6][:lanes]
    tables = []
    for offset in offsets:
        starts = [32 * i + offset for i in range(32) if 32 * i + offset <= MAX_GATE_START]
        starts[-1] = MAX_GATE_START
        tables.append(starts)
    return tables


def last_in_entry_31(starts, last=None):
    """A 32-entry table with the last gate (or last) in entry 31 and the
    entries between disabled, so that every lane's entry 31 holds a gate."""
    starts = list(starts)
    if last is None:
        last = starts.pop()
    return starts + [None] * (numerics.GATE_POINTS - 1 - len(starts)) + [last]


def gratings_for(tables, rng, amplitude=1000.0, drift=0.0):
    gratings = []
    for starts in tables:
        for start in starts:
            centre = rng.uniform(120, 900) + drift
            gratings.append(waveforms.Grating(start + 16, amplitude, centre, rng.uniform(40, 80),
                                              rng.uniform(0, 2 * math.pi)))
    return gratings


def drifted(gratings, shift):
    return [waveforms.Grating(g.bin, g.amplitude, g.centre + shift, g.width, g.phase) for g in gratings]


def power_shift(model, record, starts):
    """Smallest power shift that keeps every gate's powers below 16 bits."""
    bins = model.bins(record)
    largest = 1
    for start in starts:
        stream = numerics.inverse_transform(numerics.window(bins[start:start + 32]))
        largest = max(largest, max(re * re + im * im for re, im in stream))
    return max(0, largest.bit_length() - 15)


def check(condition, message):
    if not condition:
        raise ModelError(message)


# runs

def workload(model):
    run = Run("workload", model, 1)
    run.scenario.clk_resets.append((0, 16))
    run.scenario.hclk_resets.append((0, 8))
    run.idle(24)
    tables = lane_starts(run.lanes)
    base = gratings_for(tables, run.random)
    sweeps = 12
    positions = [n + 0.5 for n in range(1024)]
    scale = min(waveforms.peak_scale(positions, drifted(base, 3 * s)) for s in range(sweeps)) * 0.95
    for number in range(sweeps):
        run.sweep(drifted(base, 3 * number), scale=scale)
    datapath = run.settle()
    check(len(datapath.records) == sweeps, "workload: every sweep must be accepted")
    shift = power_shift(model, datapath.records[0], sorted({s for t in tables for s in t}))

    edge = 30
    run.write(edge, ADDRESS_CONTROL, shift)
    for lane, starts in enumerate(tables):
        edge = run.load_table(edge, lane, last_in_entry_31(starts))
    run.commit(run.bus_free(), range(run.lanes))
    run.notes.append(f"power shift {shift}; every lane's gate at 992 is in entry 31")
    return run


ODD_LAST_START = 955


def small_tables(lanes):
    """Six gates a lane, spread so that each lane sees its own gratings."""
    return [[64 + 150 * i + 37 * lane for i in range(6)] for lane in range(lanes)]


def load_all(run, edge, tables):
    for lane, starts in enumerate(tables):
        edge = run.load_table(edge, lane, starts)
    return edge


def records(model):
    run = Run("records", model, 2)
    run.scenario.clk_resets.append((0, 16))
    run.scenario.hclk_resets.append((0, 8))
    run.idle(24)
    tables = small_tables(run.lanes)
    gratings = gratings_for(tables, run.random, amplitude=1500.0)

    def counted(counts, start=0.5):
        phases = waveforms.phases_from_counts(counts, start=start)
        return run.samples(phases, gratings)

    def spread(points, samples, trailing):
        """points - 1 crossings over samples - 1 steps, the last one
        trailing samples before the end."""
        last = samples - 1 - trailing
        counts = [0] * samples
        crossings = points - 1
        for k in range(crossings):
            counts[1 + (k * (last - 1)) // (crossings - 1)] = 1
        check(sum(counts) == crossings, "records: spread lost a crossing")
        return counts

    marks = {}
    marks["full_a"] = run.sweep(gratings)
    marks["short_500"] = counted([0] + [1] * 499)
    marks["short_600"] = counted([0] + [1] * 599)
    marks["full_b"] = run.sweep(gratings)
    for number in range(4):
        marks[f"sweep_1022_{number}"] = counted([0] + [1] * 1021 + [0])
    marks["full_c"] = run.sweep(gratings)
    marks["short_exact"] = counted([0] + [1] * 999 + [0] * 24)
    marks["short_1100"] = counted([0] + [1] * 999 + [0] * 100)
    marks["full_d"] = run.sweep(gratings)
    marks["close_0"] = counted(spread(700, 1024, 0))
    marks["close_5"] = counted(spread(700, 1030, 5))
    marks["long_a"] = counted([0] + [1] * 1299)
    marks["long_b"] = counted([0] + [1] * 1299)

    # short sweeps every 40 edges: the drop count saturates before one is accepted
    marks["full_e"] = run.sweep(gratings)
    for number in range(30):
        marks[f"short_40_{number}"] = counted([0] + [1] * 39)
    marks["idle_after"] = run.sweep(gratings)
    datapath = run.settle()

    by_commit = {r.commit: r for r in datapath.records}
    latency = model.constants["FRONTEND_LATENCY"]
    for name, mark in marks.items():
        run.notes.append(f"sweep {name} marked at edge {mark}")
    summary = [(r.commit, r.count, r.rdrop, r.pdrop, r.pskip) for r in datapath.records]
    run.summary = summary

    # hand-worked expectations
    def commit_after(name, points):
        return marks[name] + points - 1 + latency

    full_a = commit_after("full_a", 1024)
    check(full_a in by_commit, "records: first full sweep must commit")
    check(full_a + 500 not in by_commit, "records: the 500-point record must be dropped")
    accepted_600 = by_commit.get(marks["full_b"] + latency - 1)
    check(accepted_600 is not None and accepted_600.count == 600 and accepted_600.rdrop == 1,
          "records: the 600-point record must be accepted after one drop")
    exact = by_commit.get(marks["short_1100"] + latency - 1)
    check(exact is not None and exact.commit - commit_after("full_c", 1024) == 1024,
          "records: the short record must commit 1,024 edges after the full one")
    after_short = by_commit.get(commit_after("full_d", 1024))
    check(after_short is not None, "records: a full sweep after a short one must be accepted")
    close_0 = by_commit.get(marks["close_5"] + latency - 1)
    close_5 = by_commit.get(marks["long_a"] + latency - 1)
    check(close_0 is not None and close_0.count == 700, "records: 700-point record closing at once")
    check(close_5 is not None and close_5.count == 700, "records: 700-point record closing 5 samples later")
    check(any(r.rdrop == 15 for r in datapath.records), "records: the record drop count must saturate")
    run.notes.append(f"700-point records: commit {close_0.commit} (last point arrives at that edge) and "
                     f"{close_5.commit} (last point arrives 5 edges earlier)")

    # entry 31 of every lane at an odd start, where the workload has 992
    edge = load_all(run, 30, [last_in_entry_31(t, ODD_LAST_START) for t in tables])
    shift = power_shift(model, datapath.records[0], [s for t in tables for s in t] + [ODD_LAST_START])
    run.write(edge, ADDRESS_CONTROL, shift)
    run.commit(run.bus_free(), range(run.lanes))
    status_around_commits(run)
    return run


# A STATUS read this many edges before an accepted commit still has its
# access edge before it, and one this many edges after has it after it.
STATUS_BEFORE_COMMIT = 20
STATUS_AFTER_COMMIT = 2
STATUS_AFTER_DROP = 4
STATUS_SPACING = 18


def status_around_commits(run):
    """STATUS reads just before and just after every accepted commit and
    after every dropped record, so that [27:24] is seen at each change and
    held across each drop."""
    datapath = run.datapath
    accepted = [r.commit for r in datapath.records]
    targets = sorted([(c - STATUS_BEFORE_COMMIT, "before") for c in accepted]
                     + [(c + STATUS_AFTER_COMMIT, "after") for c in accepted]
                     + [(edge + STATUS_AFTER_DROP, "drop") for edge, _ in datapath.dropped_records])
    edge = run.bus_free()
    kinds = []
    for target, kind in targets:
        if target < edge:
            continue
        run.read(target, ADDRESS_STATUS)
        kinds.append((target, kind))
        edge = target + STATUS_SPACING
    outcome = run.model.run(run.scenario, datapath)
    reads = [(t, data) for t, _, data in outcome.host_lines if t.address == ADDRESS_STATUS]
    check(all(data is not None for _, data in reads), "records: a STATUS read has no checked value")
    rdrops = [(data >> 24) & 0xF for _, data in reads]
    for (target, kind), rdrop in zip(kinds, rdrops):
        last = [r for r in datapath.records if r.commit < target]
        check(rdrop == (last[-1].rdrop if last else 0), f"records: STATUS read at {target} ({kind})")
    check({1, 15} <= set(rdrops) and 0 in rdrops[rdrops.index(1):],
          "records: STATUS[27:24] must read 1 and 15 and return to 0")
    drops = sum(1 for _, kind in kinds if kind == "drop")
    run.notes.append(f"{len(reads)} STATUS reads, before and after every accepted commit from edge {kinds[0][0]} "
                     f"on and {drops} after dropped records; [27:24] reads {sorted(set(rdrops))}")


def frontend(model):
    run = Run("frontend", model, 3)
    run.scenario.clk_resets.append((0, 16))
    run.scenario.hclk_resets.append((0, 8))
    run.idle(24)
    tables = small_tables(run.lanes)
    gratings = gratings_for(tables, run.random, amplitude=1500.0)
    length = 1100
    marks = {}

    def steady(step, start=0.5):
        return [start + step * n for n in range(length)]

    ripple = [(360 * (n // 4) + (0, 88, 180, 268)[n % 4]) / 90 for n in range(length)]
    marks["ripple"] = run.samples(ripple, gratings)

    # a few idle edges let the queue drain, so that each sweep starts empty
    run.idle(10)
    marks["step_0.3"] = run.samples(steady(1.2), gratings)
    run.idle(10)
    marks["step_0.6"] = run.samples(steady(2.4), gratings)
    run.idle(10)
    marks["step_0.45"] = run.samples(steady(1.8), gratings)
    run.idle(10)
    down = waveforms.phases_from_counts([0] + [1] * (length - 1), direction=-1)
    marks["decreasing"] = run.samples(down, gratings, positions=[float(n) for n in range(length)])
    run.idle(10)

    # falling steps of 1.4 and 0.6 quarter turns in turn: two crossings, then none
    counts = [0] + [2 * (n % 2) for n in range(1, length)]
    fractions = [0.2 + 0.6 * (n % 2) for n in range(length)]
    pairs = waveforms.phases_from_counts(counts, start=0.2, direction=-1, fractions=fractions)
    marks["falling_pairs"] = run.samples(pairs, gratings, positions=[pairs[0] - phase for phase in pairs])
    gaps = [0] + [run.random.choice((0, 0, 0, 0, 1, 2, 3)) for _ in range(length - 1)]
    marks["valid_gaps"] = run.samples(steady(1.0), gratings, gaps=gaps)
    run.idle(10)

    # after its record is full, a long sweep at 1.8 crossings a sample
    # saturates both point counters of the next trailer
    marks["saturating"] = run.samples([0.5 + 1.8 * n for n in range(7200)], gratings)
    marks["closing"] = run.sweep(gratings)
    datapath = run.settle()
    for name, mark in marks.items():
        run.notes.append(f"sweep {name} marked at edge {mark}")
    run.summary = [(r.commit, r.count, r.rdrop, r.pdrop, r.pskip) for r in datapath.records]

    # the ripple sweep keeps at most one event waiting, so nothing is skipped
    ripple_end = marks["step_0.3"] + model.constants["FRONTEND_LATENCY"]
    ripple_skips = [s for s in datapath.skips if s < ripple_end]
    check(not ripple_skips, "frontend: the ripple sweep must not skip")
    check(any(r.pskip for r in datapath.records), "frontend: the half-turn steps must skip")
    check(datapath.records[-1].pdrop == 4095 and datapath.records[-1].pskip == 4095,
          "frontend: the long sweep must saturate both point counters")

    edge = load_all(run, 30, tables)
    shift = power_shift(model, datapath.records[0], [s for t in tables for s in t])
    run.write(edge, ADDRESS_CONTROL, shift)
    run.commit(run.bus_free(), range(run.lanes))
    return run


def peak_margin(grating, start, target):
    """How far the target gate bin's power stands above the others, from
    ideal points (negative when another bin is at least as high)."""
    positions = [n + 0.5 for n in range(1024)]
    points = [(4 * re, 4 * im) for re, im in waveforms.beat(positions, [grating])]
    powers, _ = numerics.gate_spectrum(numerics.forward_transform(points), start, 0)
    others = max(p for n, p in enumerate(powers) if n != target)
    return (powers[target] - others) / max(1, powers[target])


# the tables of the design review, each held for two sweeps; the one with 32
# entries comes first so that later changes need only a few writes
REVIEW_TABLES = [[0] * 32, [992, 0, 32], [100, 50, 90], [900, 100, 132], [1000]]

# Gates 33 bins apart keep three gates in flight, with an odd number of
# edges between hits. A lane that handed out its metadata slots in any other
# order than the four in turn would then mix up the words of two gates.
SPACED_TABLE = [33 * i for i in range(31)]

# The same 16 gates on every lane, the last at 992: all lanes' results are
# ready at the same edge 16 times a sweep, and the arbiter serves them in turn.
ALIGNED_TABLE = [64 * i + 32 for i in range(16)]


def tables_run(model):
    run = Run("tables", model, 4)
    lanes = run.lanes
    run.scenario.clk_resets.append((0, 16))
    run.scenario.hclk_resets.append((0, 8))
    run.idle(24)

    # lanes take the review tables and the spaced one in rounds, lane k the k-th of each round
    all_tables = REVIEW_TABLES + [SPACED_TABLE]
    rounds = []
    for first in range(0, len(all_tables), lanes):
        rounds.append(all_tables[first:first + lanes])
    if lanes > 1:
        rounds.append([ALIGNED_TABLE] * lanes)
    bins = sorted({s + 16 for t in REVIEW_TABLES for s in t} | {1008, 16})
    background = [waveforms.Grating(b, 900.0, run.random.uniform(150, 870), 50.0, run.random.uniform(0, 6.28))
                  for b in bins if b not in (16, 1008)]

    # entry 5 moves between the gates at 992 and 0, with the peak at these gate bins
    targets = (0, 1, 16, 31)
    movers = []
    for target in targets:
        best = None
        for offset in range(-24, 25, 3):
            centre = 32 * target + offset
            pair = [waveforms.Grating(1008, 2500.0, centre, 30.0, 0.3), waveforms.Grating(16, 2500.0, centre, 30.0, 1.1)]
            margin = min(peak_margin(pair[0], 992, target), peak_margin(pair[1], 0, target))
            if margin > 0.02 and (best is None or margin > best[0]):
                best = (margin, pair)
        check(best is not None, f"tables: no grating puts the peak at gate bin {target}")
        movers.append(best[1])

    # two sweeps a round, an idle gap after the first round
    marks = []
    for number in range(len(rounds)):
        for sweep in range(2):
            marks.append(run.sweep(background + movers[0]))
        if number == 0:
            run.idle(700)
    moving = len(marks)
    for target, pair in zip(targets, movers):
        for sweep in range(2):
            marks.append(run.sweep(background + pair))
    datapath = run.settle()
    records = [r for r in datapath.records if not r.killed]
    check(len(records) == len(marks), "tables: every sweep must be accepted")
    boundaries = [r.boundary for r in records]
    for number, target in enumerate(targets):
        for sweep, start in ((moving + 2 * number, 992), (moving + 1 + 2 * number, 0)):
            index = model.gate(records[sweep], start, 0)[1][1]
            check(index == target, f"tables: sweep {sweep} peaks at gate bin {index}, not {target}")

    # Each round's tables hold for two sweeps. The shadow writes start once
    # the previous commit is taken, and the commit waits for the boundary of
    # the round's first sweep to pass, so that it lands on the second.
    shift = power_shift(model, records[moving], [0, 992])
    run.write(30, ADDRESS_CONTROL, shift)
    edge = 31
    for number, tables in enumerate(rounds):
        if number:
            edge = boundaries[2 * number - 2] + 1
        edge = load_all(run, edge, tables)
        if number:
            edge = max(edge, boundaries[2 * number - 1] + 1)
        run.commit(max(edge, run.bus_free()), range(len(tables)))
        check(run.bus_free() < boundaries[2 * number], f"tables: round {number} is late")
        for lane in range(len(tables)):
            run.read(run.bus_free(), ADDRESS_REJECT + 4 * lane)
    run.notes.append(f"review tables, gates 33 bins apart and the same 16 gates on every lane in {len(rounds)} "
                     f"rounds of {lanes} lanes, two sweeps a round")

    # entry 5 at 992, then at 0, for each peak position
    starts = [None] * 5 + [992]
    for number in range(2 * len(targets)):
        sweep = moving + number
        starts[5] = 992 if number % 2 == 0 else 0
        edge = run.load_table(boundaries[sweep - 1] + 1, 0, starts)
        run.commit(max(edge, run.bus_free()), [0])
        check(run.bus_free() < boundaries[sweep], f"tables: commit for sweep {sweep} is late")
    run.notes.append(f"entry 5 of lane 0 alternates between start 992 and start 0 from sweep {moving} on, "
                     "with the peak at gate bin 0, 1, 16 and 31 for two sweeps each")
    return run


# one gate of each lane in the corners run's tables (lane_starts)
BROAD_STARTS = [320, 523, 725, 710]


def broad_peaks(model, lanes):
    """Wide gratings in one gate of each lane, scaled until every lane's
    peak power is between 50,000 and 65,535 with one bit less of power
    shift than power_shift gives. Returns the gratings, scale and shift."""
    positions = [n + 0.5 for n in range(1024)]
    gratings = [waveforms.Grating(start + 16, 1.0, 250.0 + 200.0 * lane, 150.0, 0.7 * lane)
                for lane, start in enumerate(BROAD_STARTS[:lanes])]
    scale = waveforms.peak_scale(positions, gratings)
    for _ in range(100):
        points = [(4 * re, 4 * im) for re, im in waveforms.beat(positions, gratings, scale)]
        record = Record(0, points, 0)
        shift = power_shift(model, record, BROAD_STARTS[:lanes]) - 1
        peaks = [max(model.gate(record, start, shift)[0]) for start in BROAD_STARTS[:lanes]]
        if shift >= 0 and 50000 < min(peaks) and max(peaks) < 65535:
            return gratings, scale, shift
        scale *= 0.99
    raise ModelError("corners: no scale puts every broad peak between 50,000 and 65,535")


def corners(model):
    run = Run("corners", model, 5)
    run.scenario.clk_resets.append((0, 16))
    run.scenario.hclk_resets.append((0, 8))
    run.idle(2600)
    tables = lane_starts(run.lanes)
    positions = [n + 0.5 for n in range(1024)]
    phases = waveforms.phases_from_counts([0] + [1] * 1023)
    low, high = waveforms.SAMPLE_MIN, waveforms.SAMPLE_MAX

    # saturating record: sample n's crossing gives point n from samples n-3..n
    beat = [[0, 0] for _ in range(1024)]

    def hold(point, value):
        for n in range(point - 3, point + 1):
            beat[n] = list(value)

    def overshoot(point, real, imaginary):
        for n in range(point - 3, point + 1):
            rising = n >= point - 1
            beat[n] = [high if rising else low if real else 0, high if rising else low if imaginary else 0]
            if not real:
                beat[n][0] = 0
            if not imaginary:
                beat[n][1] = 0

    overshoot(100, True, False)
    hold(612, (low, 0))
    hold(64, (low, low))
    hold(576, (low, low))
    overshoot(320, True, True)
    overshoot(832, True, True)
    aux = waveforms.aux(phases)
    mark = run.edge
    for n in range(1024):
        run.rows.append((1, int(n == 0), beat[n][0], beat[n][1], aux[n][0], aux[n][1]))

    # 96 equal gratings, three to a gate, summing to full scale
    many = []
    for block in range(32):
        for offset in (5, 16, 27):
            many.append(waveforms.Grating(32 * block + offset, 1.0, run.random.uniform(100, 924), 50.0, 0.0))
    scale = waveforms.peak_scale(positions, many)
    run.sweep(many, scale=scale)
    run.sweep(many, scale=scale)

    # one grating at full scale
    single = [waveforms.Grating(240, 1.0, 500.0, 60.0, 0.0)]
    scale_single = waveforms.peak_scale(positions, single)
    run.sweep(single, scale=scale_single)
    run.sweep(single, scale=scale_single)
    run.sweep(many, scale=scale)

    # broad peaks near full power in one gate of each lane, so that the
    # centroid's sums of the peak and its neighbours pass 2^17
    broad, scale_broad, shift_broad = broad_peaks(model, run.lanes)
    run.sweep(broad, scale=scale_broad)
    run.sweep(broad, scale=scale_broad)
    datapath = run.settle()
    records = datapath.records
    check(len(records) == 8, "corners: every sweep must be accepted")
    points = records[0].points
    check(points[100][0] == 32767 and points[612][0] == -32768, "corners: butterfly pair not at full scale")
    check(points[64] == (-32768, -32768) and points[576] == (-32768, -32768), "corners: twiddle input not at -32768")
    check(points[320] == (32767, 32767) and points[832] == (32767, 32767), "corners: overshoot not saturated")
    run.notes.append(f"record 0 (marked at edge {mark}) saturates the first butterflies and a 45-degree twiddle")

    starts = sorted({s for t in tables for s in t})
    shift_many = power_shift(model, records[1], starts)
    shift_single = power_shift(model, records[3], starts)
    run.notes.append(f"power shift {shift_many} for records 0 to 2 and 5, {shift_single} for records 3 and 4")
    run.write(30, ADDRESS_CONTROL, shift_many)
    edge = load_all(run, 31, tables)
    run.commit(run.bus_free(), range(run.lanes))
    check(run.bus_free() < records[0].boundary, "corners: tables are late")
    boundaries = run.boundaries()
    run.write(run.clear_edge(boundaries[2] + 1), ADDRESS_CONTROL, shift_single)
    check(run.bus_free() < boundaries[3], "corners: second power shift is late")
    run.write(run.clear_edge(boundaries[4] + 1), ADDRESS_CONTROL, shift_many)
    for lane, start in enumerate(BROAD_STARTS[:run.lanes]):
        powers = model.gate(records[6], start, shift_broad)[0]
        peak = powers.index(max(powers))
        three = sum(powers[(peak + k) % 32] for k in (-2, -1, 0))
        check(three >= 1 << 17, f"corners: lane {lane}'s broad peak sums to {three}, below 2^17")
    run.write(run.clear_edge(boundaries[5] + 1), ADDRESS_CONTROL, shift_broad)
    check(run.bus_free() < boundaries[6], "corners: third power shift is late")
    run.notes.append(f"power shift {shift_broad} for records 6 and 7, whose broad peaks at gates "
                     f"{BROAD_STARTS[:run.lanes]} sum to 2^17 or more over the peak and the two bins below it")
    run.read(run.bus_free(), ADDRESS_CONTROL)
    return run


def safe_reset_edge(run, after, before):
    """Middle of the edges in [after, before) where rst_n may fall without
    cutting a record's results."""
    constants = run.model.constants
    good = []
    for edge in range(after, before):
        fine = True
        for record in run.datapath.records:
            if record.commit >= edge or record.killed:
                continue
            if edge <= record.trailer_edge and edge > record.boundary + numerics.GATE_POINTS - 1 - 8:
                fine = False
                break
            if record.boundary - 8 <= edge <= record.boundary + 8:
                fine = False
                break
        if fine:
            good.append(edge)
    check(good, "resets: no edge for rst_n")
    runs = [[good[0]]]
    for edge in good[1:]:
        if edge == runs[-1][-1] + 1:
            runs[-1].append(edge)
        else:
            runs.append([edge])
    longest = max(runs, key=len)
    return longest[len(longest) // 2]


def write_and_read(run, edge, address, value):
    run.write(edge, address, value)
    run.read(edge + 1, address)


def resets(model):
    run = Run("resets", model, 6)
    constants = model.constants
    tables = small_tables(run.lanes)
    gratings = gratings_for(tables, run.random, amplitude=1500.0)
    minimum_clk, minimum_hclk = 16, 8
    long_sweep = max(1100, constants["LATENCY"] - constants["BIN0_DELAY"] + 100)

    # rst_n rises at edge 16: samples at 16 and 17 (marks) are ignored, the mark at 18 opens a record
    run.scenario.clk_resets.append((0, minimum_clk))
    run.scenario.hclk_resets.append((0, 20))
    rising = minimum_clk
    phases = [0.5] * rising + [0.5, 0.5]
    run.samples(phases, gratings, marks=(rising, rising + 1))
    run.notes.append(f"marks at edges {rising}, {rising + 1} and {rising + 2}: only the last one is taken")
    run.sweep(gratings)

    # host accesses in the first, second and third hclk cycle after hresetn rises
    write_and_read(run, hclk_to_clk(20) - 1, ADDRESS_CONTROL, 5)
    run.scenario.hclk_resets.append((70, 70 + minimum_hclk))
    write_and_read(run, hclk_to_clk(70 + minimum_hclk + 1) - 1, ADDRESS_CONTROL, 7)
    run.scenario.hclk_resets.append((132, 132 + minimum_hclk))
    write_and_read(run, hclk_to_clk(132 + minimum_hclk + 2) - 1, ADDRESS_CONTROL, 3)
    run.notes.append("host lines right after each hresetn aim at its first, second and third hclk cycle, "
                     "taking hclk edge h near clk edge 2h")
    edge = load_all(run, run.bus_free(), tables)
    run.write(edge, ADDRESS_CONTROL, 2)
    run.notes.append("power shift 2")

    # Disabled entries hold starts too, and entry 31 is enabled at a start
    # that the check rejects, so that the reset of every entry and of every
    # REJECT register shows.
    for lane in range(run.lanes):
        for entry in range(len(tables[lane]), numerics.GATE_POINTS):
            value = ENABLE | 1000 if entry == numerics.GATE_POINTS - 1 else (97 * entry + 31 * lane) % 1000 + 1
            run.shadow[lane][entry] = value
            run.write(run.bus_free(), run.gate_address(lane, entry), value)

    # traffic, then rst_n alone while a long sweep runs
    run.sweep(gratings, points=long_sweep)
    run.sweep(gratings)
    first_long = run.sweep(gratings, points=2600)
    run.settle()
    del run.rows[run.stimulus_end:]
    run.commit(run.bus_free(), range(run.lanes))
    records = run.datapath.records
    reset_edge = safe_reset_edge(run, records[2].commit + 1, records[3].commit + constants["BIN0_DELAY"])
    check(reset_edge > first_long + 20, "resets: rst_n must fall mid-sweep")
    for lane in range(run.lanes):
        run.read(run.bus_free(), ADDRESS_REJECT + 4 * lane)

    # a commit of every lane still pending when rst_n falls
    pending_edge = reset_edge - 120
    check(not any(pending_edge - 2 <= b <= reset_edge for b in run.boundaries()), "resets: boundary before rst_n")
    run.write(pending_edge, ADDRESS_COMMIT, (1 << run.lanes) - 1)
    run.read(pending_edge + 1, ADDRESS_COMMIT)
    run.scenario.clk_resets.append((reset_edge, reset_edge + minimum_clk))
    check(run.bus_free() < reset_edge - 10, "resets: host busy at rst_n")
    run.notes.append(f"rst_n alone from edge {reset_edge} for {minimum_clk} edges, released mid-sweep")
    release = reset_edge + minimum_clk
    check(first_long + 2600 > release + 200, "resets: the sweep must outlast rst_n")

    # after rst_n every register is clear: read them, reload the tables
    edge = release + SERVED_AFTER_RELEASE
    for address in (ADDRESS_CONTROL, ADDRESS_STATUS, ADDRESS_COMMIT, ADDRESS_FREEZE):
        run.read(edge, address)
        edge += 1
    for lane in range(run.lanes):
        run.read(edge, ADDRESS_REJECT + 4 * lane)
        for entry in range(numerics.GATE_POINTS):
            run.read(edge, run.gate_address(lane, entry))
    run.shadow = [[0] * numerics.GATE_POINTS for _ in range(run.lanes)]
    edge = load_all(run, edge + 1, tables)
    run.write(edge, ADDRESS_CONTROL, 2)
    for number in range(4):
        run.sweep(gratings)
    run.settle()
    del run.rows[run.stimulus_end:]
    run.commit(run.bus_free(), range(run.lanes))
    records = [r for r in run.datapath.records if not r.killed]

    # hresetn alone while results flow
    middle = (records[-2].boundary + records[-1].trailer_edge) // 2
    hreset = middle // 2
    run.scenario.hclk_resets.append((hreset, hreset + minimum_hclk))
    check(run.bus_free() < hclk_to_clk(hreset) * 99 // 100 - 20, "resets: host busy at hresetn")
    after = hclk_to_clk(hreset + minimum_hclk) * 101 // 100 + 20
    write_and_read(run, after, ADDRESS_FREEZE, 0)
    run.notes.append(f"hresetn alone from hclk edge {hreset} for {minimum_hclk} edges")

    # both resets together after a long sweep, with marks in the first three edges
    run.sweep(gratings, points=long_sweep)
    run.sweep(gratings)
    last_long = run.sweep(gratings, points=2600)
    run.settle()
    del run.rows[run.stimulus_end:]
    records = run.datapath.records
    reset_edge = safe_reset_edge(run, records[-2].commit + 1, records[-1].commit + constants["BIN0_DELAY"])
    reset_edge = max(reset_edge, run.bus_free() * 101 // 100 + 40)
    check(reset_edge > last_long + 20, "resets: second rst_n must fall mid-sweep")
    release = reset_edge + minimum_clk
    del run.rows[release:]
    run.scenario.clk_resets.append((reset_edge, release))
    run.scenario.hclk_resets.append((reset_edge // 2, reset_edge // 2 + minimum_hclk))
    run.notes.append(f"rst_n and hresetn together from edge {reset_edge} (hclk edge {reset_edge // 2})")
    run.samples([0.5, 0.5], gratings, marks=(0, 1))
    run.sweep(gratings)
    run.sweep(gratings)
    run.notes.append(f"marks at edges {release}, {release + 1} and {release + 2}: only the last one is taken")

    edge = hclk_to_clk(reset_edge // 2 + minimum_hclk) * 101 // 100 + 20
    edge = max(edge, release + SERVED_AFTER_RELEASE)
    write_and_read(run, edge, ADDRESS_CONTROL, 2)
    run.shadow = [[0] * numerics.GATE_POINTS for _ in range(run.lanes)]
    edge = load_all(run, edge + 2, tables)
    run.settle()
    run.commit(run.bus_free(), range(run.lanes))

    # rst_n alone while a record's results leave, aimed at the centroid
    # division of lane k's fourth gate, once for every lane. The aim rests on
    # RESULT_LEAD, measured on the RTL; the checks hold wherever the reset
    # falls.
    for lane in range(run.lanes):
        del run.rows[run.stimulus_end:]
        run.sweep(gratings)
        run.sweep(gratings)
        run.settle()
        del run.rows[run.stimulus_end:]
        record = run.datapath.records[-1]
        start = tables[lane][3]
        reset_edge = record.trailer_edge - RESULT_LEAD - (MAX_GATE_START - start) - 10
        check(run.bus_free() < reset_edge - 10, "resets: host busy at an rst_n aimed at a division")
        release = reset_edge + minimum_clk
        run.idle(release + 4 - run.edge)
        run.scenario.clk_resets.append((reset_edge, release))
        run.notes.append(f"rst_n alone from edge {reset_edge} for {minimum_clk} edges, while the results of "
                         f"sweep {record.sweep} leave, in the division of lane {lane}'s gate at {start}")
        run.sweep(gratings)
        run.sweep(gratings)
        run.shadow = [[0] * numerics.GATE_POINTS for _ in range(run.lanes)]
        edge = load_all(run, release + SERVED_AFTER_RELEASE, tables)
        run.write(edge, ADDRESS_CONTROL, 2)
        run.settle()
        run.commit(run.bus_free(), range(run.lanes))
    return run


def host(model):
    run = Run("host", model, 7)
    lanes = run.lanes
    run.scenario.clk_resets.append((0, 16))
    run.scenario.hclk_resets.append((0, 12))
    run.idle(24)
    tables = [[32 * i for i in range(32)], [40, 60, 80, 1000, 200, 150, 700], [500, 600]][:lanes]
    while len(tables) < lanes:
        tables.append([300 + 40 * lanes])
    gratings = gratings_for(tables[:1], run.random, amplitude=800.0)
    gratings += [waveforms.Grating(s + 16, 1500.0, run.random.uniform(150, 870), 50.0) for t in tables[1:] for s in t]
    scale = waveforms.peak_scale([n + 0.5 for n in range(1024)], gratings, 7000)
    sweeps = 33
    for number in range(sweeps):
        run.sweep(drifted(gratings, 2 * number), scale=scale)
    datapath = run.settle()
    boundaries = run.boundaries()
    records = datapath.records

    # every register after reset, the first one in the second hclk cycle after hresetn
    edge = hclk_to_clk(12 + 1) - 1
    registers = [0x0000, ADDRESS_CONTROL, ADDRESS_STATUS, ADDRESS_COMMIT, ADDRESS_FREEZE]
    registers += [ADDRESS_REJECT + 4 * k for k in range(lanes)]
    registers += [run.gate_address(k, e) for k in range(lanes) for e in (0, 31)]
    registers += [ADDRESS_SPECTRUM + k * SPECTRUM_STRIDE for k in range(lanes)]
    for address in registers:
        run.read(edge, address)
        edge += 1

    # address-phase errors
    errors = [("R", ADDRESS_CONTROL, 0, 0), ("W", ADDRESS_CONTROL, 1, 1), ("R", ADDRESS_STATUS, 1, 0),
              ("R", 0x0006, 0, 2), ("W", 0x0002, 1, 2), ("R", 0x1001, 0, 2)]
    errors += [("R", address, 0, 2) for address in (0x0024, 0x0100, 0x0FFC, 0x2000, 0x4000, 0xA000, 0xFFFC, 0x1200)]
    errors += [("W", address, 0x12345678, 2) for address in (0x0028, 0x7FFC)]
    if lanes < 4:
        errors += [("R", ADDRESS_REJECT + 4 * lanes, 0, 2), ("W", run.gate_address(lanes, 0), ENABLE, 2),
                   ("R", run.gate_address(lanes, 31), 0, 2), ("R", ADDRESS_SPECTRUM + lanes * SPECTRUM_STRIDE, 0, 2)]
    errors += [("W", address, 0xFFFFFFFF, 2) for address in (0x0000, ADDRESS_STATUS, ADDRESS_REJECT, ADDRESS_SPECTRUM)]
    errors += [("W", ADDRESS_COMMIT, 1 << lanes, 2), ("W", ADDRESS_COMMIT, 0x100, 2)]
    for kind, address, data, size in errors:
        if kind == "R":
            run.read(edge, address, size)
        else:
            run.write(edge, address, data, size)
        edge += 1

    # tables, read back, commit, then the pending errors before the boundary
    edge = load_all(run, edge, tables)
    for lane in range(1, lanes):
        run.shadow[lane][31] = ENABLE | (875 + 30 * lane)
        run.write(edge, run.gate_address(lane, 31), run.shadow[lane][31])
        edge += 1
    for lane in range(lanes):
        for entry in (0, 3, 7):
            run.read(edge, run.gate_address(lane, entry))
            edge += 1
    shift = power_shift(model, records[0], [s for t in tables for s in t if s <= 992])
    write_and_read(run, run.clear_edge(run.bus_free()), ADDRESS_CONTROL, shift)
    # The commit follows a boundary, so that no boundary falls among the
    # transfers queued behind it while it is pending.
    after_boundary = next(b for b in boundaries if b > run.bus_free()) + 2
    commit_edge = run.commit(after_boundary, range(lanes))
    target = next(b for b in boundaries if b > commit_edge)
    for address in (ADDRESS_COMMIT, ADDRESS_STATUS):
        run.read(commit_edge + 1, address)
    for lane in range(lanes):
        run.read(commit_edge + 1, ADDRESS_REJECT + 4 * lane)
    run.write(commit_edge + 1, ADDRESS_COMMIT, 1 << (lanes - 1))
    run.write(commit_edge + 1, run.gate_address(lanes - 1, 2), ENABLE | 300)
    run.write(commit_edge + 1, ADDRESS_COMMIT, 1)
    check(transfer_windows(run.host, lanes)[-1][1] < target - 2, "host: pending checks reach the boundary")
    after = run.clear_edge(target + 1)
    run.read(after, ADDRESS_COMMIT)
    run.read(after, ADDRESS_STATUS)
    run.notes.append(f"tables committed at edge {commit_edge}, taken at the boundary at edge {target}")

    # a new power shift between boundaries
    later = next(b for b in boundaries if b > run.bus_free() + 200)
    write_and_read(run, run.clear_edge(later + 1), ADDRESS_CONTROL, shift + 1)
    run.notes.append(f"power shift {shift}, then {shift + 1} from the boundary after edge {later}")

    if lanes > 1:
        pending_lanes(run, boundaries, tables)
        status_bits(run, boundaries)
    colliding_reads(run, boundaries)

    # freeze every lane and read each lane's spectra once they are stable
    freeze_edge = run.clear_edge(run.bus_free())
    every_lane = (1 << lanes) - 1
    run.write(freeze_edge, ADDRESS_FREEZE, every_lane)
    run.read(freeze_edge + 1, ADDRESS_FREEZE)
    frozen_at = next(r for r in records if r.boundary > freeze_edge)
    previous = records[records.index(frozen_at) - 1]
    edge = run.clear_edge(max(previous.trailer_edge + 1, run.bus_free()))
    run.read(edge, ADDRESS_STATUS)
    for word in range(numerics.GATE_POINTS * 16):
        run.read(edge, ADDRESS_SPECTRUM + 4 * word)
    for lane in range(1, lanes):
        for entry, _ in check_table(run.shadow[lane])[0]:
            for word in range(16):
                run.read(edge, ADDRESS_SPECTRUM + lane * SPECTRUM_STRIDE + 4 * (16 * entry + word))
    run.notes.append(f"every lane frozen from sweep {frozen_at.sweep}; the memories hold sweep {previous.sweep}, "
                     "lane 0 read whole, the other lanes at the words of their enabled entries")
    check(transfer_windows(run.host, lanes)[-1][2] < records[-1].trailer_edge, "host: add sweeps for the readout")
    return run


def pending_lanes(run, boundaries, tables):
    """Commits and GATE writes on the free lanes while lane 0 has a commit
    pending, each write read back, all between two boundaries."""
    lanes = run.lanes
    edge = next(b for b in boundaries if b > run.bus_free()) + 2
    target = next(b for b in boundaries if b > edge)
    entry_0 = len(tables[0]) - 1 if len(tables[0]) < numerics.GATE_POINTS else 10
    run.write(edge, ADDRESS_COMMIT, 1)
    run.write(edge, run.gate_address(0, entry_0), ENABLE | 512)
    run.read(edge, run.gate_address(0, entry_0))
    for lane in range(1, lanes):
        entry = len(tables[lane])
        value = ENABLE | (900 - 40 * lane)
        run.write(edge, run.gate_address(lane, entry), value)
        run.shadow[lane][entry] = value
        run.read(edge, run.gate_address(lane, entry))
        run.write(edge, ADDRESS_COMMIT, (1 << lane) | 1)
        run.read(edge, ADDRESS_COMMIT)
        run.write(edge, ADDRESS_COMMIT, 1 << lane)
        run.read(edge, ADDRESS_STATUS)
        run.write(edge, run.gate_address(lane, entry), ENABLE | 1)
        run.read(edge, run.gate_address(lane, entry))
    for lane in range(lanes):
        run.read(edge, ADDRESS_REJECT + 4 * lane)
    check(transfer_windows(run.host, lanes)[-1][2] < target - 2, "host: pending lanes reach the boundary")
    after = run.clear_edge(target + 1)
    run.read(after, ADDRESS_COMMIT)
    run.read(after, ADDRESS_STATUS)
    run.notes.append(f"lane 0 pending from edge {edge}: GATE and COMMIT writes of the other lanes are taken, "
                     f"those of lane 0 refused, until the boundary at edge {target}")


def status_bits(run, boundaries):
    """STATUS with one lane pending and another frozen, each lane in turn,
    read before and after the boundary that takes them."""
    lanes = run.lanes
    for step in range(lanes):
        edge = next(b for b in boundaries if b > run.bus_free()) + 2
        target = next(b for b in boundaries if b > edge)
        frozen = 1 << step
        pending = 1 << ((step + 1) % lanes)
        run.write(edge, ADDRESS_FREEZE, frozen)
        run.write(edge, ADDRESS_COMMIT, pending)
        run.read(edge, ADDRESS_STATUS)
        check(transfer_windows(run.host, lanes)[-1][2] < target - 2, "host: STATUS steps reach the boundary")
        run.read(run.clear_edge(target + 1, address=ADDRESS_STATUS), ADDRESS_STATUS)
    run.write(run.clear_edge(run.bus_free()), ADDRESS_FREEZE, 0)
    run.notes.append("STATUS read with lane k frozen and lane k + 1 pending, for each lane k in turn")


def colliding_reads(run, boundaries, sweeps=3):
    """Lone reads of lane 2's spectrum words at the edges where its gates
    write them, two to a gate over several sweeps. Their data are left
    unchecked."""
    lane = min(2, run.lanes - 1)
    entries = check_table(run.shadow[lane])[0]
    first = next(b for b in boundaries if b > run.bus_free() + 2)
    reads = 0
    for number in range(sweeps):
        boundary_edge = boundaries[boundaries.index(first) + number]
        for entry, start in entries:
            burst = boundary_edge + start + POWER_WRITE_LEAD

            # The access edge is one of three, and the hclk phase decides
            # which. The first read is aimed at the earliest and the second,
            # as soon as the bus is free, at the next one. The phase moves
            # little in the 22 edges between them, so one of the two meets
            # its word.
            for access in (READ_ACCESS[0], READ_ACCESS[0] + 1):
                if access == READ_ACCESS[0]:
                    edge = burst - access - SPECTRUM_READ_DELAY + 3 * number
                else:
                    edge = run.bus_free()
                check(run.bus_free() <= edge, "host: colliding reads must go alone")
                offset = edge + access + SPECTRUM_READ_DELAY - burst
                check(0 <= offset < numerics.GATE_POINTS, "host: a colliding read misses its gate's writes")
                word = 16 * entry + numerics.bitrev(offset, 5) // 2
                run.read(edge, ADDRESS_SPECTRUM + lane * SPECTRUM_STRIDE + 4 * word)
                reads += 1
    run.notes.append(f"{reads} reads of lane {lane}'s spectrum words from the boundary at edge {first} on, each "
                     "aimed at an edge where its gate writes the word")


def boundary(model):
    run = Run("boundary", model, 8)
    lanes = run.lanes
    run.scenario.clk_resets.append((0, 16))
    run.scenario.hclk_resets.append((0, 8))
    run.idle(24)
    families = [[offset + 128 * i for i in range(8)] for offset in (0, 40, 80, 120)]
    base = families[:lanes]
    # the moved table shifts two gates and leaves entry 6 out, so that a
    # commit changes the set of valid entries as well as their starts
    moved = [list(t) for t in base]
    for table in moved:
        table[2] += 20
        table[5] += 20
        table[6] = None
    gratings = gratings_for(families[:3], run.random, amplitude=1500.0)
    scale = waveforms.peak_scale([n + 0.5 for n in range(1024)], gratings, 7000)

    # With fewer than three lanes, a step takes three sweeps: the commit
    # crosses the first boundary, the freeze the second, and the third keeps
    # a commit pending for the GATE writes. A commit that lands late stays
    # pending over the next boundary, so no other commit of its lane may
    # share those sweeps.
    # Offsets step one edge from 50 before to 17 after the boundary, then
    # visit the edges around each write's window twice more, at other hclk
    # phases, so that the window's ends meet more than one access edge. The
    # run stays below 256 sweeps, where sweep numbers would repeat.
    setup = 2
    if lanes < 3:
        offsets = [step - 50 for step in range(68)] + [-42, -41, -40, -39, -9, -8, -7, -6] * 2
        plan = [(step, role) for step in range(len(offsets)) for role in ("commit", "freeze", "pending")]
    else:
        # From three lanes on, every step has all three roles, and they turn
        # over the lanes: lane k freezes, lane k + 1 commits across the
        # boundary and lane k + 2 has a commit pending. The commit's line is
        # at offset - 33 and the freeze's at offset + 40, after the commit
        # has completed. The edges around both windows are then visited once
        # by every lane, in rounds whose length shares no factor with LANES.
        # Steps without an offset keep the commit and the freeze away from
        # the boundary and move the pending lane's GATE write over the
        # edges where either response is allowed.
        critical = [-49, -48, -47, -46, -9, -8, -7, -6]
        while math.gcd(len(critical), lanes) != 1:
            critical.append(0)
        gate_critical = [-9, -8, -7, -6]
        while math.gcd(len(gate_critical), lanes) != 1:
            gate_critical.append(-10)
        offsets = [step - 50 for step in range(68)] + critical * lanes + [None] * (len(gate_critical) * lanes)
        plan = [(step, "all") for step in range(len(offsets))]
    for number in range(setup + len(plan) + 1):
        run.sweep(drifted(gratings, number % 7), scale=scale)
    datapath = run.settle()
    records = datapath.records
    check(len(records) == setup + len(plan) + 1, "boundary: every sweep must be accepted")
    check(len(records) < 256, "boundary: sweep numbers would repeat")

    shift = power_shift(model, records[0], [s for t in base + moved for s in t if s is not None])
    run.write(30, ADDRESS_CONTROL, shift)
    load_all(run, 31, base)
    run.commit(run.bus_free(), range(lanes))
    check(run.bus_free() < records[0].boundary, "boundary: setup is late")

    tables = {lane: base[lane] for lane in range(lanes)}
    freeze = 0
    for number, (step, role) in enumerate(plan):
        edge_of = records[setup + number].boundary
        offset = offsets[step]
        lines = []
        if lanes < 3:
            frozen_lane, commit_lane, pending_lane = 0, 0, 0
        else:
            frozen_lane, commit_lane, pending_lane = step % lanes, (step + 1) % lanes, (step + 2) % lanes

        # next table of the committing lane, then its commit across the boundary
        if role in ("commit", "all"):
            lane = commit_lane
            tables[lane] = moved[lane] if tables[lane] is base[lane] else base[lane]
            for entry, start in enumerate(tables[lane]):
                value = 0 if start is None else ENABLE | start
                if value != run.shadow[lane][entry]:
                    lines.append((edge_of - 800 + len(lines), "W", run.gate_address(lane, entry), value))
                    run.shadow[lane][entry] = value
            if offset is None:
                commit_edge = edge_of - 50 - COMMIT_CHECK
            else:
                commit_edge = edge_of + offset - (COMMIT_CHECK if role == "all" else 0)
            lines.append((commit_edge, "W", ADDRESS_COMMIT, 1 << lane))

        # a freeze across the boundary: of lane 0, rising on even steps and
        # falling on odd ones, or from three lanes on, of this step's lane
        # alone, which also clears the previous step's freeze
        if role == "freeze":
            if step % 2:
                lines.append((records[setup + number - 1].boundary + 400, "W", ADDRESS_FREEZE, 1))
            freeze = 0 if step % 2 else 1
            lines.append((edge_of + offset, "W", ADDRESS_FREEZE, freeze))
        elif role == "all":
            freeze = 1 << frozen_lane
            lines.append((edge_of + (60 if offset is None else offset + 40), "W", ADDRESS_FREEZE, freeze))

        # a commit that is certainly pending, writes that must get ERROR
        # meanwhile, and a GATE write that steps across the boundary
        if role in ("pending", "all"):
            lane = pending_lane
            if role == "pending" and freeze:
                freeze = 0
                lines.append((edge_of - 700, "W", ADDRESS_FREEZE, 0))
            lines.append((edge_of - 600, "W", ADDRESS_COMMIT, 1 << lane))
            lines.append((edge_of - 400, "W", run.gate_address(lane, 31), ENABLE | (500 + step)))
            lines.append((edge_of - 399, "W", ADDRESS_COMMIT, 1 << lane))
            lines.append((edge_of - 398, "R", run.gate_address(lane, 31), 0))
            if offset is None:
                gate_edge = edge_of + gate_critical[(step - offsets.index(None)) % len(gate_critical)]
            else:
                gate_edge = edge_of - 190 + 3 * step
            lines.append((gate_edge, "W", run.gate_address(lane, 0), run.shadow[lane][0]))
            # a STATUS read whose access edge meets the boundary that clears the pending bit
            lines.append((edge_of - 2 - step % 6, "R", ADDRESS_STATUS, 0))
        for when, kind, address, data in sorted(lines):
            if kind == "W":
                run.write(when, address, data)
            else:
                run.read(when, address)

    if lanes < 3:
        run.notes.append("in steps of three sweeps from sweep 2 on, a COMMIT write and then a FREEZE write "
                         "of lane 0 move one edge a step from 50 edges before to 17 edges after the boundary, "
                         "then visit 42 to 39 and 9 to 6 edges before it twice more")
        run.notes.append("in the third sweep of each step lane 0 has a commit pending: a GATE write with a new "
                         "start and a COMMIT write get ERROR, a GATE write moves three edges a step "
                         "from 190 edges before the boundary, and a STATUS read falls 2 to 7 edges before it")
    else:
        run.notes.append("from sweep 2 on, one sweep a step, lane k freezes, lane k + 1 commits and lane k + 2 "
                         "has a commit pending, with k turning over the lanes; the COMMIT write steps one edge "
                         "a sweep from 83 to 16 edges before the boundary and the FREEZE write from 10 before "
                         "to 57 after it, then each lane visits 42 to 39 (COMMIT) and 9 to 6 (FREEZE) edges "
                         "before it")
        run.notes.append("the lane with a commit pending gets ERROR for a GATE write with a new start and a "
                         "COMMIT write, reads the entry back, and a GATE write to it steps three edges a sweep "
                         "from 190 edges before the boundary; a STATUS read falls 2 to 7 edges before it")
        run.notes.append("in the last steps the commit and the freeze stay away from the boundary, and the GATE "
                         "write to the pending lane falls 9 to 6 edges before it, on every lane")
    return run


RUNS = {
    "workload": workload,
    "resets": resets,
    "host": host,
    "records": records,
    "frontend": frontend,
    "corners": corners,
    "tables": tables_run,
    "boundary": boundary,
}


def main(names):
    model = Model()
    for name in names or [n for n in RUNS if RUNS[n]]:
        run = RUNS[name](model)
        outcome = run.finish()
        run.write_folder(outcome)
        variants = sum(1 for line in outcome.expected_lines if line.startswith("F ")) // 2
        print(f"{name}: {len(run.rows)} edges, {len(outcome.commit_lines)} trailers, "
              f"{sum(1 for l in outcome.expected_lines if l.startswith('R '))} result lines, "
              f"{len(run.host)} transfers, {variants} variant pairs")
        for entry in getattr(run, "summary", []):
            print("   commit %d count %d rdrop %d pdrop %d pskip %d" % entry)


if __name__ == "__main__":
    main(sys.argv[1:])
