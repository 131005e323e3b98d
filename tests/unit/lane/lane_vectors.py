#!/usr/bin/env python3
"""Stimulus and expected outputs of the lane unit bench."""

import argparse
import cmath
import math
import os
import random
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import numerics  # noqa: E402

LANE = 2

# Lane timing in edges, counted from the edge where a bin is at the lane's
# input ports (sampled by its input register)
BOUNDARY_DELAY = 1    # bin 0 to the sweep boundary
WRITE_DELAY = 56      # a gate's first bin to the memory write of stream position 0
RESULT_DELAY = 72     # a gate's last bin to result_valid
CHECK_EDGES = 32      # commit request to the last entry checked

FIELDS = ("valid", "first", "index", "re", "im", "sweep", "table_write", "table_entry",
          "table_enable", "table_start", "commit", "freeze", "shift", "read", "address",
          "ready")
LEVELS = ("table_entry", "freeze", "shift", "ready")

# Saturation and rounding events seen by the model, to report what the vectors reach
saturations = {"sat": 0, "sat_unsigned": 0}
_sat = numerics.sat
_sat_unsigned = numerics.sat_unsigned


def counting_sat(value, bits):
    result = _sat(value, bits)
    if result != value:
        saturations["sat"] += 1
    return result


def counting_sat_unsigned(value, bits):
    result = _sat_unsigned(value, bits)
    if result != value:
        saturations["sat_unsigned"] += 1
    return result


numerics.sat = counting_sat
numerics.sat_unsigned = counting_sat_unsigned


def complex16(value):
    return (max(-32768, min(32767, round(value.real))),
            max(-32768, min(32767, round(value.imag))))


class Scenario:
    def __init__(self, seed):
        self.rng = random.Random(seed)
        self.pulses = {}
        self.level_changes = {name: [] for name in LEVELS}
        self.sweeps = []
        self.reads = []
        self.status_edges = []
        self.peaks = {}
        self.end = 0

    # stimulus

    def pulse(self, edge, **values):
        self.pulses.setdefault(edge, {}).update(values)
        self.end = max(self.end, edge + 1)

    def level(self, edge, name, value):
        self.level_changes[name].append((edge, value))

    def write_table(self, edge, entries):
        """entries: 32 (enable, start) pairs, written one an edge."""
        for entry, (enable, start) in enumerate(entries):
            self.pulse(edge + entry, table_write=1, table_entry=entry, table_enable=enable,
                       table_start=start)
            self.level(edge + entry, "table_entry", entry)
        return edge + 32

    def commit(self, edge):
        self.pulse(edge, commit=1)
        for offset in (1, 2, CHECK_EDGES, CHECK_EDGES + 1, CHECK_EDGES + 2):
            self.status_edges.append(edge + offset)
        return edge + CHECK_EDGES + 1

    def sweep(self, edge, number, bins):
        for index, (re, im) in enumerate(bins):
            self.pulse(edge + index, valid=1, first=int(index == 0), index=index,
                       re=re & 0xffff, im=im & 0xffff, sweep=number)
        self.sweeps.append((edge, number, bins))
        boundary = edge + BOUNDARY_DELAY
        self.status_edges.extend([boundary, boundary + 1])
        return edge + 1024

    def read(self, edge, address):
        """One host read at a time, as the bridge makes them."""
        if any(abs(edge - other) < 8 for other, _ in self.reads):
            return
        self.pulse(edge, read=1, address=address)
        self.reads.append((edge, address))

    def stimulus(self):
        length = self.end + 200
        columns = {name: [0] * length for name in FIELDS}
        for name in LEVELS:
            value = 1 if name == "ready" else 0
            changes = sorted(self.level_changes[name])
            position = 0
            for edge in range(length):
                while position < len(changes) and changes[position][0] <= edge:
                    value = changes[position][1]
                    position += 1
                columns[name][edge] = value
        for edge, values in self.pulses.items():
            for name, value in values.items():
                columns[name][edge] = value
        return columns


# gate contents

def tone(rng, peak, amplitude, fraction=None):
    """32 bins whose inverse transform peaks near time index peak."""
    if fraction is None:
        fraction = rng.uniform(-0.35, 0.35)
    phase = rng.uniform(0, 2 * math.pi)
    return [complex16(amplitude * cmath.exp(1j * (phase - 2 * math.pi * j * (peak + fraction) / 32)))
            for j in range(32)]


def noise(rng, amplitude, count):
    return [(rng.randint(-amplitude, amplitude), rng.randint(-amplitude, amplitude))
            for _ in range(count)]


def place(bins, start, values):
    for offset, value in enumerate(values):
        if start + offset < 1024:
            bins[start + offset] = value


def random_table(rng, count):
    """Ascending starts with some gaps of exactly 32, one overlap and one disabled entry."""
    entries = [(0, 0)] * 32
    start = rng.randint(0, 40)
    chosen = sorted(rng.sample(range(32), count))
    overlap = chosen[rng.randint(1, count - 1)]
    disabled = chosen[rng.randint(1, count - 1)]
    for entry in chosen:
        if entry == overlap:
            entries[entry] = (1, max(0, start - rng.randint(1, 31)))
            continue
        if entry == disabled:
            entries[entry] = (0, start)
            continue
        entries[entry] = (1, min(start, 992))
        start += rng.choice((32, 32, 33, 40, 64, 100, 150))
    return entries


def table_of(starts):
    entries = [(0, 0)] * 32
    for entry, start in starts.items():
        entries[entry] = (1, start)
    return entries


def valid_entries(entries):
    """The commit check of the interface document: (valid mask, reject mask)."""
    valid = 0
    reject = 0
    last = None
    for entry, (enable, start) in enumerate(entries):
        if not enable:
            continue
        if start <= 992 and (last is None or start >= last + 32):
            valid |= 1 << entry
            last = start
        else:
            reject |= 1 << entry
    return valid, reject


# scenario

def build(seed):
    rng = random.Random(seed)
    scenario = Scenario(seed)

    def background(amplitude):
        return noise(rng, amplitude, 1024)

    def fill_gates(bins, entries, amplitude, peaks=None):
        valid, _ = valid_entries(entries)
        gate = 0
        for entry, (enable, start) in enumerate(entries):
            if not (valid >> entry) & 1:
                continue
            if peaks is not None and gate < len(peaks):
                values = tone(rng, peaks[gate], amplitude)
                scenario.peaks[(id(bins), start)] = peaks[gate]
            else:
                values = tone(rng, rng.randint(0, 31), rng.uniform(0.2, 1.0) * amplitude)
            place(bins, start, values)
            gate += 1

    edge = 10
    scenario.level(0, "shift", 5)

    # random table, peaks at gate bins 0, 1, 16 and 31
    table_random = random_table(rng, 9)
    edge = scenario.write_table(edge, table_random)
    edge = scenario.commit(edge + 3)
    scenario.status_edges.append(edge + 5)

    sweep_edge = 200
    bins = background(300)
    fill_gates(bins, table_random, 2800, peaks=[0, 1, 16, 31])
    scenario.sweep(sweep_edge, 250, bins)

    # back to back, power shift 0 so that powers saturate and tie; the shift
    # changes in mid-sweep and must only apply from the next boundary
    scenario.level(sweep_edge + 500, "shift", 0)
    sweep_edge += 1024
    bins = background(2000)
    fill_gates(bins, table_random, 3000)
    scenario.sweep(sweep_edge, 251, bins)

    # full-scale bins, power shift 15
    scenario.level(sweep_edge + 1100, "shift", 15)
    sweep_edge += 1024 + 200
    bins = [(rng.choice((-32768, 32767, -32767, 32766)), rng.choice((-32768, 32767, 0)))
            for _ in range(1024)]
    scenario.sweep(sweep_edge, 252, bins)

    # 32 adjacent gates, the last at 992
    table_adjacent = table_of({entry: 32 * entry for entry in range(32)})
    edge = scenario.write_table(sweep_edge + 300, table_adjacent)
    edge = scenario.commit(edge + 1)
    scenario.level(sweep_edge + 1100, "shift", 5)
    sweep_edge += 1024 + 150
    bins = background(200)
    fill_gates(bins, table_adjacent, 2500)
    place(bins, 10 * 32, [(0, 0)] * 32)
    scenario.sweep(sweep_edge, 253, bins)
    adjacent_edge = sweep_edge

    # a read on the word that port A writes: gate 7, stream position 20
    # (time index 5, whose other half was written at position 4)
    write_edge = adjacent_edge + 7 * 32 + WRITE_DELAY + 20
    scenario.read(write_edge - 1, 7 * 16 + 2)

    # frozen sweep, back to back; the freeze is raised after the previous
    # boundary and dropped in mid-sweep
    scenario.level(adjacent_edge + 10, "freeze", 1)
    sweep_edge += 1024
    bins = background(2500)
    fill_gates(bins, table_adjacent, 2500)
    scenario.sweep(sweep_edge, 254, bins)
    scenario.level(sweep_edge + 600, "freeze", 0)
    for _ in range(12):
        scenario.read(sweep_edge + rng.randint(100, 1000), rng.randint(0, 511))

    # tables of the review's cases, each for one sweep
    shifts = iter((15, 15, 5, 5, 0))
    number = 254
    for starts in ({0: 992, 1: 0, 2: 32},
                   {0: 100, 1: 50, 2: 90},
                   {0: 900, 1: 100, 2: 132},
                   {0: 1000},
                   {entry: 0 for entry in range(32)}):
        entries = table_of(starts)
        edge = scenario.write_table(sweep_edge + 1024 + 10, entries)
        edge = scenario.commit(edge + 2)
        scenario.level(edge, "shift", next(shifts))
        sweep_edge = max(sweep_edge + 1024, edge) + 40
        bins = background(1500)
        fill_gates(bins, entries, 20000 if starts == {0: 992, 1: 0, 2: 32} else 2500)
        number = (number + 1) % 256
        scenario.sweep(sweep_edge, number, bins)

    # entry 5 at 992, then a commit between two back-to-back sweeps moves it
    # to 0, with the peak at gate bin 0 in both
    entries = table_of({5: 992})
    edge = scenario.write_table(sweep_edge + 1024 + 10, entries)
    edge = scenario.commit(edge + 2)
    scenario.level(edge, "shift", 5)
    sweep_edge = max(sweep_edge + 1024, edge) + 40
    bins = background(300)
    fill_gates(bins, entries, 2800, peaks=[0])
    number = (number + 1) % 256
    scenario.sweep(sweep_edge, number, bins)
    moved = table_of({5: 0, 6: 32, 7: 500})
    edge = scenario.write_table(sweep_edge + 20, moved)
    scenario.commit(edge + 2)
    scenario.level(sweep_edge + 600, "shift", 0)
    sweep_edge += 1024
    bins = background(300)
    fill_gates(bins, moved, 400, peaks=[0, 1, 31])
    number = (number + 1) % 256
    scenario.sweep(sweep_edge, number, bins)

    # random table with stalls of the result stream and reads in traffic
    table_last = random_table(rng, 12)
    edge = scenario.write_table(sweep_edge + 1024 + 10, table_last)
    edge = scenario.commit(edge + 2)
    scenario.level(edge, "shift", 5)
    sweep_edge = max(sweep_edge + 1024, edge) + 40
    bins = background(1000)
    fill_gates(bins, table_last, 2800, peaks=[31, 16, 1, 0])
    number = (number + 1) % 256
    scenario.sweep(sweep_edge, number, bins)
    for offset in range(0, 1200, 3):
        if rng.random() < 0.3:
            scenario.level(sweep_edge + offset, "ready", 0)
            scenario.level(sweep_edge + offset + rng.randint(1, 3), "ready", 1)
    for _ in range(20):
        scenario.read(sweep_edge + rng.randint(0, 1200), rng.randint(0, 511))

    # ready low from the edge each result appears, for 1 to 4 edges, so that
    # the hand-over checker sees words wait. These come after the random
    # draws to leave the rest of the vectors as they were.
    for enable, start in table_last:
        if enable:
            visible = sweep_edge + start + 31 + RESULT_DELAY
            scenario.level(visible, "ready", 0)
            scenario.level(visible + 1 + start % 4, "ready", 1)

    # quiet reads of every word written, and table reads
    edge = sweep_edge + 1300
    for address in range(512):
        scenario.read(edge, address)
        edge += 6
    for entry in range(32):
        scenario.level(edge, "table_entry", entry)
        scenario.status_edges.append(edge)
        edge += 1
    scenario.pulse(edge + 10)

    return scenario


# expected outputs

def expect(scenario):
    columns = scenario.stimulus()
    length = len(columns["valid"])
    boundaries = {edge + BOUNDARY_DELAY: (edge, number, bins) for edge, number, bins in scenario.sweeps}

    shadow = [(0, 0)] * 32
    busy_until = -1
    pending = False
    pending_valid = 0
    reject = 0
    committed_valid = 0
    committed_start = [0] * 32
    frozen = 0
    status_at = {}
    frozen_reports = []
    results = []
    writes = {}
    check = None
    status_edges = set(scenario.status_edges)
    peaks_checked = 0

    for edge in range(length):
        # registers as the outputs show them at this edge
        if edge in status_edges:
            entry = columns["table_entry"][edge]
            enable, start = shadow[entry]
            shown = reject
            if check is not None:
                # REJECT takes entry i at the edge request + 1 + i
                checked = (1 << min(32, edge - check[0] - 1)) - 1
                shown = (reject & ~checked) | (check[1] & checked)
            status_at[edge] = ((int(edge <= busy_until) << 45) | (int(pending) << 44)
                               | (frozen << 43) | (shown << 11) | (enable << 10) | start)

        # commit check; the shadow does not change while it runs
        if check is not None and edge == check[0] + CHECK_EDGES:
            reject = check[1]
            pending = True
            check = None
        if columns["commit"][edge] and edge > busy_until:
            pending_valid, new_reject = valid_entries(shadow)
            check = (edge, new_reject)
            busy_until = edge + CHECK_EDGES

        if edge in boundaries:
            sweep_start, number, bins = boundaries[edge]
            if pending:
                committed_valid = pending_valid
                committed_start = [start for _, start in shadow]
                pending = False
            frozen = columns["freeze"][edge]
            shift = columns["shift"][edge]
            frozen_reports.append((edge + 1, (frozen << 8) | number))
            if not frozen:
                for entry in range(32):
                    if not (committed_valid >> entry) & 1:
                        continue
                    start = committed_start[entry]
                    powers, (position, index, peak, zero) = numerics.gate_spectrum(bins, start, shift)
                    wanted = scenario.peaks.get((id(bins), start))
                    if wanted is not None:
                        assert index == wanted, f"gate at {start} peaks at {index}, not {wanted}"
                        peaks_checked += 1
                    word = ((1 << 62) | (number << 54) | (LANE << 52) | (entry << 47)
                            | (position << 32) | (peak << 16) | (zero << 15) | (index << 10) | start)
                    results.append((sweep_start + start + 31 + RESULT_DELAY, word))
                    first_write = sweep_start + start + WRITE_DELAY
                    for p in range(32):
                        n = numerics.bitrev(p, 5)
                        writes.setdefault(entry * 16 + n // 2, []).append(
                            (first_write + p, n % 2, powers[n]))

        if columns["table_write"][edge]:
            shadow[columns["table_entry"][edge]] = (columns["table_enable"][edge],
                                                    columns["table_start"][edge])

    # result queue of two words, taken when ready
    taken = []
    previous = -1
    results.sort()
    for visible, word in results:
        edge = max(visible, previous + 1)
        while not columns["ready"][edge]:
            edge += 1
        taken.append((edge, word))
        previous = edge
    for visible, _ in results:
        held = sum(1 for other, (take, _) in zip(results, taken)
                   if other[0] <= visible <= take)
        assert held <= 2, f"result queue would hold {held} words at edge {visible}"

    # spectrum reads, held while port A writes the same word
    read_results = []
    write_edges = {}
    for address, entries in writes.items():
        for write_edge, _, _ in entries:
            write_edges.setdefault(write_edge, set()).add(address)
    for request, address in sorted(scenario.reads):
        read_edge = request + 1
        while address in write_edges.get(read_edge, ()):
            read_edge += 1
        halves = [None, None]
        for write_edge, half, value in writes.get(address, []):
            if write_edge < read_edge:
                halves[half] = value
        if None in halves:
            # never written: the macro model holds no defined value there
            columns["read"][request] = 0
            continue
        read_results.append((read_edge + 2, halves[0] | (halves[1] << 16)))

    return columns, taken, read_results, frozen_reports, status_at, peaks_checked


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("directory")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--corrupt", action="store_true",
                        help="flip one bit of one expected result word")
    arguments = parser.parse_args()

    scenario = build(arguments.seed)
    columns, taken, reads, frozen_reports, status_at, peaks_checked = expect(scenario)
    if arguments.corrupt:
        edge, word = taken[len(taken) // 2]
        taken[len(taken) // 2] = (edge, word ^ (1 << 32))

    os.makedirs(arguments.directory, exist_ok=True)
    with open(os.path.join(arguments.directory, "stimulus.txt"), "w") as stimulus:
        for edge in range(len(columns["valid"])):
            stimulus.write(" ".join(f"{columns[name][edge]:x}" for name in FIELDS) + "\n")
    with open(os.path.join(arguments.directory, "results.txt"), "w") as output:
        for edge, word in taken:
            output.write(f"{edge} {word:016x}\n")
    with open(os.path.join(arguments.directory, "reads.txt"), "w") as output:
        for edge, data in reads:
            output.write(f"{edge} {data:08x}\n")
    with open(os.path.join(arguments.directory, "frozen.txt"), "w") as output:
        for edge, value in frozen_reports:
            output.write(f"{edge} {value:03x}\n")
    with open(os.path.join(arguments.directory, "status.txt"), "w") as output:
        for edge in sorted(status_at):
            output.write(f"{edge} {status_at[edge]:012x}\n")

    zero_flags = sum((word >> 15) & 1 for _, word in taken)
    print(f"{len(scenario.sweeps)} sweeps, {len(taken)} results ({zero_flags} with zero sum), "
          f"{len(reads)} reads, {len(status_at)} status checks, {peaks_checked} placed peaks, "
          f"{saturations['sat']} signed and {saturations['sat_unsigned']} power saturations")


if __name__ == "__main__":
    main()
