#!/usr/bin/env python3
"""Kit DRC with the extra rules on a layout, markers counted by rule."""

import argparse
import collections
import json
import os
import re
import signal
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree
from pathlib import Path

import klayout.db as db


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def kit_deck():
    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        fail("PDK_ROOT is not set")
    deck = Path(pdk_root) / "ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py"
    if not deck.is_file():
        fail(f"no kit DRC runner at {deck}")
    return deck


# Memory of a process group

def session_rss(session):
    by_process = {}
    for entry in os.scandir("/proc"):
        if not entry.name.isdigit():
            continue
        try:
            with open(f"/proc/{entry.name}/stat") as stat_file:
                fields = stat_file.read().rsplit(")", 1)[1].split()
            if int(fields[3]) != session:
                continue
            with open(f"/proc/{entry.name}/statm") as statm_file:
                rss = int(statm_file.read().split()[1]) * os.sysconf("SC_PAGE_SIZE")
            with open(f"/proc/{entry.name}/cmdline") as cmdline_file:
                words = cmdline_file.read().split("\0")
            deck = next((word[7:] for word in words if word.startswith("tables=")), words[0])
            by_process[deck] = by_process.get(deck, 0) + rss
        except (OSError, IndexError, ValueError):
            continue
    return by_process


def stop_session(deck):
    # KLayout finishes its current step on SIGTERM, which took a minute on
    # this layout, so whatever is left after 30 s gets SIGKILL
    os.killpg(deck.pid, signal.SIGTERM)
    deck.wait()
    for _ in range(30):
        if not session_rss(deck.pid):
            return
        time.sleep(1)
    os.killpg(deck.pid, signal.SIGKILL)


def gib(size):
    return f"{size / 2**30:.2f} GiB"


def run_deck(args):
    run_dir = Path(args.run_dir).resolve()
    run_dir.mkdir(parents=True, exist_ok=True)
    gds = Path(args.gds).resolve()
    if not gds.is_file():
        fail(f"no layout at {gds}")

    command = [
        sys.executable, str(kit_deck()),
        f"--path={gds}",
        f"--run_dir={run_dir}",
        f"--topcell={args.topcell}",
        "--run_mode=deep",
        f"--mp={args.mp}",
        f"--density_thr={args.density_threads}",
    ] + PARTS[args.part]
    print("command:", " ".join(command), flush=True)

    # The deck runs in a session of its own, so that its klayout processes
    # can be measured together and stopped together at the memory limit.
    limit = args.memory_limit * 2**30
    peak = 0
    peak_split = ""
    start = time.time()
    with open(run_dir / "run_drc.log", "w") as log:
        deck = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT,
                                cwd=run_dir, start_new_session=True)
        while deck.poll() is None:
            by_process = session_rss(deck.pid)
            rss = sum(by_process.values())
            if rss > peak:
                peak = rss
                peak_split = ", ".join(f"{name} {gib(size)}" for name, size in by_process.items())
            if rss > limit:
                stop_session(deck)
                fail(f"deck stopped after {(time.time() - start) / 60:.1f} min at {gib(rss)}, "
                     f"over the {args.memory_limit} GiB limit ({peak_split})")
            time.sleep(args.poll)
    wall = time.time() - start
    print(f"wall time {wall / 60:.1f} min, peak summed RSS {gib(peak)} "
          f"(sampled every {args.poll} s: {peak_split})")

    # run_drc.py exits 1 on markers and 0 without
    if deck.returncode not in (0, 1):
        fail(f"run_drc.py exited with {deck.returncode}")
    return run_dir, gds


# The extra part runs the maximal deck with the small forbidden and pin
# tables, which run_drc.py always adds. The main part is the rest, and the
# density part is the main part's density deck alone.
PARTS = {
    "all": [],
    "extra": ["--no_feol", "--no_beol", "--no_density", "--no_offgrid", "--no_angle"],
    "main": ["--disable_extra_rules"],
    "density": ["--density_only"],
}


# Completeness of the run

def check_run(run_dir, gds, topcell):
    runner_logs = sorted(run_dir.glob("drc_run_*.log"))
    if not runner_logs:
        fail(f"no run_drc.py log in {run_dir}")
    runner_text = runner_logs[-1].read_text(errors="replace")
    if "generated an exception" in runner_text or "Traceback" in runner_text:
        fail(f"a deck raised an exception, see {runner_logs[-1]}")

    deck_logs = sorted(run_dir.glob(f"{gds.stem}_{topcell}_*.log"))
    if not deck_logs:
        fail(f"no deck logs in {run_dir}")
    unfinished = [log.name for log in deck_logs
                  if "completed in" not in log.read_text(errors="replace")]
    if unfinished:
        fail(f"decks without a completion line: {', '.join(unfinished)}")
    print(f"{len(deck_logs)} decks completed")

    merged = run_dir / f"{gds.stem}_{topcell}_full.lyrdb"
    if merged.is_file():
        return merged
    single = sorted(run_dir.glob(f"{gds.stem}_{topcell}_*.lyrdb"))
    if len(single) == 1:
        return single[0]
    fail(f"no merged report in {run_dir}")


# Marker report

COORDINATE = re.compile(r"(-?\d+(?:\.\d*)?(?:e-?\d+)?),(-?\d+(?:\.\d*)?(?:e-?\d+)?)")


def value_box(text):
    if text.startswith("text:") or text.startswith("float:"):
        return None
    box = db.DBox()
    for x, y in COORDINATE.findall(text):
        box += db.DPoint(float(x), float(y))
    return None if box.empty() else box


def read_report(path, boxes_per_rule):
    path = Path(path)
    if not path.is_file():
        fail(f"no report at {path}")

    descriptions = {}
    placements = {}
    counts = collections.Counter()
    by_cell = collections.defaultdict(collections.Counter)
    first = collections.defaultdict(list)
    try:
        for _, element in ElementTree.iterparse(path, events=("end",)):
            if element.tag == "category" and element.find("name") is not None:
                name = element.findtext("name", "").strip("'")
                descriptions.setdefault(name, element.findtext("description", ""))
            elif element.tag == "cell" and element.find("name") is not None:
                name = element.findtext("name")
                variant = element.findtext("variant") or ""
                key = f"{name}:{variant}" if variant else name
                reference = element.find("references/ref")
                if reference is not None:
                    placements[key] = (reference.findtext("parent"),
                                       reference.findtext("trans"))
                element.clear()
            elif element.tag == "item":
                rule = element.findtext("category", "").strip("'")
                cell = element.findtext("cell", "")
                counts[rule] += 1
                by_cell[rule][cell] += 1
                if len(first[rule]) < boxes_per_rule:
                    values = [value.text or "" for value in element.iter("value")]
                    box = next((b for b in map(value_box, values) if b), None)
                    first[rule].append((cell, box))
                element.clear()
    except ElementTree.ParseError as error:
        fail(f"cannot parse {path}: {error}")
    if not descriptions:
        fail(f"{path} holds no rule categories")
    return descriptions, placements, counts, by_cell, first


def to_top(cell, box, placements, topcell):
    # Deep mode reports a marker once per cell, placed by its first reference
    seen = set()
    while cell in placements and cell not in seen and box is not None:
        seen.add(cell)
        parent, trans = placements[cell]
        box = db.DCplxTrans.from_s(trans) * box
        cell = parent
    return box if cell == topcell else None


def print_report(path, report, topcell):
    descriptions, placements, counts, by_cell, first = report
    print(f"report: {path}")
    print(f"{sum(counts.values())} markers in {len(counts)} rules "
          f"({len(descriptions)} rules in the report)")
    print()
    print(f"{'rule':<16} {'markers':>8}  cells (markers)")
    for rule, count in counts.most_common():
        cells = ", ".join(f"{cell} ({n})" for cell, n in by_cell[rule].most_common(4))
        if len(by_cell[rule]) > 4:
            cells += f", {len(by_cell[rule]) - 4} more cells"
        print(f"{rule:<16} {count:>8}  {cells}")

    for rule, count in counts.most_common():
        print()
        print(f"{rule}: {descriptions.get(rule, '')}")
        for cell, box in first[rule]:
            top = to_top(cell, box, placements, topcell)
            where = f"in {topcell} {top}" if top is not None and cell != topcell else ""
            print(f"  {cell} {box} {where}".rstrip())



# Batch of parts from drc_parts.py

MARK = re.compile(r"^PART \S+ \S+ s \d+ MiB rule (.+)$", re.MULTILINE)


def ended_rules(job):
    # Each part writes a mark after every rule that ended
    marks = Path(job["log"][:-len(".log")] + "_marks.txt")
    text = marks.read_text(errors="replace") if marks.is_file() else ""
    return {rule for line in MARK.findall(text) for rule in line.split()}


def check_job(job):
    problems = []
    if "start" not in job:
        problems.append("never started")
    elif "status" not in job:
        problems.append("no end recorded, stopped with its batch")
    elif job["status"] != "ended":
        problems.append(job["status"])
    log = Path(job["log"])
    if not log.is_file() or "completed in" not in log.read_text(errors="replace"):
        problems.append(f"no completion line in {log.name}")
    for runner_log in Path(job["folder"]).glob("drc_run_*.log"):
        text = runner_log.read_text(errors="replace")
        if "generated an exception" in text or "Traceback" in text:
            problems.append(f"exception in {runner_log.name}")
    return problems


def read_batch(run_dir, boxes_per_rule, topcell):
    status_path = Path(run_dir) / "jobs.json"
    if not status_path.is_file():
        fail(f"no jobs.json in {run_dir}")
    try:
        status = json.loads(status_path.read_text())
    except json.JSONDecodeError as error:
        fail(f"cannot parse {status_path}: {error}")
    jobs = [job for job in status["jobs"] if job.get("status") != "stopped for memory, queued again"]

    # Read each job's files in this folder, which may have been moved
    for job in jobs:
        folder = Path(run_dir) / job["name"]
        job["folder"] = str(folder)
        for key in ("log", "report", "stdout"):
            job[key] = str(folder / Path(job[key]).name)
    manifest = json.loads(Path(status["manifest"]).read_text())

    failures = []
    reports = {}
    print(f"{'job':<28} {'wall':>8} {'peak':>10}  result")
    for job in jobs:
        problems = check_job(job)
        wall = f"{job['wall_s'] / 60:.1f} min" if "wall_s" in job else "-"
        peak = gib(job.get("peak_rss", 0))
        if problems:
            failures.append(f"{job['name']}: {', '.join(problems)}")
            note = "; ".join(problems)
            if job["kind"] == "maximal":
                done = ended_rules(job) & set(job["rules"])
                note += f"; {len(done)} of {len(job['rules'])} rules ended"
            print(f"{job['name']:<28} {wall:>8} {peak:>10}  {note}")
            continue
        report = read_report(job["report"], boxes_per_rule)
        reports[job["name"]] = (job, report)
        descriptions, _, counts, _, _ = report
        if job["kind"] == "maximal":
            missing = set(job["rules"]) - set(descriptions)
            if missing:
                failures.append(f"{job['name']}: rules without a result: {sorted(missing)}")
        print(f"{job['name']:<28} {wall:>8} {peak:>10}  {sum(counts.values())} markers in {len(counts)} rules")

    # Every rule of the kit's extra deck must have a result in some part
    finished = set()
    for job, report in reports.values():
        if job["kind"] == "maximal":
            finished |= set(report[0])
    missing = set(manifest["rules"]) - finished
    if missing:
        failures.append(f"{len(missing)} of {len(manifest['rules'])} extra rules without a result: "
                        f"{', '.join(sorted(missing))}")

    print()
    print(f"{'rule':<20} {'markers':>8}  job, cells (markers)")
    for name, (job, report) in reports.items():
        _, _, counts, by_cell, _ = report
        for rule, count in counts.most_common():
            cells = ", ".join(f"{cell} ({n})" for cell, n in by_cell[rule].most_common(3))
            if len(by_cell[rule]) > 3:
                cells += f", {len(by_cell[rule]) - 3} more cells"
            print(f"{rule:<20} {count:>8}  {name}, {cells}")
    for name, (job, report) in reports.items():
        descriptions, placements, counts, _, first = report
        for rule, _ in counts.most_common():
            print()
            print(f"{rule} ({name}): {descriptions.get(rule, '')}")
            for cell, box in first[rule]:
                top = to_top(cell, box, placements, topcell)
                where = f"in {topcell} {top}" if top is not None and cell != topcell else ""
                print(f"  {cell} {box} {where}".rstrip())

    if failures:
        print()
        for failure in failures:
            print(f"FAIL: {failure}")
        sys.exit(1)
    print()
    print(f"all {len(jobs)} jobs ended, {len(manifest['rules'])} extra rules with a result")


# Metal density of the layout

DENSITY_LAYERS = [("Metal1", 8), ("Metal2", 10), ("Metal3", 30), ("Metal4", 50), ("Metal5", 67),
                  ("TopMetal1", 126), ("TopMetal2", 134)]
DRAWING, FILLER, SLIT = 0, 22, 24
WINDOW = 800.0
STEP = 400.0


class TileAreas(db.TileOutputReceiver):
    def __init__(self):
        self.areas = {}

    def put(self, ix, iy, tile, obj, dbu, clip):
        self.areas[(ix, iy)] = obj


def tile_areas(layout, top, layer_indices, origin, frame, dbu):
    processor = db.TilingProcessor()
    processor.dbu = dbu
    for name, (drawing, filler, slit) in layer_indices.items():
        processor.input(f"{name}_drawing", layout, top.cell_index(), drawing)
        processor.input(f"{name}_filler", layout, top.cell_index(), filler)
        processor.input(f"{name}_slit", layout, top.cell_index(), slit)
    processor.tile_size(STEP, STEP)
    processor.tile_origin(*origin)
    processor.frame = frame
    processor.threads = 2
    receivers = {}
    for name in layer_indices:
        receivers[name] = TileAreas()
        processor.output(f"{name}_area", receivers[name])
        processor.queue(f"var metal = ({name}_drawing + {name}_filler - {name}_slit) & _tile; "
                        f"_output({name}_area, to_f(metal.area) * {dbu} * {dbu})")
    processor.execute("metal density")
    return {name: receiver.areas for name, receiver in receivers.items()}


def report_density(gds, topcell):
    layout = db.Layout()
    layout.read(str(gds))
    top = layout.cell(topcell)
    if top is None:
        fail(f"no cell {topcell} in {gds}")
    dbu = layout.dbu
    boundary = layout.find_layer(189, 0)
    die = top.dbbox_per_layer(boundary) if boundary is not None else db.DBox()
    if die.empty():
        die = top.dbbox()
    layer_indices = {name: tuple(layout.layer(number, datatype) for datatype in (DRAWING, FILLER, SLIT))
                     for name, number in DENSITY_LAYERS}

    # Windows as the kit's density deck places them: a 400 um step from the
    # lower left corner, and one more row and column flush with the upper
    # and right edges
    xs = [die.left + STEP * i for i in range(int((die.width() - WINDOW) // STEP) + 1)]
    ys = [die.bottom + STEP * i for i in range(int((die.height() - WINDOW) // STEP) + 1)]
    xs = sorted(set(xs + [die.right - WINDOW]))
    ys = sorted(set(ys + [die.top - WINDOW]))

    origins = ({0.0} | {(x0 - die.left) % STEP for x0 in xs},
               {0.0} | {(y0 - die.bottom) % STEP for y0 in ys})
    grids = {}
    for offset_x in origins[0]:
        for offset_y in origins[1]:
            origin = (die.left + offset_x, die.bottom + offset_y)
            grids[origin] = tile_areas(layout, top, layer_indices, origin, die, dbu)

    print(f"die {die.width():.2f} x {die.height():.2f} um, {len(xs) * len(ys)} windows of "
          f"{WINDOW:.0f} x {WINDOW:.0f} um")
    print(f"{'layer':<10} {'die':>7} {'lowest window':>14} {'at (um)':>18} {'highest window':>15}")
    for name, _ in DENSITY_LAYERS:
        total = sum(grids[(die.left, die.bottom)][name].values())
        densities = []
        for x0 in xs:
            for y0 in ys:
                origin = (die.left + (x0 - die.left) % STEP, die.bottom + (y0 - die.bottom) % STEP)
                areas = grids[origin][name]
                ix = round((x0 - origin[0]) / STEP)
                iy = round((y0 - origin[1]) / STEP)
                area = sum(areas.get((ix + dx, iy + dy), 0.0) for dx in (0, 1) for dy in (0, 1))
                densities.append((area / (WINDOW * WINDOW), x0, y0))
        low = min(densities)
        high = max(densities)
        print(f"{name:<10} {100 * total / die.area():6.1f}% {100 * low[0]:13.1f}% "
              f"{f'({low[1]:.0f}, {low[2]:.0f})':>18} {100 * high[0]:14.1f}%")


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("gds", nargs="?", help="layout to check")
parser.add_argument("--report", help="read this marker database instead of running the deck")
parser.add_argument("--batch", help="read the jobs of a drc_parts.py run in this folder")
parser.add_argument("--density", action="store_true", help="measure the metal density of the layout")
parser.add_argument("--run-dir", default="build/drc-extra/run")
parser.add_argument("--topcell", default="ofdr")
parser.add_argument("--part", choices=PARTS, default="all", help="decks to run")
parser.add_argument("--mp", type=int, default=3)
parser.add_argument("--density-threads", type=int, default=3)
parser.add_argument("--memory-limit", type=float, default=10, help="GiB, summed over the deck")
parser.add_argument("--poll", type=float, default=10, help="seconds between memory samples")
parser.add_argument("--boxes", type=int, default=3, help="marker boxes listed per rule")
args = parser.parse_args()

if args.batch:
    read_batch(args.batch, args.boxes, args.topcell)
    sys.exit(0)
if args.density:
    if not args.gds:
        parser.error("--density needs a layout")
    report_density(Path(args.gds), args.topcell)
    sys.exit(0)
if args.report:
    report_path = Path(args.report)
elif args.gds:
    run_dir, gds = run_deck(args)
    report_path = check_run(run_dir, gds, args.topcell)
else:
    parser.error("give a layout, --report, --batch or --density")

print_report(report_path, read_report(report_path, args.boxes), args.topcell)
