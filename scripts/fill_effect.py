#!/usr/bin/env python3
"""Timing of the routed block without fill and with its fill taken as grounded metal."""
import re
import statistics
import sys
from pathlib import Path

MODES = ("func", "shift")
CORNERS = ("slow", "fast")
INSERTION_LIMIT = 2.7
FIELDS = ("setup", "hold", "setup_tns", "hold_tns", "clock_mean", "clock_latest")


def timing(log):
    if not log.exists():
        sys.exit(f"FAIL: {log} is missing")
    for line in log.read_text().splitlines():
        if line.startswith("FILL_TIMING "):
            words = line.split()
            values = dict(zip(words[3::2], words[4::2]))
            try:
                return {field: float(values[field]) for field in FIELDS}
            except (KeyError, ValueError):
                sys.exit(f"FAIL: cannot read {line!r} in {log}")
    sys.exit(f"FAIL: no FILL_TIMING line in {log}")


def capacitances(spef):
    if not spef.exists():
        sys.exit(f"FAIL: {spef} is missing")
    names, totals = {}, {}
    with spef.open() as text:
        for line in text:
            if line.startswith("*D_NET "):
                _, net, total = line.split()[:3]
                totals[net] = float(total)
            elif re.match(r"\*\d+ \S", line) and not totals:
                key, name = line.split(None, 1)
                names[key] = name.strip()
    if not totals:
        sys.exit(f"FAIL: no net in {spef}")
    return {names.get(net, net): total for net, total in totals.items()}


def main():
    work = Path(sys.argv[1])
    failures = []
    print(f"{'mode':6s} {'corner':6s} {'figure':13s} {'no fill':>8s} {'fill':>8s} {'change':>8s}")
    for mode in MODES:
        for corner in CORNERS:
            plain = timing(work / "plain" / f"{mode}-{corner}.log")
            ground = timing(work / "ground" / f"{mode}-{corner}.log")
            for field in FIELDS:
                print(f"{mode:6s} {corner:6s} {field:13s} {plain[field]:8.3f} {ground[field]:8.3f} {ground[field] - plain[field]:+8.3f}")
            for field in ("setup", "hold"):
                if ground[field] < 0:
                    failures.append(f"{field} slack {ground[field]:.3f} ns with fill, {mode} at {corner}")
            if corner == "slow" and ground["clock_mean"] > INSERTION_LIMIT:
                failures.append(f"mean clock insertion {ground['clock_mean']:.3f} ns with fill, over {INSERTION_LIMIT} ns, {mode}")

    # Capacitance at the slow corner, every net and the clock nets
    plain = capacitances(work / "plain" / "ofdr_slow.spef")
    ground = capacitances(work / "ground" / "ofdr_slow.spef")
    common = [net for net in plain if net in ground and plain[net] > 0]
    if len(common) < 0.99 * len(plain):
        failures.append(f"only {len(common)} of {len(plain)} nets in both extractions")
    total_plain = sum(plain[net] for net in common)
    total_ground = sum(ground[net] for net in common)
    clocks = [net for net in common if "clk" in net or "clock" in net]
    rise = lambda net: ground[net] / plain[net] - 1
    print(f"nets {len(common)}, total capacitance {total_plain:.1f} pF without fill, {total_ground:.1f} pF with "
          f"({100 * (total_ground / total_plain - 1):+.1f}%), median net {100 * statistics.median(map(rise, common)):+.1f}%, "
          f"median clock net {100 * statistics.median(map(rise, clocks)) if clocks else 0:+.1f}% ({len(clocks)} nets)")
    print("largest increases (pF, slow corner):")
    for net in sorted(common, key=lambda net: ground[net] - plain[net], reverse=True)[:10]:
        print(f"  {net:60s} {plain[net]:.4f} -> {ground[net]:.4f} ({100 * rise(net):+.0f}%)")

    for failure in failures:
        print("FAIL: " + failure)
    if failures:
        return 1
    print("PASS: with the fill taken as grounded metal every slack stays positive and the mean clock insertion "
          f"within {INSERTION_LIMIT} ns, in both modes at slow and fast")
    return 0


if __name__ == "__main__":
    sys.exit(main())
