Run 017: release, make signoff from a clean checkout and the release bars
=========================================================================

Commit 2f26516, checked out afresh beside the specification's lock, then
``make signoff`` (synthesis, the flow to GDS, the hand-off views with the
LEF check, the sign-off command and the project's own checks) in
22 min 24 s, and ``signoff run signoff/ofdr.toml --release`` on the
layout it built. The layout came out identical to run 016's, so the
record check held it to ``runs/signoff.csv`` and the rebuilt check held
the committed LEF, Liberty views and hand-off SDC to the rebuilt ones.
Later commits up to the release commit change only documents, run records
and ``tools/README.rst``.

``make signoff``:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      7 of 7 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 17 s
   PASS  bench        14 of 14 items passed, 18 s
   PASS  placement    3 of 3 items passed, 30 s
   PASS  structure    7 of 7 items passed, 65 s
   PASS  grid         7 of 7 items passed, 76 s
   PASS  antenna      1 of 1 items passed, 82 s
   PASS  crossings    7 of 7 items passed, 181 s
   PASS  coverage     3 of 3 items passed, 182 s
   PASS  parasitics   3 of 3 items passed, 193 s
   PASS  electrical   19 of 19 items passed, 194 s
   PASS  corners      12 of 12 items passed, 197 s
   PASS  slack        42 of 42 items passed, 200 s
   PASS  macros       15 of 15 items passed, 209 s
   PASS  mutants      2 of 2 items passed, 273 s
   PASS  gatesim      20 of 20 items passed, 359 s
   PASS  constrained  19 of 19 items passed, 365 s
   PASS  exceptions   3 of 3 items passed, 366 s
   PASS  clocks       16 of 16 items passed, 366 s
   PASS  sdc          21 of 21 items passed, 367 s
   PASS  power        4 of 4 items passed, 527 s
   PASS  routing      6 of 6 items passed, 647 s
   PASS  equiv        6 of 6 items passed, 669 s
   PASS  ir           2 of 2 items passed, 699 s
   PASS  rtl          7 of 7 items passed, 1052 s
   PASS  lvs          12 of 12 items passed, 1059 s
   PASS  drc          3 of 3 items passed, 1129 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS ofdr: 31 passed; not applicable: frozen, levels, faults

Own checks on the same layout, all passing:

============================== ==============================================
Check                          Result
============================== ==============================================
Stage balance                  largest gap 1.279 ns (limit 1.5 ns)
Datapath fanout                20 sinks at most (limit 24)
Clock arrival, slow            2.416 ns latest register, 18,388 registers
Clock slew                     no SDC limit set, reported at three corners
TopMetal2                      no shape
Four-state reset               passes
Scan shift                     16 chains, 1,141 to 1,365 flip-flops on clk
                               (chain 3 shortest, chain 9 longest), 88 on hclk
============================== ==============================================

``signoff run signoff/ofdr.toml --release`` on the same build, in
21 min 5 s:

.. code-block:: text

   SIGNOFF PASS ofdr: 31 passed; not applicable: frozen, levels, faults

Every check passed as in ``make signoff``, with the same figures. The run
noted that the kit's extra DRC rules were not run, as a release of over
10,000 cells leaves them out, and that density was not checked.
``signoff/pending`` and ``tb/pending`` hold no row.

CI (``.ci/run``) passed on commit b3ceddd (later in documents only) from a
fresh clone with an empty HOME in 15 min 52 s: the test command (lock,
design, bench, coverage and mutants), the unit benches with their
bad-input runs, the flow through detailed routing with the route check
(no global routing overflow), sign-off's slack check, equivalence of the
routed netlist (EQUIVALENT), the early checks on the placed DEF and the
floorplan check.

An earlier ``--release`` run, on the base layout of this session at
commit 862b4f5, failed its mutants check once because the sign-off
command could not start one bench run ("Text file busy"). The same
check passed in runs 016 and 017 and in every ``make test`` since.
Nothing else in that run failed.

Repeated at the release commit 20d15f7, which differs from
2f26516 only in documents, run records and ``tools/README.rst``, from a
fresh checkout beside the specification's lock: ``make signoff`` in
20 min 20 s gave ``SIGNOFF PASS ofdr: 31 passed; not applicable: frozen,
levels, faults`` and every own check passed, and ``--release`` in
18 min 15 s gave the same verdict, with the same figures.
