#!/usr/bin/env python3
"""Small GDS with TopMetal2 line pairs, for showing the TopMetal2 check fail."""

import sys

import klayout.db as kdb

layout = kdb.Layout()
layout.dbu = 0.001
top = layout.create_cell("ofdr")
metal = layout.layer(134, 0)


def um(value):
    return int(round(value * 1000))


# Pairs of 60 um lines: wide and too close (the one TM2.bR case), wide at
# 6 um, and narrow at 3 um
for left, width, gap in ((0, 6, 4), (100, 6, 6), (200, 2, 3)):
    top.shapes(metal).insert(kdb.Box(um(left), 0, um(left + width), um(60)))
    top.shapes(metal).insert(kdb.Box(um(left + width + gap), 0, um(left + 2 * width + gap), um(60)))

layout.write(sys.argv[1])
