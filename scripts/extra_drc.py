#!/usr/bin/env python3
"""Kit DRC with the extra rules on a layout, markers counted by rule."""

import argparse
import collections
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


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("gds", nargs="?", help="layout to check")
parser.add_argument("--report", help="read this marker database instead of running the deck")
parser.add_argument("--run-dir", default="build/drc-extra/run")
parser.add_argument("--topcell", default="ofdr")
parser.add_argument("--part", choices=PARTS, default="all", help="decks to run")
parser.add_argument("--mp", type=int, default=3)
parser.add_argument("--density-threads", type=int, default=3)
parser.add_argument("--memory-limit", type=float, default=10, help="GiB, summed over the deck")
parser.add_argument("--poll", type=float, default=10, help="seconds between memory samples")
parser.add_argument("--boxes", type=int, default=3, help="marker boxes listed per rule")
args = parser.parse_args()

if args.report:
    report_path = Path(args.report)
elif args.gds:
    run_dir, gds = run_deck(args)
    report_path = check_run(run_dir, gds, args.topcell)
else:
    parser.error("give a layout or --report")

print_report(report_path, read_report(report_path, args.boxes), args.topcell)
