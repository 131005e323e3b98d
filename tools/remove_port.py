#!/usr/bin/env python3
"""Prints a flat netlist with one output port turned into an internal wire."""
import re
import sys

path, port = sys.argv[1], sys.argv[2]
text = open(path).read()
head, sep, rest = text.partition(");")
names = [name.strip() for name in head[head.index("(") + 1:].split(",")]
head = head[: head.index("(") + 1] + ",\n    ".join(name for name in names if name != port)
rest = re.sub(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?%s\s*;)" % re.escape(port), r"\1wire\2", rest, count=1, flags=re.M)
sys.stdout.write(head + sep + rest)
