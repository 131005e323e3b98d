"""Port-level, cycle-accurate model of the ofdr block.

Given a scenario (ADC samples per clk edge, resets and host transfers) the
model gives every result word, each trailer's edge, the commit edges and
the response and read data of each host transfer. The data path runs in
buffer time from the front end's point queue, and the lanes take their
table, freeze bit and power shift at each sweep boundary. Host transfers
take an uncertain time through the bridge, so each one is evaluated over
its window in an early and a late world, and outcomes that differ become
variants or unchecked fields.
"""

import ast
import bisect
import collections
import copy
import pathlib
import re

import numerics

ROOT = pathlib.Path(__file__).resolve().parent.parent

RECORD_POINTS = 1024
QUEUE_DEPTH = 8
MAX_GATE_START = numerics.FFT_POINTS - numerics.GATE_POINTS

# Host transfer timing, in clk edges, as the interface document gives it.
# The compute side carries out a transfer at its access edge D, the third
# clk edge after the first one that follows the hclk edge where the request
# level rises: the address phase for a read, one hclk cycle later for a
# write. A host line at edge e has its address phase within the following
# hclk period (two clk periods, at most 1% longer), so D is one of three
# edges after e. Reads and checks see the registers as they are before D.
# CONTROL and FREEZE change at D, and a commit check ends at D + 33.
HCLK_RATIO = 2.02
READ_ACCESS = (4, 6)
WRITE_ACCESS = (6, 8)
COMMIT_CHECK = 33

# Edges from the access edge to the acknowledge, by kind of transfer. The
# bus completes the transfer 7 to 9 edges after the acknowledge.
ACKNOWLEDGE_DELAY = {"commit": 34, "gate_read": 2, "spectrum": 6}
COMPLETION = (7, 9)

# A transfer queued behind another has its address phase at the hclk edge
# after the previous one completes, and may wait up to two more hclk cycles
# for the previous acknowledge to fall.
QUEUE_WAIT = 5

# A lane's result is ready LANE_PIPELINE edges after the last bin of its
# gate reaches the lane's input register, and it must be on the stream at
# most HANDOVER_LIMIT edges later (the specification, Fixed latency).
LANE_PIPELINE = 72
HANDOVER_LIMIT = 5

# ID[15:8], kept here rather than read from the RTL package, so that cases
# written by the model catch a wrong revision in the RTL
METAL_REVISION = 1
ID_VALUE = (0x0FD2 << 16) | (METAL_REVISION << 8)
ADDRESS_CONTROL = 0x0004
ADDRESS_STATUS = 0x0008
ADDRESS_COMMIT = 0x000C
ADDRESS_FREEZE = 0x0010
ADDRESS_REJECT = 0x0014
ADDRESS_GATE = 0x1000
ADDRESS_SPECTRUM = 0x8000
GATE_STRIDE = 0x80
SPECTRUM_STRIDE = 0x800
GATE_MASK = (1 << 31) | 0x3FF


class ModelError(Exception):
    pass


# constants of the RTL

def _evaluate(expression, names):
    tree = ast.parse(expression, mode="eval")

    def walk(node):
        if isinstance(node, ast.Expression):
            return walk(node.body)
        if isinstance(node, ast.Constant) and isinstance(node.value, int):
            return node.value
        if isinstance(node, ast.Name):
            return names[node.id]
        if isinstance(node, ast.BinOp):
            left, right = walk(node.left), walk(node.right)
            if isinstance(node.op, ast.Add):
                return left + right
            if isinstance(node.op, ast.Sub):
                return left - right
            if isinstance(node.op, ast.Mult):
                return left * right
        if isinstance(node, ast.UnaryOp) and isinstance(node.op, ast.USub):
            return -walk(node.operand)
        raise ModelError(f"cannot evaluate {expression!r}")

    return walk(tree)


def read_constants(root=ROOT):
    """LATENCY, BIN0_DELAY and the front-end delays from the RTL package."""
    names = {}
    package = (root / "rtl" / "ofdr_pkg.sv").read_text()
    for match in re.finditer(r"localparam\s+(?:int\s+)?(\w+)\s*=\s*([^;]+);", package):
        expression = re.sub(r"(?<=\d)_(?=\d)", "", match.group(2).strip())
        try:
            names[match.group(1)] = _evaluate(expression, names)
        except (ModelError, KeyError, SyntaxError):
            pass
    if "LANES" not in names:
        names["LANES"] = 3
        top = root / "rtl" / "ofdr.sv"
        if top.exists():
            match = re.search(r"parameter\s+(?:int\s+)?LANES\s*=\s*(\d+)", top.read_text())
            if match:
                names["LANES"] = int(match.group(1))
    for required in ("LATENCY", "BIN0_DELAY", "FRONTEND_LATENCY", "FRONTEND_QUEUE", "FRONTEND_OUTPUT"):
        if required not in names:
            raise ModelError(f"{required} missing from rtl/ofdr_pkg.sv")
    if names["FRONTEND_QUEUE"] + 1 + names["FRONTEND_OUTPUT"] != names["FRONTEND_LATENCY"]:
        raise ModelError("FRONTEND_LATENCY is not FRONTEND_QUEUE + 1 + FRONTEND_OUTPUT")
    return names


# scenario

class Transfer:
    def __init__(self, edge, write, address, data=0, size=2, wait=False):
        self.edge = edge
        self.write = write
        self.address = address
        self.data = data
        self.size = size
        self.wait = wait

    def __repr__(self):
        kind = "W" if self.write else "R"
        return f"Transfer({self.edge} {kind} {self.address:04x} {self.data:08x})"


class Scenario:
    """Stimulus of one run. adc holds one tuple per clk edge:
    (valid, sweep, beat_i, beat_q, aux_i, aux_q)."""

    def __init__(self):
        self.adc = []
        self.clk_resets = []
        self.hclk_resets = []
        self.host = []


def transfer_kind(transfer, lanes):
    """None for a transfer refused in its address phase, else the kind that
    sets its timing."""
    target = decode(transfer.address, transfer.size, lanes)
    if target is None or (transfer.write and target[0] in READ_ONLY):
        return None
    if transfer.write:
        return "commit" if target[0] == "commit" else "write"
    if target[0] == "gate":
        return "gate_read"
    if target[0] == "spectrum":
        return "spectrum"
    return "read"


def transfer_windows(transfers, lanes):
    """(lo, hi, done) per transfer: earliest and latest access edge and the
    latest edge by which it has completed. A transfer refused in its
    address phase has no access edge and is given its line's edge."""
    windows = []
    hi_previous, done_previous, early_previous = -1, -1, -1
    for transfer in transfers:
        if transfer.wait:
            lo = max(transfer.edge, hi_previous + 1)
            done = max(transfer.edge, done_previous)
            windows.append((lo, max(lo, done), done))
            early_previous = max(transfer.edge, early_previous)
            continue
        kind = transfer_kind(transfer, lanes)
        queued = transfer.edge <= done_previous
        first = max(transfer.edge, early_previous)
        last = max(transfer.edge, done_previous) + (QUEUE_WAIT if queued else 0)
        if kind is None:
            lo, hi = first, last
            done_lo, done = first + 5, last + 7
        else:
            access = READ_ACCESS if kind in ("read", "gate_read", "spectrum") else WRITE_ACCESS
            lo, hi = first + access[0], last + access[1]
            delay = ACKNOWLEDGE_DELAY.get(kind, 0)
            done_lo = lo + COMPLETION[0] + (2 if kind == "gate_read" else 0)
            done = hi + delay + COMPLETION[1]
        windows.append((lo, hi, done))
        hi_previous, done_previous, early_previous = hi, done, done_lo
    return windows


def effect_range(transfer, lanes, lo, hi):
    """Edges at which a transfer changes what a lane boundary takes."""
    if transfer_kind(transfer, lanes) == "commit":
        return lo + COMMIT_CHECK, hi + COMMIT_CHECK
    return lo, hi


def hclk_to_clk(hclk_edge):
    """Nominal clk edge of an hclk edge (hclk runs at half the clk rate)."""
    return 2 * hclk_edge


# front end and records

class Record:
    def __init__(self, commit, points, sweep):
        self.commit = commit
        self.points = points
        self.count = len(points)
        self.sweep = sweep
        self.rdrop = 0
        self.pdrop = 0
        self.pskip = 0
        self.killed = False
        self.cut = None
        self.boundary = None
        self.trailer_edge = None
        self.index = None


class Datapath:
    """Front end, point queue and records: everything that does not depend
    on the host."""

    def __init__(self, scenario, constants):
        self.constants = constants
        self.scenario = scenario
        self.length = len(scenario.adc)
        resets = sorted(scenario.clk_resets)
        if not resets or resets[0][0] != 0:
            raise ModelError("rst_n must start asserted at edge 0")
        self.resets = resets
        self.records = []
        self.arrivals = []
        self.skips = []
        self.pdrops = []
        self.dropped_records = []
        for index, (first, end) in enumerate(resets):
            stop = resets[index + 1][0] if index + 1 < len(resets) else None
            self._epoch(end + 2, stop)
        for index, record in enumerate(self.records):
            record.index = index

    def _epoch(self, accept_from, stop):
        c = self.constants
        queue_delay, output_delay = c["FRONTEND_QUEUE"], c["FRONTEND_OUTPUT"]
        frontend_latency = c["FRONTEND_LATENCY"]
        last_sample = self.length if stop is None else min(stop, self.length)
        cutoff = stop if stop is not None else float("inf")

        # sample processing
        angles = numerics.cordic_angles()
        farrow_table = numerics.farrow_table()
        history = [(0, 0)] * 4
        previous_phase = 0
        in_sweep = False
        appends = {}
        for t in range(accept_from, last_sample):
            valid, mark, beat_i, beat_q, aux_i, aux_q = self.scenario.adc[t]
            if not valid:
                continue
            history = history[1:] + [(beat_i, beat_q)]
            phase = numerics.cordic_phase(aux_i, aux_q, angles)
            events = []
            if mark:
                in_sweep = True
                events.append(("mark", numerics.mark_point(beat_i, beat_q), t))
            elif in_sweep:
                step, numerators = numerics.crossings(previous_phase, phase)
                for numerator in numerators:
                    mu = numerics.fraction(numerator, abs(step))
                    point = (numerics.farrow([s[0] for s in history], mu, farrow_table),
                             numerics.farrow([s[1] for s in history], mu, farrow_table))
                    events.append(("point", point, t))
            previous_phase = phase
            if events:
                appends[t + queue_delay] = events

        # point queue
        queue = collections.deque()
        arrivals = []
        skips = []
        if appends:
            t = min(appends)
            last_append = max(appends)
            while t <= last_append or queue:
                if queue:
                    kind, point, sample_edge = queue.popleft()
                    arrivals.append((t + output_delay, kind, point))
                for event in appends.get(t, ()):
                    if event[0] == "mark" or len(queue) <= QUEUE_DEPTH - 1:
                        queue.append(event)
                    else:
                        skips.append(event[2] + frontend_latency)
                t += 1

        # records in buffer time
        arrivals = [a for a in arrivals if a[0] < cutoff]
        skips = [s for s in skips if s < cutoff]
        self.arrivals.extend(arrivals)
        self.skips.extend(skips)
        counters = [("pskip", edge) for edge in skips]
        accepted = []
        last_accepted = None
        sweep_number = 0
        open_points = None

        def commit(points, edge):
            nonlocal last_accepted, sweep_number
            if edge >= cutoff:
                return
            if last_accepted is None or edge - last_accepted >= RECORD_POINTS:
                record = Record(edge, points, sweep_number % 256)
                sweep_number += 1
                last_accepted = edge
                accepted.append(record)
            else:
                counters.append(("rdrop", edge))
                self.dropped_records.append((edge, len(points)))

        for edge, kind, point in arrivals:
            if kind == "mark":
                if open_points is not None:
                    commit(open_points, edge - 1)
                open_points = [point]
            elif open_points is None:
                counters.append(("pdrop", edge))
                self.pdrops.append(edge)
            else:
                open_points.append(point)
                if len(open_points) == RECORD_POINTS:
                    commit(open_points, edge)
                    open_points = None

        # counters go to the accepted commit at or after their edge
        commits = [record.commit for record in accepted]
        limits = {"rdrop": 15, "pdrop": 4095, "pskip": 4095}
        for name, edge in counters:
            position = bisect.bisect_left(commits, edge)
            if position < len(accepted):
                record = accepted[position]
                setattr(record, name, min(limits[name], getattr(record, name) + 1))

        for record in accepted:
            record.boundary = record.commit + c["BIN0_DELAY"]
            record.trailer_edge = record.commit + c["LATENCY"]
            # A record whose first gate cannot have ended before rst_n sends
            # nothing. Otherwise rst_n cuts its results after any of them.
            if record.trailer_edge >= cutoff:
                if cutoff <= record.boundary + numerics.GATE_POINTS - 1:
                    record.killed = True
                else:
                    record.cut = cutoff
        self.records.extend(accepted)

    def in_reset(self, edge):
        """True where the compute side holds its reset and does nothing."""
        for first, end in self.resets:
            if first <= edge < end + 2:
                return True
        return False

    def bus_sees_reset(self, kind, access):
        """(certain, possible): whether the bus side answers ERROR because it
        sees the compute side's reset flag, for a transfer with this access
        edge. The flag is high from the fall of rst_n, just after edge
        first - 1, to edge end + 2, and the bus samples it at every hclk edge
        from two before the address phase to the one where the acknowledge
        is first sampled."""
        if kind in ("read", "gate_read", "spectrum"):
            start = (access - 4 - 2 * HCLK_RATIO, access - 7)
        else:
            start = (access - 4 - 3 * HCLK_RATIO, access - 9)
        acknowledge = access + ACKNOWLEDGE_DELAY.get(kind, 0)
        finish = (acknowledge, acknowledge + HCLK_RATIO)
        certain = possible = False
        for first, end in self.resets:
            fall = first - 1
            if fall < finish[0] and end + 2 > start[1]:
                certain = True
            if fall < finish[1] and end + 2 > start[0]:
                possible = True
        return certain, possible


# host registers

class HostState:
    def __init__(self, lanes):
        self.lanes = lanes
        self.control = 0
        self.freeze = 0
        self.shadow = [[0] * numerics.GATE_POINTS for _ in range(lanes)]
        self.checked = [() for _ in range(lanes)]
        self.committed = [() for _ in range(lanes)]
        self.pending = [False] * lanes
        self.reject = [0] * lanes
        self.frozen = [False] * lanes
        self.last_sweep = 0
        self.last_rdrop = 0

    def signature(self):
        return (self.control, self.freeze, tuple(tuple(t) for t in self.shadow),
                tuple(self.checked), tuple(self.pending), tuple(self.reject))


def check_table(shadow):
    """Valid entries [(entry, start)] and the reject mask of a shadow table."""
    valid = []
    reject = 0
    last = None
    for entry, value in enumerate(shadow):
        if not value >> 31:
            continue
        start = value & 0x3FF
        if start <= MAX_GATE_START and (last is None or start >= last + numerics.GATE_POINTS):
            valid.append((entry, start))
            last = start
        else:
            reject |= 1 << entry
    return tuple(valid), reject


def decode(address, size, lanes):
    """(region, lane, index) or None for an address-phase ERROR."""
    if size != 2 or address % 4:
        return None
    if address < 0x1000:
        fixed = {0x0: "id", ADDRESS_CONTROL: "control", ADDRESS_STATUS: "status",
                 ADDRESS_COMMIT: "commit", ADDRESS_FREEZE: "freeze"}
        if address in fixed:
            return (fixed[address], 0, 0)
        lane = (address - ADDRESS_REJECT) // 4
        if ADDRESS_REJECT <= address and lane < lanes:
            return ("reject", lane, 0)
        return None
    if ADDRESS_GATE <= address < ADDRESS_GATE + 4 * GATE_STRIDE:
        lane = (address - ADDRESS_GATE) // GATE_STRIDE
        if lane < lanes:
            return ("gate", lane, (address % GATE_STRIDE) // 4)
        return None
    if ADDRESS_SPECTRUM <= address < ADDRESS_SPECTRUM + 4 * SPECTRUM_STRIDE:
        lane = (address - ADDRESS_SPECTRUM) // SPECTRUM_STRIDE
        if lane < lanes:
            return ("spectrum", lane, (address % SPECTRUM_STRIDE) // 4)
        return None
    return None


READ_ONLY = {"id", "status", "reject", "spectrum"}


def access(state, transfer, in_reset, lanes):
    """Apply one transfer to state. Returns (response, read data or None,
    lanes whose boundary inputs it changed)."""
    target = decode(transfer.address, transfer.size, lanes)
    if target is None or in_reset:
        return "ERROR", None, set()
    region, lane, index = target
    if transfer.write:
        if region in READ_ONLY:
            return "ERROR", None, set()
        data = transfer.data
        if region == "control":
            touched = set(range(lanes)) if (data & 31) != state.control else set()
            state.control = data & 31
            return "OKAY", None, touched
        if region == "freeze":
            value = data & ((1 << lanes) - 1)
            touched = {k for k in range(lanes) if ((value ^ state.freeze) >> k) & 1}
            state.freeze = value
            return "OKAY", None, touched
        if region == "commit":
            if data >> lanes:
                return "ERROR", None, set()
            bits = [k for k in range(lanes) if (data >> k) & 1]
            if any(state.pending[k] for k in bits):
                return "ERROR", None, set()
            for k in bits:
                state.checked[k], state.reject[k] = check_table(state.shadow[k])
                state.pending[k] = True
            return "OKAY", None, set(bits)
        if region == "gate":
            if state.pending[lane]:
                return "ERROR", None, set()
            state.shadow[lane][index] = data & GATE_MASK
            return "OKAY", None, set()
        raise ModelError(f"unhandled write to {region}")
    if region == "id":
        return "OKAY", ID_VALUE | lanes, set()
    if region == "control":
        return "OKAY", state.control, set()
    if region == "status":
        value = sum(1 << k for k in range(lanes) if state.pending[k])
        value |= sum(1 << (4 + k) for k in range(lanes) if state.frozen[k])
        value |= state.last_sweep << 16
        value |= state.last_rdrop << 24
        return "OKAY", value, set()
    if region == "commit":
        return "OKAY", sum(1 << k for k in range(lanes) if state.pending[k]), set()
    if region == "freeze":
        return "OKAY", state.freeze, set()
    if region == "reject":
        return "OKAY", state.reject[lane], set()
    if region == "gate":
        return "OKAY", state.shadow[lane][index], set()
    if region == "spectrum":
        return "OKAY", None, set()
    raise ModelError(f"unhandled read of {region}")


class World:
    """Host registers and lane inputs with every transfer at one chosen edge."""

    def __init__(self, datapath, transfers, windows, lanes, late):
        self.lanes = lanes
        self.datapath = datapath
        events = []
        for first, end in datapath.resets:
            events.append((first, 0, "reset", None))
        for record in datapath.records:
            events.append((record.commit, 1, "commit", record))
            if not record.killed:
                events.append((record.boundary, 2, "boundary", record))
        events.sort(key=lambda e: (e[0], e[1]))
        self.events = events

        # Access edges at which an outcome can change: around each event, for
        # reads, writes and the end of a commit check, and near every reset.
        edges = set()
        for time, _, _, _ in events:
            edges.update(range(time - COMMIT_CHECK - 1, time - COMMIT_CHECK + 1))
            edges.update(range(time - 1, time + 2))
        for first, end in datapath.resets:
            edges.update(range(first - 16, end + 16))
        self.candidate_edges = sorted(edges)
        self.state = HostState(lanes)
        self.position = 0
        self.configs = {}
        self.outcomes = []
        self.times = []
        previous = -1
        for number, transfer in enumerate(transfers):
            lo, hi, done = windows[number]
            start = max(lo, previous + 1)
            if transfer.wait:
                self.outcomes.append(None)
                self.times.append((start, start, start))
                previous = start
                continue
            kind = transfer_kind(transfer, lanes)
            if kind is None:
                response, data, touched = access(self.state, transfer, False, lanes)
                self.outcomes.append(({(response, data, False, None)}, touched))
                self.times.append((start, start, max(start, hi)))
                continue
            effect = max(start, hi) if late else start
            results = set()
            last = max(start, hi)
            candidates = {start, last}
            candidates.update(self.candidate_edges[bisect.bisect_left(self.candidate_edges, start):
                                                   bisect.bisect_right(self.candidate_edges, last)])
            for candidate in sorted(candidates):
                trial = copy.deepcopy(self.state)
                results |= self._transfer(trial, self.position, transfer, kind, candidate)[0]
            outcome, touched, self.position = self._transfer(self.state, self.position, transfer, kind, effect)
            self.outcomes.append((results, touched))
            self.times.append((start, effect, max(start, hi)))
            previous = effect
        self._advance(self.state, self.position, float("inf"))

    def _transfer(self, state, position, transfer, kind, edge):
        """Carry out a transfer with access edge edge. Returns the set of
        possible (response, data, changed, effect) tuples, the lanes whose
        boundary inputs it changed, and the new event position."""
        datapath = self.datapath
        certain, possible = datapath.bus_sees_reset(kind, edge)
        refused = any(datapath.in_reset(t) for t in range(edge - 3, edge + 1))
        position = self._advance(state, position, edge - 1)
        target = decode(transfer.address, transfer.size, self.lanes)
        if transfer.write and target[0] in ("control", "freeze"):
            position = self._advance(state, position, edge)
        elif kind == "commit" and not refused:
            check = copy.deepcopy(state)
            if access(check, transfer, False, self.lanes)[0] == "OKAY":
                position = self._advance(state, position, edge + COMMIT_CHECK)
        before = state.signature()
        response, data, touched = access(state, transfer, refused, self.lanes)
        changed = state.signature() if state.signature() != before else None
        effect = (changed is not None, self._effect_key(state, changed))
        results = set()
        if not certain:
            results.add((response, data) + effect)
        if possible:
            results.add(("ERROR", None) + effect)
        return results, touched, position

    @staticmethod
    def _effect_key(state, changed):
        if changed is None:
            return None
        return (state.control, state.freeze, tuple(tuple(t) for t in state.shadow),
                tuple(state.checked), tuple(state.reject))

    def _advance(self, state, position, until):
        """Apply data-path events at edges <= until. Returns the new position."""
        while position < len(self.events) and self.events[position][0] <= until:
            time, _, kind, record = self.events[position]
            if kind == "reset":
                state.__init__(self.lanes)
            elif kind == "commit":
                state.last_sweep = record.sweep
                state.last_rdrop = record.rdrop
            else:
                for k in range(self.lanes):
                    if state.pending[k]:
                        state.committed[k] = state.checked[k]
                        state.pending[k] = False
                    state.frozen[k] = bool((state.freeze >> k) & 1)
                    if state is self.state:
                        self.configs[(record.index, k)] = (state.committed[k], state.frozen[k], state.control)
            position += 1
        return position


# whole block

class Outcome:
    def __init__(self):
        self.host_lines = []
        self.expected_lines = []
        self.commit_lines = []
        self.notes = []
        self.last_edge = 0
        self.results = {}


class Model:
    def __init__(self, constants=None):
        self.constants = constants or read_constants()
        self.lanes = self.constants["LANES"]
        self._transforms = {}
        self._gates = {}

    def bins(self, record):
        key = tuple(record.points)
        if key not in self._transforms:
            padded = list(record.points) + [(0, 0)] * (RECORD_POINTS - len(record.points))
            self._transforms[key] = numerics.forward_transform(padded)
        return self._transforms[key]

    def gate(self, record, start, shift):
        key = (tuple(record.points), start, shift)
        if key not in self._gates:
            self._gates[key] = numerics.gate_spectrum(self.bins(record), start, shift)
        return self._gates[key]

    def lane_output(self, record, lane, config):
        """Result words and spectrum words of one lane for one record."""
        entries, frozen, shift = config
        if frozen:
            return [], {}
        words, memory = [], {}
        for entry, start in entries:
            powers, (position, index, peak, zero) = self.gate(record, start, shift)
            words.append(result_word(record.sweep, lane, entry, position, peak, zero, index, start))
            for pair in range(numerics.GATE_POINTS // 2):
                memory[entry * 16 + pair] = powers[2 * pair] | (powers[2 * pair + 1] << 16)
        return words, memory

    def ready_edge(self, record, word):
        """Edge at which the lane's result for this word is ready: the last
        bin of the gate enters the lane's input register at boundary - 1 +
        start + 31."""
        start = word & 0x3FF
        return record.boundary - 1 + start + numerics.GATE_POINTS - 1 + LANE_PIPELINE

    def datapath(self, scenario):
        return Datapath(scenario, self.constants)

    def run(self, scenario, datapath=None):
        datapath = datapath or self.datapath(scenario)
        outcome = Outcome()
        outcome.datapath = datapath
        transfers = scenario.host
        windows = transfer_windows(transfers, self.lanes)
        self._check_hresetn(scenario, windows)
        early = World(datapath, transfers, windows, self.lanes, late=False)
        late = World(datapath, transfers, windows, self.lanes, late=True)
        worlds = (early, late)

        # lane outputs per record, with variants where the worlds differ
        outputs = {}
        for record in datapath.records:
            if record.killed:
                continue
            for k in range(self.lanes):
                pair = [self.lane_output(record, k, w.configs[(record.index, k)]) for w in worlds]
                frozen = [w.configs[(record.index, k)][1] for w in worlds]
                outputs[(record.index, k)] = (pair, frozen)
        self._check_straddles(datapath, transfers, windows, early, late)

        for record in datapath.records:
            if record.killed:
                outcome.notes.append(f"record committed at {record.commit} (sweep {record.sweep}) is cleared by rst_n")
                continue
            frozen_bits, mask = 0, 0
            lines = []
            for k in range(self.lanes):
                (words_a, _), (words_b, _) = outputs[(record.index, k)][0]
                frozen = outputs[(record.index, k)][1]
                if words_a == words_b and frozen[0] == frozen[1]:
                    lines += [f"R {record.sweep} {k} - {w:016x} {self.ready_edge(record, w)}" for w in words_a]
                    frozen_bits |= int(frozen[0]) << k
                else:
                    lines += [f"R {record.sweep} {k} a {w:016x} {self.ready_edge(record, w)}" for w in words_a]
                    lines += [f"R {record.sweep} {k} b {w:016x} {self.ready_edge(record, w)}" for w in words_b]
                    lines.append(f"F {record.sweep} {k} a {int(frozen[0])}")
                    lines.append(f"F {record.sweep} {k} b {int(frozen[1])}")
                    mask |= 1 << (39 + k)
                outcome.results[(record.sweep, record.commit, k)] = (words_a, words_b)
            if record.cut is not None:
                if mask:
                    raise ModelError(f"rst_n at {record.cut} cuts sweep {record.sweep}, which has two outcomes")
                lines.append(f"C {record.cut}")
                outcome.expected_lines += lines
                outcome.notes.append(f"rst_n at {record.cut} cuts the results of the record committed at "
                                     f"{record.commit} (sweep {record.sweep})")
                continue
            word = trailer_word(record.sweep, record.count, frozen_bits, record.rdrop, record.pdrop, record.pskip)
            lines.append(f"T {record.trailer_edge} {word:016x} {mask:016x}")
            outcome.expected_lines += lines
            outcome.commit_lines.append(f"commit {record.sweep} {record.commit}")
            outcome.last_edge = max(outcome.last_edge, record.trailer_edge)

        memories = self._memories(datapath, worlds, outputs)
        for number, transfer in enumerate(transfers):
            lo, hi, done = windows[number]
            outcome.last_edge = max(outcome.last_edge, done)
            if transfer.wait:
                outcome.host_lines.append((transfer, None, None))
                continue
            response, data = self._host_outcome(number, transfer, worlds, memories, datapath)
            outcome.host_lines.append((transfer, response, data))
        return outcome

    def _check_hresetn(self, scenario, windows):
        """No transfer may be in flight when hresetn falls. A transfer that
        starts after it rises is served."""
        for first, end in scenario.hclk_resets:
            if first == 0:
                continue
            low = hclk_to_clk(first) - hclk_to_clk(first) // 100 - 8
            for transfer, (lo, hi, done) in zip(scenario.host, windows):
                if transfer.edge < hclk_to_clk(end) - 1 and done >= low:
                    raise ModelError(f"{transfer} overlaps hresetn at hclk {first}..{end}")

    def _check_straddles(self, datapath, transfers, windows, early, late):
        """At most one uncertain host write may meet a lane's boundary."""
        for record in datapath.records:
            if record.killed:
                continue
            for k in range(self.lanes):
                straddles = []
                for number, transfer in enumerate(transfers):
                    if early.outcomes[number] is None:
                        continue
                    start, hi = effect_range(transfer, self.lanes, early.times[number][0], windows[number][1])
                    touched = early.outcomes[number][1] | late.outcomes[number][1]
                    if start < record.boundary <= hi and k in touched:
                        straddles.append(transfer)
                if len(straddles) > 1:
                    raise ModelError(f"lane {k} boundary {record.boundary}: several writes meet it: {straddles}")
                if straddles and straddles[0].address == ADDRESS_CONTROL:
                    raise ModelError(f"CONTROL write {straddles[0]} meets boundary {record.boundary}")

    def _memories(self, datapath, worlds, outputs):
        """Per world and lane, the spectrum writes as (first edge, last edge, words)."""
        result = []
        for index, world in enumerate(worlds):
            writes = {k: [] for k in range(self.lanes)}
            for record in datapath.records:
                if record.killed:
                    continue
                for k in range(self.lanes):
                    words, memory = outputs[(record.index, k)][0][index]
                    last = record.trailer_edge if record.cut is None else record.cut - 1
                    if memory:
                        writes[k].append((record.boundary, last, memory))
            result.append(writes)
        return result

    @staticmethod
    def _spectrum_word(writes, resets, lane, word, lo, hi):
        """The word as the host reads it anywhere in [lo, hi], or None."""
        value, when = None, None
        for first, last, memory in writes[lane]:
            if first <= hi and last >= lo:
                return None
            if last < lo and word in memory:
                value, when = memory[word], last
        if value is None or any(when < reset < lo for reset in resets):
            return None
        return value

    def _host_outcome(self, number, transfer, worlds, memories, datapath):
        results = set()
        for world in worlds:
            results |= world.outcomes[number][0]
        responses = {r[0] for r in results}
        effects = {r[3] for r in results if r[2]}
        if len(responses) > 1:
            if any(r[2] for r in results):
                raise ModelError(f"{transfer}: uncertain response with a state change")
            response = "ANY"
        else:
            response = responses.pop()
        if len(effects) > 1:
            raise ModelError(f"{transfer}: effect depends on its timing")
        if transfer.write:
            return response, None
        target = decode(transfer.address, transfer.size, self.lanes)
        if target is None:
            return response, None
        if target[0] == "spectrum":
            values = set()
            resets = [first for first, end in datapath.resets]
            for index, world in enumerate(worlds):
                start, effect, hi = world.times[number]
                lo = worlds[0].times[number][0]
                hi += ACKNOWLEDGE_DELAY["spectrum"]
                values.add(self._spectrum_word(memories[index], resets, target[1], target[2], lo, hi))
            value = values.pop() if len(values) == 1 else None
            return response, value
        data = {r[1] for r in results if r[0] == "OKAY"}
        return response, (data.pop() if len(data) == 1 else None)


# result words

def result_word(sweep, lane, entry, position, power, zero, index, start):
    return ((1 << 62) | (sweep << 54) | (lane << 52) | (entry << 47) | (position << 32)
            | (power << 16) | (zero << 15) | (index << 10) | start)


def trailer_word(sweep, count, frozen, rdrop, pdrop, pskip):
    return ((2 << 62) | (sweep << 54) | (count << 43) | (frozen << 39) | (rdrop << 35)
            | (pdrop << 23) | (pskip << 11))


def decode_result(word):
    return {
        "kind": word >> 62, "sweep": (word >> 54) & 0xFF, "lane": (word >> 52) & 3,
        "entry": (word >> 47) & 31, "position": (word >> 32) & 0x7FFF, "power": (word >> 16) & 0xFFFF,
        "zero": (word >> 15) & 1, "index": (word >> 10) & 31, "start": word & 0x3FF,
    }


def decode_trailer(word):
    return {
        "kind": word >> 62, "sweep": (word >> 54) & 0xFF, "count": (word >> 43) & 0x7FF,
        "frozen": (word >> 39) & 0xF, "rdrop": (word >> 35) & 0xF, "pdrop": (word >> 23) & 0xFFF,
        "pskip": (word >> 11) & 0xFFF,
    }
