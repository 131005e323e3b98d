Run 011: make signoff from a clean checkout
===========================================

Commit 2846571, checked out afresh beside the specification's lock, then
``make signoff``: synthesis, the flow to GDS, the hand-off views, the
sign-off command and the project's own checks, in 25 min 56 s. The layout
came out identical to run 010's (every recorded figure equal), and the
record check held it to ``runs/signoff.csv``.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        14 of 14 items passed, 24 s
   PASS  size         2 of 2 items passed, 25 s
   PASS  placement    3 of 3 items passed, 42 s
   PASS  structure    7 of 7 items passed, 89 s
   PASS  grid         7 of 7 items passed, 106 s
   PASS  antenna      1 of 1 items passed, 110 s
   PASS  coverage     3 of 3 items passed, 165 s
   PASS  crossings    7 of 7 items passed, 214 s
   PASS  macros       15 of 15 items passed, 251 s
   PASS  parasitics   3 of 3 items passed, 257 s
   PASS  electrical   19 of 19 items passed, 258 s
   PASS  corners      12 of 12 items passed, 264 s
   PASS  slack        42 of 42 items passed, 268 s
   PASS  mutants      2 of 2 items passed, 327 s
   PASS  gatesim      20 of 20 items passed, 433 s
   PASS  constrained  19 of 19 items passed, 488 s
   PASS  clocks       16 of 16 items passed, 488 s
   PASS  exceptions   3 of 3 items passed, 488 s
   PASS  sdc          21 of 21 items passed, 490 s
   PASS  power        4 of 4 items passed, 621 s
   PASS  routing      6 of 6 items passed, 760 s
   PASS  equiv        6 of 6 items passed, 787 s
   PASS  ir           2 of 2 items passed, 816 s
   PASS  rtl          7 of 7 items passed, 1191 s
   PASS  lvs          12 of 12 items passed, 1216 s
   PASS  drc          3 of 3 items passed, 1302 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS ofdr: 30 passed; not applicable: frozen, rebuilt, levels, faults

The own checks passed on the same layout: stage balance (largest gap
1.170 ns), datapath fanout (at most 20 sinks), clock arrival in both modes
at three corners, clock-path slew (no limit set), TopMetal2 (no shape),
four-state reset and scan shift through all 16 chains.

CI (``.ci/run``) passed on the same commit from a fresh clone with an
empty HOME in 15 min 27 s: lock, design, bench, coverage and mutants, the
flow through detailed routing with its route check, sign-off's slack
check, equivalence of the routed netlist (EQUIVALENT), the early checks on
the placed DEF and the floorplan check.

Open: global routing still ends with 1 track over on 1 gcell edge (see
``signoff/pending``), and the kit's extra DRC rules were not run.
