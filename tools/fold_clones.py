#!/usr/bin/env python3
"""Prints a flat netlist with every fanout clone folded onto its original.

A clone (instance NAME_cloneN) must be the same cell as its original, in
any drive strength, and reach the same D, SCE, clock and reset nets
through buffers, delay cells and inverters of the same parity (tie cells
count as their constant), where a net driven by another clone counts as
driven by that clone's original. Its scan input comes from the original's
or another clone's output, since clones join the chain behind the
original.
Its loads then move to the original's Q and the clone goes. Exits 1 if a
clone differs from its original.
"""
import re
import sys

INSTANCE = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
PASSING = re.compile(r"^sg13g2_(buf_\d+|dlygate\w+|inv_\d+)$")


def main():
    path = sys.argv[1]
    text = open(path).read()
    instances = {}
    drivers = {}
    for found in INSTANCE.finditer(text):
        master, name, body = found.groups()
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        instances[name.strip()] = (master, pins, found.span())
        for output in ("X", "Q", "Y", "GCLK", "L_HI", "L_LO"):
            if output in pins:
                drivers[pins[output]] = (master, pins)

    def root(net):
        """The net ahead of buffers, delay cells and inverters, with the count of
        inverters passed, or the constant of a tie cell."""
        inverted = 0
        for _ in range(64):
            master, pins = drivers.get(net, (None, None))
            if master in ("sg13g2_tiehi", "sg13g2_tielo"):
                return ((master == "sg13g2_tiehi") != bool(inverted), None)
            if master is None or not PASSING.match(master):
                break
            inverted ^= master.startswith("sg13g2_inv_")
            net = pins["A"]
        return (net, inverted)

    copies = {}
    for name in instances:
        original = re.sub(r"_clone\d+$", "", name)
        if original != name:
            copies.setdefault(original, []).append(name)

    # A pin fed by a clone counts as fed by that clone's original
    copy_outputs = {instances[name][1].get("Q"): instances[original][1].get("Q")
                    for original, names in copies.items() if original in instances for name in names}

    def source(net):
        found, inverted = root(net)
        return (copy_outputs.get(found, found), inverted)

    mapping = {}
    spans = []
    faults = []
    for name, (master, pins, span) in instances.items():
        original = re.sub(r"_clone\d+$", "", name)
        if original == name:
            continue
        if original not in instances:
            faults.append(f"{name}: no original {original}")
            continue
        original_pins = instances[original][1]
        if master.rsplit("_", 1)[0] != instances[original][0].rsplit("_", 1)[0]:
            faults.append(f"{name}: {master}, original {instances[original][0]}")
        # A clone joins the scan chain behind its original or another clone
        if root(pins.get("SCD", ""))[0] == pins["Q"] or source(pins.get("SCD", "")) != (original_pins["Q"], 0):
            faults.append(f"{name}: SCD from {root(pins.get('SCD', ''))}, not from its original or another clone")
        for pin in ("D", "SCE", "CLK", "RESET_B"):
            if source(pins.get(pin, "")) != source(original_pins.get(pin, "")):
                faults.append(f"{name}: {pin} from {source(pins.get(pin, ''))}, original from {source(original_pins.get(pin, ''))}")
        mapping[pins["Q"]] = original_pins["Q"]
        spans.append(span)

    if faults:
        for fault in faults:
            print(f"FAIL: {fault}", file=sys.stderr)
        return 1

    for start, end in sorted(spans, reverse=True):
        text = text[:start] + text[end:]
    # An escaped name ends at white space, so a moved net keeps one before the parenthesis
    text = PIN.sub(lambda found: f".{found.group(1)}({mapping[found.group(2).strip()]} )"
                   if found.group(2).strip() in mapping else found.group(0), text)
    sys.stdout.write(text)
    print(f"{len(spans)} clones folded onto their originals", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
