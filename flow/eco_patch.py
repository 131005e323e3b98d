#!/usr/bin/env python3
"""Metal-only ECO: finds what the new netlist changes against the routed base layout, and maps it onto the layout's spare cells."""

import argparse
import hashlib
import json
import math
import os
import random
import re
import subprocess
import sys
from collections import defaultdict

REVISION = re.compile(r"^(?P<prefix>.*g_revision\[(?P<bit>\d+)\]\.u_bit)\.u_(?P<side>high|low)$")
SPARE = re.compile(r"^spare_(\d+)_(.+)_(\d+)$")
CLONE = re.compile(r"_clone\d+$")
HELD_LOW = ("scan_en", "scan_mode")
WIDTH = 4096
MASK = (1 << WIDTH) - 1


def plain(name):
    return name.replace("\\", "").strip()


def register_key(name):
    """A register's name without a fanout copy's suffix and the suffix that synthesis gives its cell."""
    return re.sub(r"\$_[A-Z0-9_]+?_$", "", CLONE.sub("", plain(name)))


# Liberty

def block_end(text, start):
    depth = 1
    for match in re.compile(r"[{}]").finditer(text, start):
        depth += 1 if match.group() == "{" else -1
        if depth == 0:
            return match.end()
    raise ValueError("unbalanced braces")


def parse_function(text):
    """A Liberty function as a tree: ('var', name), ('const', v), ('not', x), ('and'|'or'|'xor', [x..])."""
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!*+^()&|]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def expression():
        parts = [term()]
        while peek() in ("+", "|"):
            take()
            parts.append(term())
        return parts[0] if len(parts) == 1 else ("or", parts)

    def term():
        node = factor()
        while peek() in ("*", "&", "^") or (peek() is not None and peek() not in ("+", "|", ")")):
            operator = take() if peek() in ("*", "&", "^") else "*"
            right = factor()
            node = ("xor", [node, right]) if operator == "^" else ("and", [node, right])
        return node

    def factor():
        token = take()
        if token == "!":
            return ("not", factor())
        if token == "(":
            node = expression()
            take()
            return node
        if token in ("0", "1"):
            return ("const", int(token))
        return ("var", token)

    return expression()


def liberty_cells(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            body = text[match.end():block_end(text, match.end())]
            state = bool(re.search(r"\b(ff|latch|statetable|memory)\s*\(", body)) or "clock_gating_integrated_cell" in body
            cell = {"inputs": [], "outputs": {}, "state": state}
            for pin in re.finditer(r"\b(pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                pin_body = body[pin.end():block_end(body, pin.end())]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                if not direction:
                    continue
                if direction.group(1) == "input" and pin.group(2) not in cell["inputs"]:
                    cell["inputs"].append(pin.group(2))
                elif direction.group(1) == "output":
                    tree = parse_function(function.group(1)) if function and not state else None
                    cell["outputs"][pin.group(2)] = tree
            cells[match.group(1)] = cell
    return cells


def evaluate(tree, values):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return MASK if tree[1] else 0
    if kind == "not":
        return MASK ^ evaluate(tree[1], values)
    parts = [evaluate(part, values) for part in tree[1]]
    result = parts[0]
    for part in parts[1:]:
        result = result & part if kind == "and" else result | part if kind == "or" else result ^ part
    return result


def smt(tree, names):
    kind = tree[0]
    if kind == "var":
        return names[tree[1]]
    if kind == "const":
        return "true" if tree[1] else "false"
    if kind == "not":
        return f"(not {smt(tree[1], names)})"
    return f"({kind} {' '.join(smt(part, names) for part in tree[1])})"


def variables(tree):
    if tree[0] == "var":
        return {tree[1]}
    if tree[0] == "const":
        return set()
    if tree[0] == "not":
        return variables(tree[1])
    return set().union(*(variables(part) for part in tree[1]))


def verilog(tree, names):
    kind = tree[0]
    if kind == "var":
        return names[tree[1]]
    if kind == "const":
        return "1'b1" if tree[1] else "1'b0"
    if kind == "not":
        return f"~{verilog(tree[1], names)}"
    operator = {"and": " & ", "or": " | ", "xor": " ^ "}[kind]
    return "(" + operator.join(verilog(part, names) for part in tree[1]) + ")"


# Flat gate-level netlists

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$.\[\]]+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\((.*?)\)\s*(?=,|$)", re.S)


class Netlist:
    def __init__(self, path, cells):
        text = open(path).read()
        if text.startswith("//"):
            text = text[text.index("\n") + 1:]
        body = text[text.index(";") + 1:]
        self.cells = cells
        self.inputs, self.outputs = set(), set()
        for kind, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*(.*?);", body, re.M):
            for name in (part.strip() for part in names.split(",")):
                if width:
                    high, low = map(int, width[1:-1].split(":"))
                    bits = [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
                else:
                    bits = [name]
                (self.inputs if kind == "input" else self.outputs).update(bits)
        self.assigns = {plain(a): plain(b) for a, b in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", body, re.M)}
        self.instances = {}
        self.driver, self.loads = {}, defaultdict(list)
        for master, name, pins in INSTANCE.findall(body):
            if master in ("module", "input", "output", "wire", "assign", "endmodule"):
                continue
            name = plain(name)
            cell = cells.get(master)
            connections = {}
            for pin, net in PIN.findall(pins):
                net = net.strip()
                if not net:
                    continue
                if net.startswith("{"):
                    bits = [plain(bit) for bit in net[1:-1].split(",")]
                    for index, bit in enumerate(reversed(bits)):
                        connections[f"{pin}[{index}]"] = bit
                else:
                    connections[pin] = plain(net)
            self.instances[name] = (master, connections)
            for pin, net in connections.items():
                base_pin = pin.split("[")[0]
                output = base_pin in cell["outputs"] if cell else base_pin in cells.get("@macro_outputs", ()) or \
                    re.match(r"^(A_DOUT|B_DOUT|DOUT|Q)", base_pin)
                if output:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def is_state(self, name):
        cell = self.cells.get(self.instances[name][0])
        return cell is None or cell["state"]

    def resolve(self, net):
        seen = 0
        while net in self.assigns and seen < 16:
            net = self.assigns[net]
            seen += 1
        return net

    def source(self, net):
        """The boundary signal that a net carries, or None where logic drives it."""
        net = self.resolve(net)
        if net in ("1'b0", "1'h0"):
            return "const:0"
        if net in ("1'b1", "1'h1"):
            return "const:1"
        if net in self.inputs:
            return "const:0" if net in HELD_LOW else f"port:{net}"
        if net not in self.driver:
            return f"undriven:{net}"
        name, pin = self.driver[net]
        match = REVISION.match(name)
        if match:
            return f"revision:{match.group('bit')}"
        master = self.instances[name][0]
        cell = self.cells.get(master)
        if cell is not None and not cell["state"] and not cell["inputs"]:
            return "const:1" if cell["outputs"][pin] == ("const", 1) else "const:0"
        if self.is_state(name):
            return f"cell:{register_key(name)}/{pin}"
        return None

    def logic(self, net):
        """The driver of a logic net: its output function and the nets of its inputs."""
        net = self.resolve(net)
        name, pin = self.driver[net]
        master, connections = self.instances[name]
        tree = self.cells[master]["outputs"][pin]
        return name, tree, {variable: connections[variable] for variable in sorted(variables(tree))}

    def compare_points(self, skip_spares=True):
        """Every input pin of a register, clock gate or macro but clocks and scan pins, and every output port."""
        points = {}
        for name, (master, connections) in self.instances.items():
            if not self.is_state(name) or REVISION.match(name) or CLONE.search(name):
                continue
            if skip_spares and SPARE.match(name):
                continue
            cell = self.cells.get(master)
            for pin, net in connections.items():
                base_pin = pin.split("[")[0]
                if base_pin in ("CLK", "SCD", "SCE", "A_CLK", "B_CLK"):
                    continue
                if cell is not None and base_pin not in cell["inputs"]:
                    continue
                if cell is None and (name, pin) not in self.loads.get(net, []):
                    continue
                points[f"{register_key(name)}/{pin}"] = net
        for port in self.outputs:
            if not port.startswith("scan_out"):
                points[f"port:{port}"] = port
        return points


# Scope: the logic that the changed RTL files describe

def git(arguments):
    """Output of a git command in the checkout; the stage stops where git cannot answer."""
    try:
        result = subprocess.run(["git"] + arguments, capture_output=True, text=True)
    except OSError as error:
        sys.exit(f"eco: FAIL: git cannot run ({error}), so the changed RTL is unknown")
    if result.returncode != 0:
        sys.exit(f"eco: FAIL: git {' '.join(arguments[:2])} failed, so the changed RTL is unknown: {result.stderr.strip()}")
    return result.stdout


def rtl_scope(rtl_files, base_commit, top="ofdr"):
    """Instance paths whose own logic a changed file describes, each with the
    paths of its children, whose logic is its own only if they change too."""
    changed = git(["diff", "--name-only", base_commit, "--"] + rtl_files).split()
    if not changed:
        sys.exit(f"eco: FAIL: no RTL file differs from {base_commit}, so the change has no scope")
    bodies, children = {}, defaultdict(list)
    for path in rtl_files:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", open(path).read(), flags=re.S)
        for match in re.finditer(r"\b(module|package)\s+(\w+)(.*?)\bend(module|package)\b", text, re.S):
            bodies[match.group(2)] = (path, match.group(1), match.group(3))
    for name, (path, kind, body) in bodies.items():
        for other in bodies:
            pattern = rf"\b{other}\s*(?:#\s*\((?:[^()]|\([^()]*\))*\))?\s*(\w+)\s*\("
            for match in re.finditer(pattern, body):
                children[name].append((other, match.group(1)))
    modules = set()
    for path in changed:
        for name, (file, kind, body) in bodies.items():
            if file != path:
                continue
            if kind == "module":
                modules.add(name)
                continue
            # a package counts through the modules that use what changed in it
            diff = git(["diff", "-U0", base_commit, "--", path])
            names = set()
            for line in diff.splitlines():
                if line[:1] in "+-" and not line.startswith(("+++", "---")):
                    names.update(re.findall(r"\b(?:localparam|parameter|typedef)\b[^=;]*?\b(\w+)\s*(?:=|;)", line))
            for module, (other_file, other_kind, other_body) in bodies.items():
                if other_kind == "module" and any(re.search(rf"\b{word}\b", other_body) for word in names):
                    modules.add(module)
    scopes = []

    def visit(module, pattern):
        inner = [child_pattern(pattern, instance) for child, instance in children[module]]
        if module in modules:
            scopes.append((pattern, inner))
        for (child, instance), nested in zip(children[module], inner):
            visit(child, nested)
    visit(top, "")
    return changed, sorted(modules), scopes


def child_pattern(pattern, instance):
    """A regular expression for an instance's path, generate blocks allowed in front of it."""
    return (pattern + r"\." if pattern else "") + r"(?:\w+\[\d+\]\.)*" + re.escape(instance) + r"(?:\[\d+\])?"


def in_scope(key, scopes):
    """A point belongs to a scope when its name lies below the scope's path
    and below none of its children's."""
    if key.startswith("port:"):
        return any(pattern == "" for pattern, inner in scopes)
    name = key.rsplit("/", 1)[0]
    for pattern, inner in scopes:
        if pattern and not re.match(pattern + r"\.", name):
            continue
        if not any(re.match(child + r"\.", name) for child in inner):
            return True
    return False


# Structure and simulation

def topological(netlist, roots, known=()):
    """Logic nets behind the roots, each after the nets it reads, leaving out known ones."""
    order, state = [], {}
    for root in roots:
        stack = [(root, False)]
        while stack:
            net, done = stack.pop()
            net = netlist.resolve(net)
            if done:
                if state.get(net) != 2:
                    state[net] = 2
                    order.append(net)
                continue
            if net in state or net in known or netlist.source(net) is not None:
                continue
            state[net] = 1
            stack.append((net, True))
            for input_net in netlist.logic(net)[2].values():
                if netlist.resolve(input_net) not in state:
                    stack.append((input_net, False))
    return order


def cone_hash(netlist, net, memo):
    net = netlist.resolve(net)
    if net in memo:
        return memo[net]
    for current in topological(netlist, [net], memo):
        name, tree, inputs = netlist.logic(current)
        if tree[0] == "var":
            memo[current] = memo_or_source(netlist, inputs[tree[1]], memo)
            continue
        if tree[0] == "not" and tree[1][0] == "var":
            inner = memo_or_source(netlist, inputs[tree[1][1]], memo)
            memo[current] = inner[1:] if inner.startswith("!") else "!" + inner
            continue
        parts = [repr(tree)] + [f"{pin}={memo_or_source(netlist, input_net, memo)}" for pin, input_net in sorted(inputs.items())]
        memo[current] = hashlib.sha1("|".join(parts).encode()).hexdigest()
    return memo_or_source(netlist, net, memo)


def memo_or_source(netlist, net, memo):
    net = netlist.resolve(net)
    source = netlist.source(net)
    return source if source is not None else memo[net]


class Values:
    """Random words for every boundary signal, shared by both designs."""

    def __init__(self, seed=1):
        self.random = random.Random(seed)
        self.words = {}

    def of(self, source):
        if source == "const:0" or source.startswith("undriven:"):
            return 0
        if source == "const:1":
            return MASK
        if source not in self.words:
            self.words[source] = self.random.getrandbits(WIDTH)
        return self.words[source]


def simulate(netlist, roots, values, memo):
    for net in topological(netlist, roots, memo):
        name, tree, inputs = netlist.logic(net)
        memo[net] = evaluate(tree, {pin: word(netlist, input_net, values, memo) for pin, input_net in inputs.items()})


def word(netlist, net, values, memo):
    net = netlist.resolve(net)
    source = netlist.source(net)
    return values.of(source) if source is not None else memo[net]


# Proofs, by Z3 on a batch of queries

class Prover:
    def __init__(self, work):
        self.work = work
        self.lines = []
        self.defined = set()
        self.nets = {}
        self.queries = []

    def name(self, design, netlist, net):
        net = netlist.resolve(net)
        source = netlist.source(net)
        if source is not None:
            if source in ("const:0", "const:1") or source.startswith("undriven:"):
                return "true" if source == "const:1" else "false"
            key = "v|" + source
        else:
            key = f"{design}|{net}"
        symbol = "|" + key.replace("|", "!").replace("\\", "") + "|"
        if key not in self.defined:
            self.defined.add(key)
            if source is not None:
                self.lines.append(f"(declare-const {symbol} Bool)")
            else:
                known = self.nets.setdefault(design, set())
                for current in topological(netlist, [net], known):
                    current_key = f"{design}|{current}"
                    known.add(current)
                    self.defined.add(current_key)
                    name, tree, inputs = netlist.logic(current)
                    names = {pin: self.name(design, netlist, input_net) for pin, input_net in inputs.items()}
                    current_symbol = "|" + current_key.replace("|", "!").replace("\\", "") + "|"
                    self.lines.append(f"(define-fun {current_symbol} () Bool {smt(tree, names)})")
        return symbol

    def ask(self, formula):
        """Queues a query that holds when the formula can never be true; returns its index."""
        self.queries.append(formula)
        return len(self.queries) - 1

    def model(self, formula, symbols):
        """Values of the symbols in a state where the formula holds, or None where it never does."""
        path = os.path.join(self.work, f"proof_{len(os.listdir(self.work))}.smt2")
        with open(path, "w") as handle:
            handle.write("\n".join(self.lines) + "\n")
            handle.write(f"(assert {formula})\n(check-sat)\n(get-value ({' '.join(symbols)}))\n")
        result = subprocess.run(["z3", "-smt2", path], capture_output=True, text=True)
        lines = result.stdout.split("\n", 1)
        if lines[0].strip() == "unsat":
            return None
        if lines[0].strip() != "sat":
            sys.exit(f"eco: the prover failed on {path}: {result.stdout[-300:]}")
        found = dict(re.findall(r"\((\|[^|]*\|)\s+(true|false)\)", lines[1]))
        return {symbol: found.get(symbol) == "true" for symbol in symbols}

    def run(self):
        path = os.path.join(self.work, f"proof_{len(os.listdir(self.work))}.smt2")
        with open(path, "w") as handle:
            handle.write("\n".join(self.lines) + "\n")
            for formula in self.queries:
                handle.write(f"(push)\n(assert {formula})\n(check-sat)\n(pop)\n")
        result = subprocess.run(["z3", "-smt2", path], capture_output=True, text=True)
        answers = result.stdout.split()
        if result.returncode != 0 or len(answers) != len(self.queries) or any(a not in ("sat", "unsat") for a in answers):
            sys.exit(f"eco: the prover failed on {path}: {result.stdout[-300:]} {result.stderr[-300:]}")
        self.queries = []
        return [answer == "unsat" for answer in answers]


# The base layout's places and loads, from its DEF

def read_places(path):
    places, scale = {}, 1000.0
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            if line.startswith("COMPONENTS"):
                break
        text = []
        for line in handle:
            if line.startswith("END COMPONENTS"):
                break
            text.append(line)
    for match in re.finditer(r"^\s*- (\S+) (\S+).*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", "".join(text), re.M | re.S):
        places[plain(match.group(1))] = (int(match.group(3)) / scale, int(match.group(4)) / scale, match.group(2))
    return places


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("stage", choices=("find", "apply"))
    parser.add_argument("--base-layout", required=True, help="the routed base layout's netlist")
    parser.add_argument("--base-def", required=True, help="the routed base layout")
    parser.add_argument("--new", required=True, help="the new RTL, synthesized")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--settings", required=True, help="the flow's settings, for the spare mix")
    parser.add_argument("--work", required=True)
    parser.add_argument("--fanout", type=int, default=8, help="the kit's fanout limit")
    parser.add_argument("--rtl", nargs="+", help="the RTL files, in compile order")
    parser.add_argument("--base-commit", help="the commit of the base layout's RTL")
    parser.add_argument("--reach", type=float, default=250.0, help="longest connection that a spare gate drives, in um")
    parser.add_argument("--buffer-reach", type=float, default=800.0, help="longest connection that a spare buffer drives, in um")
    options = parser.parse_args()
    os.makedirs(options.work, exist_ok=True)

    cells = liberty_cells(options.liberty)
    print("eco: reading the netlists", flush=True)
    new = Netlist(options.new, cells)
    layout = Netlist(options.base_layout, cells)
    if options.stage == "find":
        return find(layout, new, options)
    return apply(layout, new, cells, options)


def find(layout, new, options):
    report = {}

    # Revision bits whose driving tie cell differs
    def revision(netlist):
        used = {}
        for name, (master, connections) in netlist.instances.items():
            match = REVISION.match(name)
            if match:
                net = next(iter(connections.values()), None)
                if net and netlist.loads.get(net):
                    used[int(match.group("bit"))] = match.group("side")
        return used
    layout_revision, new_revision = revision(layout), revision(new)
    if sorted(layout_revision) != sorted(new_revision) or len(new_revision) != 8:
        sys.exit(f"eco: revision bits differ in number: layout {sorted(layout_revision)}, new {sorted(new_revision)}")
    report["revision"] = {
        "base": sum(1 << bit for bit, side in layout_revision.items() if side == "high"),
        "new": sum(1 << bit for bit, side in new_revision.items() if side == "high"),
        "flips": sorted(bit for bit in new_revision if new_revision[bit] != layout_revision[bit])}

    # Scope: the points that the changed RTL files describe
    if not options.base_commit or not options.rtl:
        sys.exit("eco: FAIL: the base layout's commit and the RTL files must be given")
    git(["rev-parse", "--verify", "--quiet", options.base_commit + "^{commit}"])
    changed_files, modules, scopes = rtl_scope(options.rtl, options.base_commit)
    new_points, layout_points = new.compare_points(), layout.compare_points()
    scope = [key for key in sorted(new_points) if key in layout_points and in_scope(key, scopes)]
    added = sorted(key for key in new_points if key not in layout_points)
    removed = sorted(key for key in layout_points if key not in new_points)
    print(f"eco: {', '.join(changed_files)} differ from {options.base_commit}; modules {', '.join(modules)}", flush=True)
    print(f"eco: {len(new_points)} compare points, {len(scope)} in the changed modules, {len(added)} added, "
          f"{len(removed)} removed", flush=True)
    report["rtl_files"], report["modules"] = changed_files, modules
    if removed or any(not in_scope(key, scopes) for key in added):
        for key in removed + [key for key in added if not in_scope(key, scopes)]:
            print(f"eco: FAIL: point {key} is removed, or added outside the changed modules")
        sys.exit(1)

    # Proof of each point in scope against the layout's own logic
    prover = Prover(options.work)
    for key in scope:
        a = prover.name("layout", layout, layout_points[key])
        b = prover.name("new", new, new_points[key])
        prover.ask(f"(xor {a} {b})")
    equal = prover.run() if scope else []
    changed = [key for key, same in zip(scope, equal) if not same]
    print(f"eco: {len(scope)} points proved against the layout, {len(changed)} changed", flush=True)

    # Signatures of the layout's nets, to find nets that the new logic can reuse
    values = Values()
    layout_words, new_words = {}, {}
    roots = [new_points[key] for key in changed + added] + \
        [net for key in added for net in new.instances[next(name for name in new.instances
                                                           if register_key(name) == key.rsplit("/", 1)[0])][1].values()]
    simulate(new, roots, values, new_words)
    simulate(layout, list(layout_points.values()), values, layout_words)
    outside = [key for key in new_points if key in layout_points and key not in scope]
    simulate(new, [new_points[key] for key in outside], values, new_words)
    differing = [key for key in outside if word(layout, layout_points[key], values, layout_words)
                 != word(new, new_points[key], values, new_words)]
    print(f"eco: {len(outside)} points outside the changed modules simulated on {WIDTH} random states, "
          f"{len(differing)} differ", flush=True)
    report["outside"] = {"points": len(outside), "differ": differing[:20]}
    if differing:
        for key in differing[:20]:
            print(f"eco: FAIL: {key} differs outside the changed modules")
        sys.exit(1)
    by_word = defaultdict(list)
    for net, value in layout_words.items():
        by_word[value].append(net)
    boundary_nets = defaultdict(list)
    for net in sorted(set(layout.driver) | layout.inputs):
        source = layout.source(net)
        if source is not None and not source.startswith("const"):
            boundary_nets[source].append(net)

    new_boundary = {}
    for net in new.driver:
        source = new.source(net)
        if source is not None:
            new_boundary.setdefault(source, net)

    def equal_nets(net):
        """Layout nets that carry the same function as a net of the new netlist, proved."""
        source = new.source(net)
        if source is not None and source.startswith(("const", "undriven")):
            return [], source
        value = values.of(source) if source is not None else new_words[new.resolve(net)]
        candidates = list(dict.fromkeys(boundary_nets.get(source, []) + by_word.get(value, [])))
        if value in (0, MASK) or not candidates:
            return [], source
        candidates = candidates[:16]
        proofs = [prover.ask(f"(xor {prover.name('layout', layout, candidate)} {prover.name('new', new, net)})")
                  for candidate in candidates]
        answers = prover.run()
        return [candidate for candidate, proof in zip(candidates, proofs) if answers[proof]], source

    # Changed points: old | (new signals & fewest proved literals) where
    # that form holds, so the old logic stays and the patch stays small
    rectified, cones = {}, {}
    for key in changed:
        old_net, new_net = layout_points[key], new_points[key]
        old = prover.name("layout", layout, old_net)
        target = prover.name("new", new, new_net)
        cone_nets = topological(new, [new_net])
        fresh = sorted({new.source(input_net) for current in cone_nets for input_net in new.logic(current)[2].values()
                        if (new.source(input_net) or "").startswith(("cell:", "port:"))
                        and not boundary_nets.get(new.source(input_net))})
        if not fresh:
            cones[key] = None
            continue
        candidates = topological(layout, [old_net])[::-1][:400]
        growing = f"(and {target} (not {old}))"
        proofs = [(net, polarity, prover.ask(f"(and {growing} (not {prover.name('layout', layout, net)}))" if polarity
                                             else f"(and {growing} {prover.name('layout', layout, net)})"))
                  for net in candidates for polarity in (True, False)]
        proofs_fresh = [prover.ask(f"(and {growing} (not {prover.name('new', new, new_boundary[source])}))")
                        for source in fresh]
        answers = prover.run()
        implied = [(net, polarity) for net, polarity, proof in proofs if answers[proof]]
        print(f"eco: {key}: {len(implied)} literals of {len(candidates)} layout nets implied by the new term, "
              f"new signals {'implied' if all(answers[proof] for proof in proofs_fresh) else 'not implied'}", flush=True)
        if not all(answers[proof] for proof in proofs_fresh):
            cones[key] = None
            continue

        # literals added one at a time, each one false in a state where the
        # form still differs from the new logic
        fresh_symbols = [prover.name("new", new, new_boundary[source]) for source in fresh]
        symbols = {literal: prover.name("layout", layout, literal[0]) for literal in implied}
        simulate(layout, [net for net, polarity in implied], values, layout_words)
        literals, found = [], False
        for step in range(8):
            terms = fresh_symbols + [symbols[literal] if literal[1] else f"(not {symbols[literal]})" for literal in literals]
            product = terms[0] if len(terms) == 1 else f"(and {' '.join(terms)})"
            state = prover.model(f"(xor {target} (or {old} {product}))", sorted(set(symbols.values())))
            if state is None:
                found = True
                break
            killers = [literal for literal in implied if literal not in literals and state[symbols[literal]] != literal[1]]
            if not killers:
                break
            best = min(killers, key=lambda literal: bin(word(layout, literal[0], values, layout_words)
                                                      if literal[1] else MASK ^ word(layout, literal[0], values, layout_words)).count("1"))
            literals.append(best)
        for literal in list(literals) if found else []:
            trial = [other for other in literals if other != literal]
            terms = fresh_symbols + [symbols[other] if other[1] else f"(not {symbols[other]})" for other in trial]
            product = terms[0] if len(terms) == 1 else f"(and {' '.join(terms)})"
            prover.ask(f"(xor {target} (or {old} {product}))")
            if prover.run()[0]:
                literals = trial
        if found:
            rectified[key] = {"old": old_net, "fresh": fresh, "literals": literals}
        else:
            cones[key] = None

    # Everything else is rebuilt from the new netlist, cut at nets that the
    # layout already carries
    gates, cuts, outputs = {}, {}, {}
    for key in [key for key in added if not key.endswith(("/RESET_B", "/SET_B"))] + \
            [key for key in changed if key not in rectified]:
        net = new.resolve(new_points[key])
        outputs[key] = net
        pending = [net]
        while pending:
            current = new.resolve(pending.pop())
            if current in gates or current in cuts:
                continue
            source = new.source(current)
            nets = []
            if source is not None or current != net:
                nets, source = equal_nets(current)
            if source is not None or nets:
                cuts[current] = {"source": source, "nets": nets}
                continue
            name, tree, inputs = new.logic(current)
            gates[current] = (name, tree, inputs)
            pending.extend(inputs.values())
    unknown = [net for net, cut in cuts.items() if not cut["nets"] and not (cut["source"] or "").startswith("cell:")]
    new_cells = sorted({cut["source"].split(":", 1)[1].rsplit("/", 1)[0] for cut in cuts.values()
                        if (cut["source"] or "").startswith("cell:") and not cut["nets"]}
                       | {key.rsplit("/", 1)[0] for key in added if not key.startswith("port:")})
    for key in rectified.values():
        for source in key["fresh"]:
            if source.startswith("cell:"):
                new_cells = sorted(set(new_cells) | {source.split(":", 1)[1].rsplit("/", 1)[0]})
    if unknown:
        for net in unknown:
            print(f"eco: FAIL: no source in the layout for {net} ({cuts[net]['source']})")
        sys.exit(1)

    report.update({"points": len(new_points), "scope": len(scope), "changed": changed, "added": added,
                   "rectified": {key: {"old": value["old"], "fresh": value["fresh"], "literals": value["literals"]}
                                 for key, value in rectified.items()},
                   "gates": len(gates), "new_registers": new_cells})

    # The patch as plain logic: inputs are layout nets or new registers,
    # outputs the points
    ports, lines, wires = {}, [], {}

    def port(text):
        if text not in ports:
            ports[text] = "p" + str(len(ports)) + "_" + re.sub(r"\W", "_", text)[-40:]
        return ports[text]

    def wire(net):
        net = new.resolve(net)
        if net in cuts:
            cut = cuts[net]
            return port("net:" + cut["nets"][0]) if cut["nets"] else port(cut["source"])
        if net not in wires:
            wires[net] = f"w{len(wires)}"
        return wires[net]

    inputs_used = {}
    for net, (name, tree, pins) in gates.items():
        lines.append(f"  assign {wire(net)} = {verilog(tree, {pin: wire(value) for pin, value in pins.items()})};")
    point_ports = {}
    for key, net in outputs.items():
        point_ports[key] = "o_" + re.sub(r"\W", "_", key)
        lines.append(f"  assign {point_ports[key]} = {wire(net)};")
    for key, value in rectified.items():
        point_ports[key] = "o_" + re.sub(r"\W", "_", key)
        terms = [port(source) for source in value["fresh"]] + \
            [("" if polarity else "~") + port("net:" + net) for net, polarity in value["literals"]]
        lines.append(f"  assign {point_ports[key]} = {port('net:' + value['old'])} | ({' & '.join(terms)});")
    with open(os.path.join(options.work, "patch.v"), "w") as handle:
        handle.write("// the ECO's new logic between nets of the base layout\n")
        handle.write(f"module eco_patch ({', '.join(list(ports.values()) + list(point_ports.values()))});\n")
        for name in ports.values():
            handle.write(f"  input {name};\n")
        for name in point_ports.values():
            handle.write(f"  output {name};\n")
        for name in wires.values():
            handle.write(f"  wire {name};\n")
        handle.write("\n".join(lines) + "\nendmodule\n")

    # Layout nets that carry the same signal as a layout net, proved: the
    # repair's buffer copies of a literal
    def layout_copies(net):
        net = layout.resolve(net)
        if net not in layout_words:
            simulate(layout, [net], values, layout_words)
        candidates = [other for other in by_word.get(layout_words[net], []) if other != net][:15]
        proofs = [prover.ask(f"(xor {prover.name('layout', layout, net)} {prover.name('layout', layout, other)})")
                  for other in candidates]
        answers = prover.run() if proofs else []
        return [net] + [other for other, proof in zip(candidates, proofs) if answers[proof]]

    # Equal layout nets of every input, so the edits can pick a copy
    report["inputs"] = {}
    for text, name in ports.items():
        if text.startswith("net:"):
            net = text[4:]
            source = layout.source(net)
            equal = boundary_nets.get(source, [net]) if source is not None else [net]
            if source is None:
                cut = next((cut for cut in cuts.values() if cut["nets"] and cut["nets"][0] == net), None)
                equal = cut["nets"] if cut else layout_copies(net)
            report["inputs"][name] = {"nets": equal}
        else:
            report["inputs"][name] = {"register": text.split(":", 1)[1].rsplit("/", 1)[0], "pin": text.rsplit("/", 1)[1]}
    report["outputs"] = {}
    for key, name in point_ports.items():
        register, pin = key.rsplit("/", 1)
        report["outputs"][name] = {"point": key, "register": register, "pin": pin,
                                   "new": key in added}

    # A new register's other pins: its clock must be the free-running clock,
    # which a spare flip-flop already has, and its reset a net of the layout
    report["register_pins"] = {}
    for register in new_cells:
        name = next(name for name in new.instances if register_key(name) == register)
        master, connections = new.instances[name]
        pins = {}
        for pin, net in connections.items():
            if pin in ("D", "Q") or pin.startswith("Q"):
                continue
            if pin == "CLK":
                if new.source(net) != "port:clk":
                    sys.exit(f"eco: FAIL: new register {register} is not clocked by clk")
                continue
            nets, source = equal_nets(net)
            if source in ("const:1", "const:0"):
                pins[pin] = {"const": int(source[-1])}
            elif nets:
                pins[pin] = {"nets": nets}
            else:
                sys.exit(f"eco: FAIL: no layout net for {register}/{pin}")
        report["register_pins"][register] = {"master": master, "pins": pins}

    json.dump(report, open(os.path.join(options.work, "changes.json"), "w"), indent=1)
    print(f"eco: revision {report['revision']['base']} to {report['revision']['new']}; {len(changed)} changed "
          f"({len(rectified)} kept as old | new), {len(added)} added; {len(gates)} gates to rebuild, "
          f"{len(new_cells)} new registers, {len(ports)} patch inputs")
    for key in changed:
        print(f"eco: changed {key}" + (f", old | ({len(rectified[key]['fresh'])} new & {len(rectified[key]['literals'])} literals)"
                                       if key in rectified else ""))
    for key in added:
        print(f"eco: added {key}")
    return 0


def apply(layout, new, cells, options):
    report = json.load(open(os.path.join(options.work, "changes.json")))
    mapped = Netlist(os.path.join(options.work, "mapped.v"), cells)
    places = read_places(options.base_def)
    edits, counts, touched = [], defaultdict(int), set()
    fanout = options.fanout

    def at(name):
        x, y, master = places[name]
        return (x, y)

    def distance(a, b):
        return abs(a[0] - b[0]) + abs(a[1] - b[1])

    def centre(points):
        points = list(points)
        return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    def driver_place(net):
        net = layout.resolve(net)
        if net in layout.driver:
            return at(layout.driver[net][0])
        return None

    # Free spares by kind: every signal input still on a tie of its cluster
    free = defaultdict(list)
    for name, (master, connections) in layout.instances.items():
        match = SPARE.match(name)
        if not match or master in ("sg13g2_tielo", "sg13g2_tiehi"):
            continue
        tied = all(connections.get(pin, "").startswith(f"spare_{match.group(1)}_tie")
                   for pin in cells[master]["inputs"] if pin not in ("CLK", "SCD", "SCE"))
        if tied:
            free[master].append(name)

    def take(master, target):
        if not free[master]:
            sys.exit(f"eco: FAIL: no free spare {master} left")
        best = min(free[master], key=lambda name: distance(at(name), target))
        free[master].remove(best)
        counts[master] += 1
        edits.append(f"eco_free {{{best}}}")
        return best

    loads = {net: len(pins) for net, pins in layout.loads.items()}

    def connect(inst, pin, net):
        edits.append(f"eco_connect {{{inst}}} {pin} {{{net}}}")
        touched.add(net)
        loads[net] = loads.get(net, 0) + 1

    # Each patch net: its driver (a spare pin, or layout nets to choose from)
    # and its loads (spare pins or register pins of the layout)
    outputs = {port: info for port, info in report["outputs"].items()}
    gate_of = {}
    for name, (master, connections) in mapped.instances.items():
        for pin, net in connections.items():
            if pin in cells[master]["outputs"]:
                gate_of[net] = name

    # New registers on spare flip-flops, next to the layout nets that feed their logic
    registers = {}
    for register, info in report["register_pins"].items():
        sources = []
        for port, input_info in report["inputs"].items():
            pass
        d_port = next(port for port, output in outputs.items() if output["register"] == register and output["pin"] == "D")
        cone_inputs = set()
        stack = [mapped.resolve(d_port)]
        while stack:
            net = stack.pop()
            if net in gate_of:
                master, connections = mapped.instances[gate_of[net]]
                stack.extend(connections[pin] for pin in cells[master]["inputs"])
            elif net in report["inputs"] and "nets" in report["inputs"][net]:
                cone_inputs.add(net)
        points = [driver_place(report["inputs"][port]["nets"][0]) for port in cone_inputs]
        points = [point for point in points if point]
        target = centre(points) if points else at(next(iter(free["sg13g2_sdfrbpq_1"])))
        registers[register] = take("sg13g2_sdfrbpq_1", target)
    register_q = {}
    for register, spare in registers.items():
        q = layout.instances[spare][1]["Q"]
        register_q[register] = q

    # Gates, outputs first: each spare nearest to what it feeds
    position, spare_of = {}, {}
    sink_places = defaultdict(list)
    for port, output in outputs.items():
        if output["new"]:
            place = at(registers[output["register"]])
        else:
            place = at(next(name for name in layout.instances if register_key(name) == output["register"]
                            and not CLONE.search(name)))
        sink_places[mapped.resolve(port)].append(place)
    order = topological(mapped, [mapped.resolve(port) for port in outputs])
    for net in reversed(order):
        name = gate_of[net]
        master, connections = mapped.instances[name]
        target = centre(sink_places[net]) if sink_places[net] else centre(position.values())
        spare = take(master, target)
        spare_of[name] = spare
        position[name] = at(spare)
        for pin in cells[master]["inputs"]:
            sink_places[mapped.resolve(connections[pin])].append(at(spare))

    # The pins that each patch net reaches
    sinks = defaultdict(list)
    for name, (master, connections) in mapped.instances.items():
        for pin in cells[master]["inputs"]:
            sinks[mapped.resolve(connections[pin])].append((spare_of[name], pin))
    for port, output in outputs.items():
        if output["new"]:
            sinks[mapped.resolve(port)].append((registers[output["register"]], "D"))
        else:
            register = next(name for name in layout.instances if register_key(name) == output["register"] and not CLONE.search(name))
            sinks[mapped.resolve(port)].append((register, output["pin"]))

    # Far loads through spare buffers, one every reach along the way
    def drive(source_place, net, pins):
        far = [pin for pin in pins if distance(source_place, at(pin[0])) > options.reach]
        near = [pin for pin in pins if pin not in far]
        for inst, pin in near:
            connect(inst, pin, net)
        if not far:
            return
        target = centre(at(inst) for inst, pin in far)
        steps = max(1, int(math.ceil(distance(source_place, target) / options.buffer_reach)))
        current_net, current_place = net, source_place
        for step in range(1, steps + 1):
            share = (step - 1) / steps
            waypoint = (source_place[0] + (target[0] - source_place[0]) * share,
                        source_place[1] + (target[1] - source_place[1]) * share)
            buffer = take("sg13g2_buf_4", waypoint)
            counts["buffers for long connections"] += 1
            connect(buffer, "A", current_net)
            current_net, current_place = f"eco_{buffer}_X", at(buffer)
            connect(buffer, "X", current_net)
            loads[current_net] -= 1
        for inst, pin in far:
            connect(inst, pin, current_net)

    for net, pins in sinks.items():
        if net in gate_of:
            spare = spare_of[gate_of[net]]
            master = layout.instances[spare][0]
            output = next(pin for pin in cells[master]["outputs"])
            new_net = f"eco_{spare}_{output}"
            connect(spare, output, new_net)
            loads[new_net] -= 1
            drive(at(spare), new_net, pins)
        elif net in report["inputs"]:
            info = report["inputs"][net]
            if "register" in info:
                q = register_q[info["register"]]
                drive(at(registers[info["register"]]), q, pins)
                continue
            # a copy with room under the fanout limit, nearest to the loads
            target = centre(at(inst) for inst, pin in pins)
            choices = [candidate for candidate in info["nets"] if loads.get(candidate, 0) + len(pins) <= fanout]
            if not choices:
                sys.exit(f"eco: FAIL: every copy of {info['nets'][0]} has {fanout} loads or more")
            chosen = min(choices, key=lambda candidate: distance(driver_place(candidate) or target, target))
            drive(driver_place(chosen) or target, chosen, pins)
        else:
            sys.exit(f"eco: FAIL: patch net {net} has no driver")

    # Points whose old input goes: a changed register pin leaves its old net
    for port, output in outputs.items():
        if not output["new"]:
            register = next(name for name in layout.instances if register_key(name) == output["register"] and not CLONE.search(name))
            old = layout.instances[register][1][output["pin"]]
            touched.add(old)
            edits.insert(0, f"eco_disconnect {{{register}}} {output['pin']}")

    # New registers' other pins
    for register, info in report["register_pins"].items():
        spare = registers[register]
        for pin, value in info["pins"].items():
            if "const" in value:
                sys.exit(f"eco: FAIL: {register}/{pin} is tied to {value['const']}, which the spare cannot take")
            choices = [candidate for candidate in value["nets"] if loads.get(candidate, 0) < fanout]
            if not choices:
                sys.exit(f"eco: FAIL: every copy of {register}/{pin}'s net has {fanout} loads")
            chosen = min(choices, key=lambda candidate: distance(driver_place(candidate) or at(spare), at(spare)))
            drive(driver_place(chosen) or at(spare), chosen, [(spare, pin)])

    # Revision bits: the bit's loads move from one tie cell's net to the other's
    for bit in report["revision"]["flips"]:
        cells_of_bit = {REVISION.match(name).group("side"): name for name in layout.instances
                        if REVISION.match(name) and int(REVISION.match(name).group("bit")) == bit}
        nets = {side: next(iter(layout.instances[name][1].values())) for side, name in cells_of_bit.items()}
        source = "low" if layout.loads.get(nets["low"]) else "high"
        target = "high" if source == "low" else "low"
        edits.append(f"eco_move_loads {{{nets[source]}}} {{{nets[target]}}}")
        touched.update(nets.values())
        counts["revision bits flipped"] += 1

    # Free spares' tie nets lose loads and must be routed again
    for line in edits:
        if line.startswith("eco_free"):
            spare = line.split("{")[1].rstrip("}")
            master, connections = layout.instances[spare]
            for pin in cells[master]["inputs"]:
                if pin not in ("CLK", "SCD", "SCE") and pin in connections:
                    touched.add(connections[pin])

    over = [net for net in touched if loads.get(net, 0) > fanout]
    if over:
        sys.exit(f"eco: FAIL: {len(over)} nets over {fanout} loads, such as {over[0]}")
    with open(os.path.join(options.work, "patch.tcl"), "w") as handle:
        handle.write("# netlist edits of the ECO on spare cells, written by flow/eco_patch.py\n")
        handle.write("\n".join(edits) + "\n")
    with open(os.path.join(options.work, "touched.txt"), "w") as handle:
        handle.write("\n".join(sorted(touched)) + "\n")
    summary = {"registers": registers, "gates": spare_of, "used": dict(counts)}
    json.dump(summary, open(os.path.join(options.work, "spares.json"), "w"), indent=1)
    for kind, count in sorted(counts.items()):
        print(f"eco: spare {kind}: {count}")
    print(f"eco: {len(edits)} edits, {len(touched)} nets touched")
    return 0


if __name__ == "__main__":
    sys.exit(main())
