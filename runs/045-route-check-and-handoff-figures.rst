Run 045: the route check against the pending row's figures, and release 2.4's hand-off figures
==============================================================================================

The route check used to pass any global-route overflow once the row
``global_route_overflow`` stood in ``signoff/pending``, because it only
looked for the row. The row now begins with a figure for each route, and
the check holds each route to it. The integration notes still gave
release 2.2's figures, so the same build also gave release 2.4's. The
Activ fill as cells was tried once more with the installed sign-off.

Layout and route check
----------------------

A fresh clone of ab26569, whose layout inputs are those of release 2.4,
with ``build/`` linked to a folder of its own, ran ``make route-check``
with the old check in about 26 minutes. The clone was then moved to
097417d, which changes the check and the pending row, and ``make
route-check`` ran again. Every layout stage was kept (``inputs
unchanged``), so only the route check itself ran, on the same routed
database:

.. code-block:: text

   ok   unrouted nets                        0
   ok   router DRC markers                   0
   first_route              2 tracks over  (row: 2)
   post_repair_design       2 tracks over  (row: 2)
   post_repair_timing       1 tracks over  (row: 1)
   post_recover_power       1 tracks over  (row: 1)
   after_repair             1 tracks over  (row: 1)
   PASS: global routing overflow within row global_route_overflow of signoff/pending

``make demo-route-overflow-row`` holds 40, 37, 25, 25 and 25 tracks to
the committed row. With the check of ab26569 in its place the
demonstration failed, because the check passed:

.. code-block:: text

   PASS: global routing overflow is listed in signoff/pending (global_route_overflow)
   demonstration: the check passed on a bad input

With the check of 097417d it failed as it should, with a FAIL line for
each route (``FAIL: first_route overflows by 40 tracks, over the 2 that
the row gives`` and so on). By hand, the check also failed on the
figures ``first_route 40``, ``after_repair 37`` and ``final 25`` (a
route the row does not name), on the old row without figures, and on
all-zero figures with the row present. ``make demo-route-overflow``
still fails as before.

Release 2.4's figures
---------------------

On the same build, ``make gds`` ran at ab26569 before the move, and
``make views``, ``make checks`` and ``signoff run signoff/ofdr.toml
--only power,ir,clocks -v`` at 097417d. ``make views-update`` afterwards
changed no committed file, so the rebuilt abstract, Liberty views and
hand-off constraints equal those of release 2.4. ``make checks`` printed
62 PASS lines and no FAIL, the spare check (41 used, metal revision 1)
and the base layer check among them. Sign-off's three checks passed in 26 min 29 s (3.4 GB).

.. code-block:: text

   PASS  power        4 of 4 items passed, 960 s
   PASS  ir           2 of 2 items passed, 1582 s
           pass drop/VDD: 0.18233 % (at most 3), 2.19 mV at clock_tap_north_west (794.16, 1825.23)
           pass drop/VSS: 0.095583 % (at most 3), 1.15 mV at clock_tap_north_west (794.16, 1822.35)
   PASS  clocks       16 of 16 items passed, 1584 s
   figures: power_mw=355.99 ... clock_power_mw=67.413 ... macro_power_mw=43.118 ...
     clock_arrival_clk_func_typ_1p20V_25C_ns=1.5013 clock_arrival_hclk_func_typ_1p20V_25C_ns=0.24642

======================== ============== ============== ==============
Clock arrival (ns)       slow           typical        fast
======================== ============== ============== ==============
clk, mean (sign-off)     2.300          1.501          1.042
ADC input registers      2.391 to 2.438 1.564 to 1.602 1.090 to 1.123
result output registers  2.365 to 2.385 1.519 to 1.532 1.050 to 1.059
hclk, mean (sign-off)    0.382          0.246          0.166
AHB port registers       0.379 to 0.383 0.244 to 0.247 0.164 to 0.167
======================== ============== ============== ==============

The register ranges come from the project's clock check in func mode.
The hand-off constraints carry the means as 2.300 and 1.043 ns (clk) and
0.382 and 0.165 ns (hclk) at slow and fast. The scan check found chains
0 to 14 of 1,766 to 1,985 flip-flops (28,516 in all) and chain 15 of 88,
every scan flip-flop of the netlist on a chain. The density check gave
Activ 38.96%, GatPoly 20.60%, Metal1 47.04%, Metal2 37.63%, Metal3
38.02%, Metal4 45.25%, Metal5 50.93% and TopMetal1 43.41% over the die.
The integration notes now give these figures.

Activ fill as cells, again with sign-off 1.6d
---------------------------------------------

The ``tool:`` row ``activ_fill_database`` was tried again with the
installed sign-off (1.6d). A scratch clone of ab26569, not committed,
brought back the cell form of runs 033 and 035: the fill stage writes
the cell ``ofdr_activ_fill`` (LEF class COVER, one 5 um square on
Activ filler 1/22) and places its 10,967 squares as fixed instances,
the metal-only change keeps them, both GDS merges take the cell's GDS
instead of drawing the squares flat, and a scratch sign-off
configuration gives the cell to sign-off as a macro. ``make gds``
passed, and the database, both DEF files and both GDS files held the
same 10,967 squares at the fill stage's positions. ``signoff run
--only lvs -j 4`` stopped as in run 035:

.. code-block:: text

   ERROR lvs          6 of 7 items passed, 2725 s
           error run: Magic did not write .../signoff-lvs/lvs/master64x.ext
           note: black boxes, not checked inside: ofdr_activ_fill (no transistors drawn)
   SIGNOFF FAIL ofdr (not signed off): 0 passed; failed: lvs

Sign-off's own GDS items (wires, cells, macros) passed, so the three
views agreed. In sign-off's extraction GDS the fill cell is empty
(10,967 placements, no 1/22 shape left), and the extractor writes no
file for it. The check took 45 min 37 s and the sign-off tree 12.7 GB.
The row stays, with this run named.

CI
--

``.ci/run`` on a fresh clone of 8e9b46d with an empty HOME passed
(exit 0) in 63 min 23 s, over the 30 min aim and longer than run 044's
47 min 46 s, because the kit's DRC of release 2.3 ran on 10 cores beside
it for its last 40 minutes. Its route check gave the same five figures
and passed against the row, sign-off's slack check passed (42 of 42),
and the equivalence check ended EQUIVALENT. After the commits that
followed, which change only documents, run records and the reasons of
pending rows, ``make test`` passed (exit 0) from a fresh clone of
024f407 with an empty HOME. The rest of ``.ci/run`` was not run again
on that commit.

Not run
-------

The whole sign-off and the kit's DRC were not run on this build.
Sign-off's setup, hold, DRC and LVS figures of release 2.4 stay those of
run 044.
