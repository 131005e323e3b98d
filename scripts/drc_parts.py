#!/usr/bin/env python3
"""Kit DRC on the whole layout in parallel parts: the extra-rule deck split by rule, the main tables and density."""

import argparse
import json
import os
import re
import shutil
import signal
import subprocess
import sys
import time
from pathlib import Path


def fail(message):
    print(f"FAIL: {message}", flush=True)
    sys.exit(1)


def kit_drc_dir():
    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        fail("PDK_ROOT is not set")
    folder = Path(pdk_root) / "ihp-sg13g2/libs.tech/klayout/tech/drc"
    if not (folder / "run_drc.py").is_file():
        fail(f"no kit DRC runner in {folder}")
    return folder


# Deck parsing

ASSIGNMENT = re.compile(r"^([A-Za-z_][A-Za-z0-9_]*) = ")
RULE_NAME = re.compile(r"""\.output\(\s*"([^"]+)\"""")
STRING = re.compile(r'"(?:[^"\\]|\\.)*"')
IDENTIFIER = re.compile(r"\b[A-Za-z_][A-Za-z0-9_]*\b")


class Statement:
    def __init__(self, kind, lines, name=None, condition=None):
        self.kind = kind
        self.lines = lines
        self.name = name
        self.condition = condition
        text = "".join(lines)
        self.rules = list(dict.fromkeys(RULE_NAME.findall(text)))
        self.words = set(IDENTIFIER.findall(STRING.sub('""', text)))
        self.needs = set()

    @property
    def key(self):
        return self.name if self.kind == "derive" else "rule " + " ".join(self.rules)


def balanced(text):
    text = STRING.sub('""', text)
    return all(text.count(a) == text.count(b) for a, b in ("()", "[]", "{}"))


def read_block(lines, start, indent):
    # A rule block opens with "->" and closes at "end.()" on its own indent
    end = start
    while not lines[end].startswith(indent + "end.()"):
        end += 1
        if end >= len(lines):
            fail(f"deck line {start + 1}: rule block without its end")
    return end + 1


def parse_deck(path):
    lines = [line for line in Path(path).read_text().splitlines(keepends=True)
             if not line.startswith("part_mark(")]
    first = next((i for i, line in enumerate(lines)
                  if re.match(r"^\w+ = source\.(polygons|labels|edges)\(", line)), None)
    last = next((i for i, line in enumerate(lines)
                 if line.startswith('puts("Number of DRC errors')), None)
    if first is None or last is None:
        fail(f"{path}: layer section or closing count line not found")
    preamble, body, epilogue = lines[:first], lines[first:last], lines[last:]
    if RULE_NAME.search("".join(preamble + epilogue)):
        fail(f"{path}: a rule outside the rule section")

    statements = []
    index = 0
    while index < len(body):
        line = body[index]
        if not line.strip() or line.lstrip().startswith("#"):
            index += 1
        elif line.startswith("->"):
            end = read_block(body, index, "")
            statements.append(Statement("rule", body[index:end]))
            index = end
        elif line.startswith("if "):
            end = index + 1
            while not body[end].rstrip() == "end":
                end += 1
                if end >= len(body):
                    fail(f"deck: condition '{line.strip()}' without its end")
            inner = index + 1
            while inner < end:
                if not body[inner].strip():
                    inner += 1
                    continue
                indent = body[inner][:len(body[inner]) - len(body[inner].lstrip())]
                if not body[inner].lstrip().startswith("->"):
                    fail(f"deck: unexpected line inside '{line.strip()}': {body[inner].strip()}")
                block_end = read_block(body, inner, indent)
                statements.append(Statement("rule", body[inner:block_end], condition=line.strip()))
                inner = block_end
            index = end + 1
        elif ASSIGNMENT.match(line):
            end = index + 1
            while not balanced("".join(body[index:end])):
                end += 1
                if end > len(body):
                    fail(f"deck: unbalanced assignment at '{line.strip()}'")
            statements.append(Statement("derive", body[index:end], name=ASSIGNMENT.match(line).group(1)))
            index = end
        else:
            fail(f"deck: unexpected top-level line: {line.strip()}")

    defined = {}
    for statement in statements:
        if statement.kind == "rule" and not statement.rules:
            fail(f"deck: a rule block without output: {statement.lines[0].strip()}")
        if statement.kind == "derive" and statement.rules:
            fail(f"deck: rule {statement.rules[0]} is written outside a rule block")
        statement.needs = {word for word in statement.words
                           if word in defined and word != statement.name}
        if statement.kind == "derive":
            if statement.name in defined:
                fail(f"deck: {statement.name} is derived twice")
            defined[statement.name] = statement
    return preamble, statements, epilogue


def closure(statement, derived):
    seen = set()
    stack = list(statement.needs)
    while stack:
        name = stack.pop()
        if name not in seen:
            seen.add(name)
            stack.extend(derived[name].needs)
    return seen


def rule_units(statements):
    # Blocks that write one rule name travel together
    units = []
    for statement in (s for s in statements if s.kind == "rule"):
        joined = [unit for unit in units if set(unit["rules"]) & set(statement.rules)]
        unit = {"rules": list(statement.rules), "blocks": [statement]}
        for other in joined:
            units.remove(other)
            unit["rules"] = other["rules"] + [r for r in unit["rules"] if r not in other["rules"]]
            unit["blocks"] = other["blocks"] + unit["blocks"]
        units.append(unit)
    return units


# Splitting

def split(statements, count, timing, default_rule, default_derive):
    derived = {s.name: s for s in statements if s.kind == "derive"}

    def cost(statement):
        entry = timing.get(statement.key)
        if entry is None:
            return default_rule if statement.kind == "rule" else default_derive
        return entry["s"]

    units = rule_units(statements)
    for unit in units:
        unit["needs"] = set().union(*(closure(block, derived) for block in unit["blocks"]))
        unit["own"] = sum(cost(block) for block in unit["blocks"])
        unit["total"] = unit["own"] + sum(cost(derived[name]) for name in unit["needs"])

    # Longest first, each unit to the part it raises least
    parts = [{"units": [], "needs": set(), "cost": 0.0} for _ in range(count)]
    for unit in sorted(units, key=lambda u: -u["total"]):
        def raised(part):
            extra = sum(cost(derived[name]) for name in unit["needs"] - part["needs"])
            return part["cost"] + unit["own"] + extra
        best = min(parts, key=lambda part: (raised(part), len(part["units"])))
        best["cost"] = raised(best)
        best["units"].append(unit)
        best["needs"] |= unit["needs"]
    return [part for part in parts if part["units"]]


# Each statement is followed by a mark with its time and memory, so that a
# part that is stopped still shows what ended, and the next split can be
# balanced by measured times. The marks go to a file of their own, because
# KLayout holds back the deck's own output until it has a few kilobytes.
MARK_SETUP = """
$part_marks = File.open($log.sub(/\\.log$/, "") + "_marks.txt", "w")
$part_marks.sync = true
$part_clock = Time.now
def part_mark(key)
  now = Time.now
  $part_marks.puts("PART %s %.1f s %d MiB %s" % [now.strftime("%H:%M:%S"), now - $part_clock, RBA::Timer.memory_size / 1048576, key])
  $part_clock = now
end
part_mark("start")
"""


def mark(key):
    return f"part_mark({json.dumps(key)})\n"


def write_part(path, preamble, statements, epilogue, keep_derive, keep_rules):
    text = list(preamble) + [MARK_SETUP]
    open_condition = None
    for statement in statements:
        if statement.kind == "derive" and statement.name not in keep_derive:
            continue
        if statement.kind == "rule" and not set(statement.rules) & keep_rules:
            continue
        if statement.condition != open_condition:
            if open_condition:
                text.append("end\n")
            if statement.condition:
                text.append(statement.condition + "\n")
            open_condition = statement.condition
        text.extend(statement.lines)
        text.append(mark(statement.key))
    if open_condition:
        text.append("end\n")
    text.extend(epilogue)
    Path(path).write_text("".join(text))


def memory_estimate(part, statements, timing):
    # Memory at the start of the part, what its derived layers add, and the
    # largest step of one of its rules
    def grown(statement):
        return max(timing.get(statement.key, {}).get("mib", 0), 0)
    kept = [s for s in statements if s.kind == "derive" and s.name in part["needs"]]
    rules = [block for unit in part["units"] for block in unit["blocks"]]
    mib = timing.get("start", {}).get("mib", 900)
    mib += sum(grown(s) for s in kept) + max((grown(b) for b in rules), default=0)
    return mib / 1024


def generate(args):
    deck = kit_drc_dir() / "rule_decks/sg13g2_maximal.drc"
    preamble, statements, epilogue = parse_deck(deck)
    kit_rules = [rule for s in statements if s.kind == "rule" for rule in s.rules]
    kit_set = set(kit_rules)

    timing = {}
    if args.timing:
        timing = json.loads(Path(args.timing).read_text())
    parts = split(statements, args.parts, timing, args.default_rule, args.default_derive)

    out = Path(args.out).resolve()
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    manifest = {"deck": str(deck), "rules": sorted(kit_set), "parts": []}
    for number, part in enumerate(sorted(parts, key=lambda p: -p["cost"]), 1):
        rules = {rule for unit in part["units"] for rule in unit["rules"]}
        path = out / f"maximal_{number:02d}.drc"
        write_part(path, preamble, statements, epilogue, part["needs"], rules)
        manifest["parts"].append({"name": path.stem, "deck": str(path), "rules": sorted(rules),
                                  "derived": len(part["needs"]), "estimate_s": round(part["cost"]),
                                  "estimate_gib": round(memory_estimate(part, statements, timing), 2)})

    # Read the parts back: each kit rule in exactly one part, every derived
    # layer that a part uses defined in it, and every line taken from the kit
    seen = {}
    kit_lines = {line for s in statements for line in s.lines}
    for part in manifest["parts"]:
        _, part_statements, _ = parse_deck(part["deck"])
        part_rules = [rule for s in part_statements if s.kind == "rule" for rule in s.rules]
        for rule in set(part_rules):
            if rule in seen:
                fail(f"rule {rule} is in {seen[rule]} and {part['name']}")
            seen[rule] = part["name"]
        unknown = set(part_rules) - kit_set
        if unknown:
            fail(f"{part['name']} holds rules that the kit's deck lacks: {sorted(unknown)}")
        foreign = [line for s in part_statements for line in s.lines if line not in kit_lines]
        if foreign:
            fail(f"{part['name']} holds lines that are not the kit's: {foreign[0].strip()}")
    missing = kit_set - set(seen)
    if missing:
        fail(f"rules of the kit's deck in no part: {sorted(missing)}")

    (out / "manifest.json").write_text(json.dumps(manifest, indent=1))
    print(f"{len(kit_set)} rules of {deck.name} ({len(statements)} statements) in "
          f"{len(manifest['parts'])} parts, each rule in exactly one")
    for part in manifest["parts"]:
        print(f"  {part['name']}: {len(part['rules'])} rules, {part['derived']} derived layers, "
              f"estimate {part['estimate_s'] / 60:.0f} min, {part['estimate_gib']:.1f} GiB")


# Measured times from part logs

MARK_LINE = re.compile(r"^PART (\d\d:\d\d:\d\d) ([\d.]+) s (\d+) MiB (.*)$")


def read_marks(log):
    marks = []
    for line in Path(log).read_text(errors="replace").splitlines():
        match = MARK_LINE.match(line)
        if match:
            marks.append((match.group(4), float(match.group(2)), int(match.group(3)), match.group(1)))
    return marks


def timing(args):
    measured = {}
    for log in args.logs:
        previous = None
        for key, seconds, mib, _ in read_marks(log):
            if key == "start":
                measured["start"] = {"s": 0.0, "mib": max(mib, measured.get("start", {}).get("mib", 0))}
            elif previous is not None:
                entry = measured.setdefault(key, {"s": 0.0, "mib": 0})
                entry["s"] = max(entry["s"], seconds)
                entry["mib"] = max(entry["mib"], mib - previous)
            previous = mib
    Path(args.out).write_text(json.dumps(measured, indent=1))
    slowest = sorted(measured.items(), key=lambda item: -item[1]["s"])[:args.top]
    print(f"{len(measured)} statements timed, {sum(v['s'] for v in measured.values()) / 3600:.2f} h in all")
    for key, entry in slowest:
        print(f"  {entry['s'] / 60:7.1f} min {entry['mib']:6d} MiB  {key}")


# Batch

def process_tree_rss(root):
    children = {}
    rss = {}
    for entry in os.scandir("/proc"):
        if not entry.name.isdigit():
            continue
        try:
            with open(f"/proc/{entry.name}/stat") as stat_file:
                fields = stat_file.read().rsplit(")", 1)[1].split()
            with open(f"/proc/{entry.name}/statm") as statm_file:
                pages = int(statm_file.read().split()[1])
        except (OSError, IndexError, ValueError):
            continue
        pid = int(entry.name)
        children.setdefault(int(fields[1]), []).append(pid)
        rss[pid] = pages * os.sysconf("SC_PAGE_SIZE")
    total = 0
    stack = [root]
    while stack:
        pid = stack.pop()
        total += rss.get(pid, 0)
        stack.extend(children.get(pid, []))
    return total


def gib(size):
    return f"{size / 2**30:.2f} GiB"


def kit_switches(gds, topcell):
    drc = kit_drc_dir()
    tech_json = (drc / "../../python/sg13g2_pycell_lib/sg13g2_tech_mod.json").resolve()
    default_json = (drc / "rule_decks/sg13g2_tech_default.json").resolve()
    # The same switches that run_drc.py hands to the maximal deck
    return {
        "threads": "1",
        "drc_json_default": str(default_json),
        "drc_json": str(tech_json if tech_json.is_file() else default_json),
        "run_mode": "deep",
        "precheck_drc": "false",
        "disable_extra_rules": "false",
        "no_feol": "true",
        "no_beol": "true",
        "no_offgrid": "true",
        "no_angle": "true",
        "density_sanity": "false",
        "density": "true",
        "no_forbidden": "true",
        "no_pin": "true",
        "no_recommended": "false",
        "topcell": topcell,
        "input": str(gds),
    }


def main_tables():
    drc = kit_drc_dir() / "rule_decks"
    tables = []
    for group in ("feol", "beol", "forbidden", "geometry", "pin"):
        for deck in sorted((drc / group).glob("*.drc")):
            parts = deck.stem.split("_")
            tables.append("_".join(parts[2:]) if len(parts) >= 3 else deck.stem)
    return tables


def build_jobs(args, gds, run_dir, manifest_path):
    jobs = []
    manifest = json.loads(manifest_path.read_text())
    for part in manifest["parts"]:
        folder = run_dir / part["name"]
        folder.mkdir(parents=True, exist_ok=True)
        switches = kit_switches(gds, args.topcell)
        switches["report"] = str(folder / f"{part['name']}.lyrdb")
        switches["log"] = str(folder / f"{part['name']}.log")
        command = ["klayout", "-b", "-r", part["deck"]]
        for key, value in switches.items():
            command += ["-rd", f"{key}={value}"]
        jobs.append({"name": part["name"], "kind": "maximal", "cores": 1, "folder": str(folder),
                     "command": command, "report": switches["report"], "log": switches["log"],
                     "stdout": str(folder / "stdout.log"), "estimate_s": part["estimate_s"],
                     "expected_rss": min(part.get("estimate_gib", args.default_memory),
                                         args.part_memory) * 2**30,
                     "rules": part["rules"]})

    runner = str(kit_drc_dir() / "run_drc.py")
    common = [sys.executable, runner, f"--path={gds}", f"--topcell={args.topcell}", "--run_mode=deep"]
    if not args.no_main:
        for table in main_tables():
            folder = run_dir / f"main_{table}"
            command = common + [f"--run_dir={folder}", f"--table={table}", "--mp=1",
                                "--density_thr=1", "--disable_extra_rules", "--no_density"]
            jobs.append({"name": f"main_{table}", "kind": "main", "cores": 1, "folder": str(folder),
                         "command": command, "stdout": str(folder / "stdout.log"),
                         "report": str(folder / f"{gds.stem}_{args.topcell}_{table}.lyrdb"),
                         "log": str(folder / f"{gds.stem}_{args.topcell}_{table}.log"),
                         "estimate_s": args.main_estimate})
    if not args.no_density:
        folder = run_dir / "density"
        command = common + [f"--run_dir={folder}", "--density_only",
                            f"--density_thr={args.density_threads}"]
        jobs.append({"name": "density", "kind": "density", "cores": args.density_threads,
                     "folder": str(folder), "command": command, "stdout": str(folder / "stdout.log"),
                     "report": str(folder / f"{gds.stem}_{args.topcell}_density.lyrdb"),
                     "log": str(folder / f"{gds.stem}_{args.topcell}_density.log"),
                     "estimate_s": args.density_estimate})
    if args.only:
        jobs = [job for job in jobs if re.fullmatch(args.only, job["name"])]

    # Memory and time of the same jobs in an earlier run, where there was
    # one. Parts match by name, so the earlier run must have used the same
    # parts folder.
    if args.expect:
        earlier = {job["name"]: job for job in json.loads(Path(args.expect).read_text())["jobs"]}
        for job in jobs:
            if job["name"] in earlier:
                job["expected_rss"] = earlier[job["name"]].get("peak_rss", 0) * 1.05
                job["estimate_s"] = earlier[job["name"]].get("wall_s", job["estimate_s"])
    for job in jobs:
        job.setdefault("expected_rss", args.default_memory * 2**30)
    return jobs


JOB_FIELDS = ("name", "kind", "cores", "folder", "command", "report", "log", "stdout",
              "estimate_s", "expected_rss", "rules")


def stop(job, reason):
    # KLayout ends its current step before it reacts to SIGTERM, so the
    # group gets SIGKILL after 30 s
    job["status"] = reason
    try:
        os.killpg(job["process"].pid, signal.SIGTERM)
    except ProcessLookupError:
        return
    for _ in range(30):
        if job["process"].poll() is not None and process_tree_rss(job["process"].pid) == 0:
            return
        time.sleep(1)
    try:
        os.killpg(job["process"].pid, signal.SIGKILL)
    except ProcessLookupError:
        pass
    job["process"].wait()


def write_status(path, jobs, started, manifest_path):
    keep = ("name", "kind", "cores", "folder", "command", "report", "log", "stdout", "rules",
            "status", "returncode", "cpu", "start", "end", "wall_s", "peak_rss", "expected_rss")
    record = {"started": started, "manifest": str(manifest_path),
              "jobs": [{k: job[k] for k in keep if k in job} for job in jobs]}
    Path(path).write_text(json.dumps(record, indent=1))


def run(args):
    gds = Path(args.gds).resolve()
    if not gds.is_file():
        fail(f"no layout at {gds}")
    run_dir = Path(args.run_dir).resolve()
    run_dir.mkdir(parents=True, exist_ok=True)
    manifest_path = (Path(args.parts_dir) / "manifest.json").resolve()
    jobs = build_jobs(args, gds, run_dir, manifest_path)
    if not jobs:
        fail("no job selected")
    status_path = run_dir / "jobs.json"
    cores = [int(c) for c in args.cores.split(",")]
    limit = args.memory_limit * 2**30
    started = time.strftime("%Y-%m-%d %H:%M:%S")
    print(f"{len(jobs)} jobs on cores {args.cores}, memory limit {args.memory_limit} GiB", flush=True)

    # Longest first; a job stopped for memory waits for the others to end
    waiting = sorted(jobs, key=lambda job: -job["estimate_s"])
    running = []
    free_cores = list(cores)
    total_peak = 0
    deadline = time.time() + args.time_limit * 60
    while waiting or running:
        for job in list(running):
            rss = process_tree_rss(job["process"].pid)
            job["peak_rss"] = max(job.get("peak_rss", 0), rss)
            if job["process"].poll() is not None:
                job["returncode"] = job["process"].returncode
                job["end"] = time.time()
                job["wall_s"] = round(job["end"] - job["start"], 1)
                job.setdefault("status", "ended" if job["returncode"] in (0, 1) else "failed")
                job["log_file"].close()
                running.remove(job)
                free_cores.extend(job["cpu"])
                print(f"{time.strftime('%H:%M:%S')} {job['name']} {job['status']} "
                      f"(exit {job['returncode']}) after {job['wall_s'] / 60:.1f} min, "
                      f"peak {gib(job['peak_rss'])}", flush=True)

        total = sum(process_tree_rss(job["process"].pid) for job in running)
        total_peak = max(total_peak, total)
        if total > limit and running:
            victim = max(running, key=lambda job: job["start"])
            print(f"{time.strftime('%H:%M:%S')} {gib(total)} over the limit, "
                  f"stopping {victim['name']}", flush=True)
            stop(victim, "stopped for memory")
            if not victim.get("retried"):
                again = {k: v for k, v in victim.items() if k in JOB_FIELDS}
                again["retried"] = True
                again["expected_rss"] = max(victim["expected_rss"], victim.get("peak_rss", 0))
                waiting.append(again)
                jobs.append(again)
                victim["status"] = "stopped for memory, queued again"
        if time.time() > deadline:
            for job in running:
                stop(job, "stopped at the time limit")
            waiting.clear()

        # A job starts only where the expected peaks of all running jobs and
        # its own fit under the limit
        while waiting and free_cores:
            reserved = sum(max(process_tree_rss(job["process"].pid), job["expected_rss"])
                           for job in running)
            job = next((job for job in waiting
                        if job["cores"] <= len(free_cores)
                        and (reserved + job["expected_rss"] <= limit or not running)), None)
            if job is None:
                break
            waiting.remove(job)
            job["cpu"] = [free_cores.pop(0) for _ in range(job["cores"])]
            Path(job["folder"]).mkdir(parents=True, exist_ok=True)
            job["log_file"] = open(job["stdout"], "w")
            command = ["taskset", "-c", ",".join(map(str, job["cpu"]))] + job["command"]
            job["process"] = subprocess.Popen(command, stdout=job["log_file"], stderr=subprocess.STDOUT,
                                              cwd=job["folder"], start_new_session=True)
            job["start"] = time.time()
            running.append(job)
            print(f"{time.strftime('%H:%M:%S')} {job['name']} started on core "
                  f"{','.join(map(str, job['cpu']))} (pid {job['process'].pid})", flush=True)
        write_status(status_path, jobs, started, manifest_path)
        time.sleep(args.poll)

    write_status(status_path, jobs, started, manifest_path)
    print(f"peak summed RSS {gib(total_peak)}", flush=True)
    bad = [job["name"] for job in jobs if job.get("status") not in ("ended", "stopped for memory, queued again")]
    if bad:
        fail(f"jobs that did not end: {', '.join(bad)}")


parser = argparse.ArgumentParser(description=__doc__)
commands = parser.add_subparsers(dest="command", required=True)

generate_parser = commands.add_parser("generate", help="write the parts of the kit's extra-rule deck")
generate_parser.add_argument("--parts", type=int, default=6)
generate_parser.add_argument("--out", default="build/drc-full/parts")
generate_parser.add_argument("--timing", help="measured seconds by statement, from the timing command")
generate_parser.add_argument("--default-rule", type=float, default=30.0, help="seconds for an untimed rule")
generate_parser.add_argument("--default-derive", type=float, default=30.0, help="seconds for an untimed layer")

timing_parser = commands.add_parser("timing", help="collect measured seconds by statement from part logs")
timing_parser.add_argument("logs", nargs="+")
timing_parser.add_argument("--out", default="build/drc-full/timing.json")
timing_parser.add_argument("--top", type=int, default=25)

run_parser = commands.add_parser("run", help="run the parts, the main tables and density on a layout")
run_parser.add_argument("gds")
run_parser.add_argument("--parts-dir", default="build/drc-full/parts")
run_parser.add_argument("--run-dir", default="build/drc-full/run")
run_parser.add_argument("--topcell", default="ofdr")
run_parser.add_argument("--cores", default="7,8,9,10,11,12,13,14")
run_parser.add_argument("--memory-limit", type=float, default=22, help="GiB, summed over every job")
run_parser.add_argument("--time-limit", type=float, default=240, help="minutes")
run_parser.add_argument("--density-threads", type=int, default=2)
run_parser.add_argument("--main-estimate", type=float, default=600, help="seconds, for ordering")
run_parser.add_argument("--density-estimate", type=float, default=2400, help="seconds, for ordering")
run_parser.add_argument("--no-main", action="store_true")
run_parser.add_argument("--no-density", action="store_true")
run_parser.add_argument("--only", help="regular expression of job names")
run_parser.add_argument("--expect", help="jobs.json of an earlier run, for memory and time by job")
run_parser.add_argument("--default-memory", type=float, default=3, help="GiB expected of an unknown job")
# The estimate counts the first reading of a large layer (Cont, about 2 GiB)
# once for every layer derived from it, so it is capped by the largest part
# measured on the release 2.0 layout
run_parser.add_argument("--part-memory", type=float, default=6, help="GiB, cap on a part's estimate")
run_parser.add_argument("--poll", type=float, default=10, help="seconds between memory samples")

args = parser.parse_args()
{"generate": generate, "timing": timing, "run": run}[args.command](args)
