Run 025: kit DRC with the extra rules
=====================================

The kit's DRC (``run_drc.py`` of ihp-sg13g2 0.3.0 on KLayout 0.30.8) ran
with its extra rule set, the ``sg13g2_maximal`` deck, outside sign-off
and beside the closure runs. It read the GDS of the first three-lane
layout, ``build/flow/final/ofdr.gds`` as the flow wrote it at 20:19, when
the checkout stood at commit 87e1972 (the layout of run 024). The GDS was
copied at once to ``build/drc-extra/ofdr.gds``:

.. code-block:: text

   sha256  84c469ca37253d3a6738277d97f1e0f868eea453b6d3dfee6a21f6d431f03ee4
   die     3,115.36 x 2,228.62 um, top cell ofdr, eight SRAMs, 2,065,033 instances

Every run went through ``scripts/extra_drc.py``. It calls the kit's runner
in deep mode with top cell ``ofdr``, ``--mp 3 --density_thr 3`` and
without ``--disable_extra_rules``, samples the memory of all the runner's
processes every 10 s and stops them above 10 GiB, checks that every deck
wrote its completion line, and lists the markers by rule with their cells
and first boxes. All runs were pinned to three cores and timed:

.. code-block:: text

   taskset -c 12-14 /usr/bin/time -v \
       python3 scripts/extra_drc.py build/drc-extra/ofdr.gds --part extra --run-dir build/drc-extra/run-extra

What ran
--------

========================== ============================= ============ ============ ========================
Part                       Decks                         Wall time    Peak memory  Result
========================== ============================= ============ ============ ========================
whole deck, ``--mp 3``     maximal, density, all tables  11 min       10.1 GiB     stopped at the limit
extra rules,               maximal, forbidden, pin       3 h 30 min   8.4 GiB      stopped: 235 of 272 extra
``--part extra``                                                                   rules ended, no marker
main deck in one process,  tables, density               3.8 min      3.9 GiB      stopped above 10 GiB
``--part main --mp 1``                                                             with the extra rules
density on 2 threads,      density                       22.5 min     2.5 GiB      147 markers in 11 rules
``--part density``
========================== ============================= ============ ============ ========================

The whole deck did not fit in 10 GiB. The runner starts one KLayout
process per deck, and each reads the layout and derives every layer
again. After 10 min the maximal deck held 4.0 GiB, the density deck
2.2 GiB and the NWell table 1.9 GiB, one table had ended at 4.0 GiB, and
the three together reached 10.1 GiB after 11 min:

.. code-block:: text

   FAIL: deck stopped at 10.1 GiB, over the 10 GiB limit

The runner has no table name for the extra rules (``--table`` leaves the
maximal deck out), so they ran first with ``--no_feol --no_beol
--no_density --no_offgrid --no_angle``, which leaves the maximal deck
with the small forbidden and pin tables. The maximal deck alone held up
to 8.4 GiB on one core. The main deck in one process, started beside it,
was stopped after 3.8 min, when the two passed 10 GiB together. Its
density deck alone fitted beside the extra rules on two threads. Of the
main deck's front-end, back-end and geometry tables, only the Schottky
diode table ended (no marker), in the stopped first run.

The maximal deck on the whole layout had not ended at 00:16, after
3 h 30 min on one core, and was stopped to end this run in its time. It
writes its report only when it ends, but its count line for each rule
reached the log when it was stopped. The 235 rules that had ended, the
latch-up rules among them, found no marker:

.. code-block:: text

   Rule LU.a: 0 error(s)
   Rule V4.b1: 0 error(s)
   Rule M2.c1: 0 error(s)
   Rule Slt.b.M3: 0 error(s)

The 37 rules left are the slit rules from ``Slt.c.M3`` to ``Slt.h4``
(Metal3 to TopMetal2), ``NW.c1.dig``, ``NW.d1.dig``, ``NW.e1.dig`` and
the four ``LBE`` rules. The slit rules ask for slits in metal wider than
30 um, and our widest metal outside the SRAMs is the 4 um TopMetal1
strap. The GDS holds no ThickGateOx and no LBE shape, so the other seven
have nothing to check. A window of a
twentieth of the die took 11 to 15 min (below), so the whole deck needs
about four hours alone, and it cannot share 10 GiB with the main deck.

Windows and macros
------------------

The maximal deck writes nothing until it ends, so its rules also ran on
windows of the layout and on each SRAM master alone, in the memory and
cores left beside it. A window is a 700 x 500 um clip of the GDS
(KLayout's ``Layout.clip``), run through the same script with
``--part extra --mp 1``. The clip cuts cells and wires at its edges, and
22 to 31 rules fire on the cut shapes (``Gat.c``, ``Act.c``, ``NW.c``,
``M2.d`` and others), which shows that the deck reads this layout's
layers. Every marker of every window lay within 3 um of a cut edge. None
lay inside a window, on the die edge or at a pin.

==================== ====================== ========================================== ========= ===========
Window               x, y (um)              Contains                                   Wall time Markers off
                                                                                                 the cut
==================== ====================== ========================================== ========= ===========
south-west           0-700, 0-500           west and south die edges, lane 0's         11.3 min  0
                                            spectrum memory, core rows, straps
west middle          0-700, 864-1364        ADC bus pins, supply pin labels, the west  12.7 min  0
                                            end of the sweep records
centre               500-1200, 850-1350     most of both sweep records, their Metal5   12.7 min  0
                                            straps and the halo's cut rows
south, pin gap       1400-2100, 0-500       AHB-Lite, scan, clock and reset pins,      14.7 min  0
                                            lanes 1 and 2's memory edges
east middle          2415-3115, 864-1364    result pins, east die edge                 11.5 min  0
north-east           2415-3115, 1729-2229   north and east die edges, the east end of  12.0 min  0
                                            the transform's 512-word delay
==================== ====================== ========================================== ========= ===========

The six windows cover 2.1 mm2, 30% of the die, and each held about
1 GiB.

Since the copy, the flow wrote the layout of run 026 (commit 6c69d9f,
``build/flow/final/ofdr.gds`` of 21:22, sha256 ``e4f8cbc714b5...c277ace``),
on which run 027's sign-off ran. It moves the lanes over their memories
and gives each rail crossing under the TopMetal1 straps a stack of four
cuts. The same six windows of that GDS gave no marker off the cut either
(11.3 to 14.7 min each).

The SRAM masters ran alone with the extra rules (``--part extra --mp 1``)
and with the main deck (``--part main --mp 1``, the 256 x 32 memory with
the whole deck):

=================================== ==== ============ ====================================
Macro                               Used Extra rules  Main deck
=================================== ==== ============ ====================================
``RM_IHPSG13_1P_512x64_c2_bm_bist`` 2    0            8 ``metal1_pin_Offgrid`` in
                                                      ``RM_IHPSG13_1P_BLDRV``, global
                                                      density of the macro alone
``RM_IHPSG13_2P_512x32_c2_bm_bist`` 4    0            global density of the macro alone
``RM_IHPSG13_2P_256x32_c2_bm_bist`` 2    0            global density of the macro alone
=================================== ==== ============ ====================================

.. code-block:: text

   metal1_pin_Offgrid: 3.1 metal1_pin_Offgrid: metal1_pin layer is Offgrid (All features are on a drawing grid of 5 nm)
     RM_IHPSG13_1P_BLDRV:r0 (0.001,3.9;0.001,3.9) in RM_IHPSG13_1P_512x64_c2_bm_bist (423.351,33.6;423.351,33.6)

Markers by rule
---------------

Markers of the whole layout are counted once per cell, as deep mode
reports them.

====================== ========== ======= ===================================== =====================
Rule                   Deck       Markers Cause                                 Action
====================== ========== ======= ===================================== =====================
``M1.j`` to ``M5.j``   density    1 each  no metal fill: 29.5, 13.5, 15.8,      chip fill, see below
                                          13.5 and 9.0% against 35%
``M2Fil.h`` to         density    35 each no metal fill: all 35 windows of      chip fill, see below
``M5Fil.h``                               800 x 800 um under 25%, the lowest
                                          8.3, 9.2, 6.2 and 4.8%
``TM1.c``              density    1       the supply straps alone, 15.5%        chip fill
                                          against 25%
``TM2.c``              density    1       TopMetal2 is left to the chip         chip level
``metal1_pin_Offgrid`` offgrid    8       pin shapes 1 nm off the 5 nm grid     kit macro, listed
                                          in the kit's cell
                                          ``RM_IHPSG13_1P_BLDRV`` of the
                                          single-port SRAM (from the macro
                                          alone)
extra rules            maximal    0       235 of 272 rules ended on the whole   the other 37: see
                                          layout; none off the cut in twelve    Not checked
                                          windows and in the SRAM masters
forbidden, pin tables  main       0
====================== ========== ======= ===================================== =====================

Causes and fixes
----------------

No marker has its cause in our own layout (flow settings, grid or pins)
in what ran. The density rules fail because the block carries no metal
fill (``USE_FILL = 0``) and TopMetal2 is left to the chip, so they are
settled at the chip level after its fill. Note that the abstract
obstructs Metal1 to Metal5 over the whole block, so a chip fill that works
from the abstract will not reach inside, and the windows inside the
block stay under 25%. Either the chip fills the merged GDS, or the block
takes the platform's fill (``export USE_FILL = 1`` under Finishing in
``flow/config.mk``) and its timing, LVS and DRC are run again with the
fill in place. The integration notes should say which, with these
figures.

The off-grid pin shapes lie inside the kit's single-port SRAM, in a cell
that every copy of the macro repeats, on the Metal1 pin layer only.
Sign-off's DRC sees the SRAMs as black boxes (integration notes, Not
verified), so it does not reach them. They are listed for the kit, not
fixed in the block.

Checking the check
------------------

The script fails when the report is missing or cannot be read. A copy of
the density report cut to half its length gave:

.. code-block:: text

   $ python3 scripts/extra_drc.py --report build/drc-extra/truncated.lyrdb
   FAIL: cannot parse build/drc-extra/truncated.lyrdb: unclosed token: line 1547, column 3
   exit 1

The NWell report of the stopped first run, which its deck left unfinished,
gave ``FAIL: ... holds no rule categories``, and every stopped run ended
with exit 1 (``FAIL: run_drc.py exited with -15`` for the extra rules).

Not checked
-----------

- 37 of the extra rules on the whole layout (slits on Metal3 to
  TopMetal2, the three digital NWell rules and the LBE rules). Their result
  rests on the twelve windows (30% of each layout's die) and on the SRAM
  masters alone, and a window hides any marker within 3 um of its cut.
- The main deck's front-end, back-end and geometry tables on this GDS,
  beyond the Schottky diode table. Sign-off runs them, without the extra
  rules, and they passed on run 026's layout in run 027.
- The antenna rules (``--antenna``, off by default) and the density
  sanity markers (``--density_sanity``).
- Run 026's layout beyond its six windows.
