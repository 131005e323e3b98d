"""Edge-level reference of the front end, from the Sweeps and points section of the interface."""

import collections
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

import numerics  # noqa: E402


def package_delays(path=ROOT / "rtl" / "ofdr_pkg.sv"):
    """FRONTEND_QUEUE and FRONTEND_OUTPUT of the parameter package."""
    text = pathlib.Path(path).read_text()
    values = {}
    for name in ("FRONTEND_QUEUE", "FRONTEND_OUTPUT"):
        match = re.search(r"localparam\s+int\s+%s\s*=\s*(\d+)\s*;" % name, text)
        values[name] = int(match.group(1))
    return values["FRONTEND_QUEUE"], values["FRONTEND_OUTPUT"]


Row = collections.namedtuple("Row", "reset valid sweep beat_i beat_q aux_i aux_q")
Event = collections.namedtuple("Event", "first point")


class FrontEnd:
    QUEUE_ENTRIES = 8

    def __init__(self, queue_delay, output_delay):
        self.queue_delay = queue_delay
        self.output_delay = output_delay
        self.angles = numerics.cordic_angles()
        self.table = numerics.farrow_table()
        self.points = {}
        self.marks = set()
        self.skips = collections.Counter()
        self.clear()

    def clear(self):
        self.started = False
        self.previous_phase = 0
        self.history = [(0, 0)] * 4
        self.queue = collections.deque()
        self.appends = {}

    def reset(self, edge):
        # nothing already on its way reaches the buffer at or after a reset edge
        self.clear()
        self.points = {e: p for e, p in self.points.items() if e < edge}
        self.marks = {e for e in self.marks if e < edge}
        self.skips = collections.Counter({e: n for e, n in self.skips.items() if e < edge})

    def events(self, row):
        phase = numerics.cordic_phase(row.aux_i, row.aux_q, self.angles)
        self.history = self.history[1:] + [(row.beat_i, row.beat_q)]
        found = []
        if row.sweep:
            self.started = True
            found.append(Event(True, numerics.mark_point(row.beat_i, row.beat_q)))
        elif self.started:
            step, numerators = numerics.crossings(self.previous_phase, phase)
            stencil_i = [sample[0] for sample in self.history]
            stencil_q = [sample[1] for sample in self.history]
            for numerator in numerators:
                mu = numerics.fraction(numerator, abs(step))
                point = (numerics.farrow(stencil_i, mu, self.table),
                         numerics.farrow(stencil_q, mu, self.table))
                found.append(Event(False, point))
        self.previous_phase = phase
        return found

    def edge(self, edge, row):
        if row.reset:
            self.reset(edge)
            return

        # leave, then append
        if self.queue:
            event = self.queue.popleft()
            arrival = edge + self.output_delay
            self.points[arrival] = event
            if event.first:
                self.marks.add(arrival - 1)
        for event in self.appends.pop(edge, []):
            if event.first:
                assert len(self.queue) < self.QUEUE_ENTRIES
                self.queue.append(event)
            elif len(self.queue) <= self.QUEUE_ENTRIES - 1:
                self.queue.append(event)
            else:
                self.skips[edge + 1 + self.output_delay] += 1

        if row.valid:
            found = self.events(row)
            if found:
                self.appends[edge + self.queue_delay] = found

    def run(self, rows):
        """Expected outputs at every edge: (valid, first, re, im, mark, skips)."""
        for edge, row in enumerate(rows):
            self.edge(edge, row)
        expected = []
        for edge in range(len(rows)):
            event = self.points.get(edge)
            if event is None:
                valid, first, re, im = 0, 0, 0, 0
            else:
                valid, first, (re, im) = 1, int(event.first), event.point
            expected.append((valid, first, re, im, int(edge in self.marks), self.skips.get(edge, 0)))
        return expected
