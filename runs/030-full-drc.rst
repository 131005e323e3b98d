Run 030: the kit's whole DRC on the filled release 2.1 layout
=============================================================

Release 2.1 fills Metal1 to Metal5 and TopMetal1 (datatype 22, in the
cell ``ofdr_DEF_FILL``) and leaves TopMetal2 to the chip. This run put
the filled GDS through every deck of the kit's DRC (``run_drc.py`` of
ihp-sg13g2 0.3.0 on KLayout 0.30.8) outside sign-off: the extra rules
(the ``sg13g2_maximal`` deck, 272 rules), the 37 tables of the main deck
that sign-off also runs, and the density deck. Every rule ended on the
whole layout.

The layout is the third release 2.1 candidate, copied at 05:21 to
``build/drc-full/cand21c/ofdr.gds`` with the checkout at commit fe6dc47:

.. code-block:: text

   sha256  81e673bd5e09b69539eea680c53ec9a0cf40348c3c3633f1e99788698ab25383
   die     3,115.36 x 2,228.62 um, top cell ofdr

Two earlier candidates were replaced while their batches ran, and both
batches were stopped: the first (sha256 ``9565b6a0...``, die 3,116.32 um
wide) after 34 min, the second (``bbf2da34...``) after 62 min with 37 of
48 jobs ended. Their results are not used here, except their measured
times and memory for the balance below. The second one's ended jobs had
found fill-spacing markers on Metal1 to Metal5 as well (``M2Fil.b`` 356,
``M3Fil.b`` 439), and its density deck only ``TM2.c``, with Activ at
35.02%.

Splitting the extra rules
-------------------------

The extra deck holds everything in one KLayout process: 272 rules after
573 layer statements (98 of them read from the GDS), all kept alive to
the end, which is why it took 8.4 GiB and more than 3 h 30 min in run
025. We cut it by rule. ``scripts/drc_parts.py generate`` reads the
kit's deck each time it runs and parses it into its header (support
classes and switches), the layer statements and the rule blocks, some of
them inside ``if $fillerRules``, ``$latchUpRules`` or
``$recommendedRules``. It writes each part into ``build/drc-full/parts``
with the kit's header, its own rule blocks under their conditions, and
the layers that those blocks use, found by following each name back
through the assignments. Every kept line is the kit's own. The only
added lines write the time and memory after each statement to a marks
file beside the part's log, so that a stopped part still shows what
ended. The generator reads the parts back and fails if a rule of the
kit's deck is in no part or in two, if a part holds a line that the
kit's deck lacks, or if the deck has a shape it does not know (a rule
written outside a rule block, a layer derived twice, another line inside
a condition). Each part is the kit's deck less whole rules, and a rule
reads only layers, so it gives the result that it gives in the whole
deck.

We checked this on run 025's window of 700 x 500 um
(``build/drc-extra/crop/ofdr.gds``), where the whole deck had ended in
11.3 min. Eight parts found the same 984 distinct markers, rule by rule
and cell by cell. Deep mode counted them as 1,075 markers against 1,122,
because the whole deck splits some standard cells into orientation
variants (``sg13g2_sdfrbpq_1$1:m90`` and ``:r0``) and reports a marker
once in each. Merged over the variants the two sets are equal.

Run 025's logs carry no time per rule, because the deck's count lines
leave KLayout's output buffer only at the end, so we measured instead.
Eight parts ran on the release 2.0 GDS (``build/flow-x4/final/ofdr.gds``,
sha256 ``192233bb...``, no fill) with a mark after every statement, and
the first candidate's stopped batch added the filled layout's times.
Four latch-up rules take most of the time:

====================================================== ======= ===========
Statement                                              Minutes Measured on
====================================================== ======= ===========
``LU.a`` (P+Activ within 20 um of an NWell tie)        32.5    release 2.0
``size_Cont``, the 6 um contact growth used by LU.d    28.6    release 2.0
the abutted substrate tie layer used by ``LU.c1``      18.4    release 2.0
``LU.c``                                               13.1    release 2.0
``pSD.e``                                              6.7     candidate 1
``pSD.d``                                              6.2     candidate 1
any other statement                                    4 or
                                                       less
====================================================== ======= ===========

``LU.d1`` grows the contacts once more inside its own block. So
``LU.a``, ``LU.d``, ``LU.d1`` and ``LU.c1`` run as parts of their own,
and a longest-first assignment that counts each part's layers once
spreads the other 268 rules over six parts, estimated at about 27 min
each (8 to 25 min measured). A tiled
run was not needed: on release 2.0 no part took more than 43 min on one
core, so the kit's deck could check the whole layout as it stands, with
no halo and no cut shapes. KLayout's threads do not shorten the extra
deck (run 025 gave it three and used 103% of one core).

The main deck ran table by table through the kit's runner, and density
through its ``--density_only`` deck on two threads. All jobs were in
deep mode with top cell ``ofdr`` and pinned to eight cores. Their memory
was summed over every job and sampled every 5 s. Each job was expected
to need the peak it had on the second candidate, and a job started only
where the expected peaks of all running jobs and its own fitted under
23 GiB. Had the sum passed that limit, the newest job would have been
stopped and queued once more, which did not happen in this batch.

.. code-block:: text

   python3 scripts/drc_parts.py generate --parts 10 \
       --timing build/drc-full/timing-merged.json --out build/drc-full/parts
   /usr/bin/time -v python3 scripts/drc_parts.py run build/drc-full/cand21c/ofdr.gds \
       --parts-dir build/drc-full/parts --run-dir build/drc-full/run \
       --cores 7,8,9,10,11,12,13,14 --memory-limit 23 --part-memory 4.5 \
       --density-threads 2 --expect build/drc-full/expect-21b.json \
       --time-limit 110 --poll 5
   python3 scripts/extra_drc.py --batch build/drc-full/run
   python3 scripts/extra_drc.py build/drc-full/cand21c/ofdr.gds --density

Each part runs as ``klayout -b -r maximal_NN.drc`` with the switches
that ``run_drc.py`` gives the extra deck (deep mode, one thread, the
kit's rule values). Each main table runs as ``run_drc.py --table=T
--mp=1 --density_thr=1 --disable_extra_rules --no_density``.

What ran
--------

The batch started at 05:21 and ended at 06:43, after 1 h 22 min of wall
time, with every job ended. The sum of the resident sets of its jobs,
sampled every 5 s, peaked at 22.84 GiB. The largest single job was the
main deck's angle table (12.87 GiB, 34.9 min on the filled layout). Our
own measuring scripts beside the batch brought the sum once to
23.54 GiB (06:27), when a watchdog stopped the density measurement,
which was then run again. ``extra_drc.py --batch`` read every report:

.. code-block:: text

   all 48 jobs ended, 272 extra rules with a result

=============================== ====== ========= ========== ==========================
Job                             Rules  Wall time Peak (GiB) Markers
=============================== ====== ========= ========== ==========================
maximal_01 (LU.a)               1      41.8 min  4.09       0
maximal_02 (LU.d1)              1      35.2 min  5.53       0
maximal_03 (LU.d)               1      36.8 min  5.31       0
maximal_04 (LU.c1)              1      29.9 min  4.13       0
maximal_05                      42     24.5 min  4.26       0
maximal_06                      50     11.0 min  4.87       M3Fil.b 428, M2Fil.b 340, M1Fil.b 1
maximal_07                      55     15.7 min  3.80       0
maximal_08                      40     16.7 min  4.57       TM1Fil.b 2
maximal_09                      44     8.0 min   4.39       M4Fil.b 92, M5Fil.b 49
maximal_10                      37     17.8 min  4.39       0
main activ                      -      3.0 min   2.08       0
main activfiller                -      5.7 min   1.92       0
main angle                      -      34.9 min  12.87      0
main cont                       -      11.7 min  4.41       0
main contbar                    -      4.0 min   3.87       0
main copperpillar               -      2.0 min   1.40       0
main forbidden                  -      2.2 min   1.46       0
main gatpoly                    -      3.6 min   1.72       0
main gatpolyfiller              -      6.5 min   2.17       0
main latchup                    -      4.6 min   1.82       0
main lbe                        -      2.1 min   1.34       0
main metal1                     -      8.4 min   3.33       0
main metaln                     -      5.7 min   2.83       0
main metalnfiller               -      5.3 min   1.63       0
main metalslits                 -      2.1 min   1.51       0
main mim                        -      2.0 min   1.48       0
main nbulay                     -      8.0 min   3.71       0
main npnsubstratetie            -      2.7 min   1.78       0
main nwell                      -      16.2 min  3.65       0
main offgrid                    -      16.3 min  3.83       metal1_pin_Offgrid 2,048
main pad                        -      2.4 min   1.40       0
main passiv                     -      1.9 min   1.34       0
main pin                        -      2.5 min   1.62       0
main psd                        -      2.8 min   1.94       0
main pwellblock                 -      3.2 min   1.72       0
main schottkydiode              -      4.4 min   3.93       0
main sealring                   -      2.5 min   1.36       0
main solderbump                 -      2.0 min   1.37       0
main thickgateox                -      2.0 min   1.45       0
main topmetal1                  -      2.3 min   1.40       0
main topmetal1filler            -      2.0 min   1.50       0
main topmetal2                  -      2.1 min   1.50       0
main topmetal2filler            -      2.5 min   1.50       0
main topvia1                    -      1.9 min   1.53       0
main topvia2                    -      2.0 min   1.38       0
main via1                       -      3.1 min   1.78       0
main vian                       -      2.6 min   1.60       0
density, 2 threads              -      23.0 min  2.55       AFil.g 1, TM2.c 1
=============================== ====== ========= ========== ==========================

Markers by rule
---------------

====================== ======= ========================================== ======================
Rule                   Markers Cause                                      Action
====================== ======= ========================================== ======================
``M1Fil.b``            1       two Metal1 fill boxes under 0.42 um apart  fill stage, see below
``M2Fil.b``            340     Metal2 fill boxes, as above                fill stage
``M3Fil.b``            428     Metal3 fill boxes, as above                fill stage
``M4Fil.b``            92      Metal4 fill boxes, as above                fill stage
``M5Fil.b``            49      Metal5 fill boxes, as above                fill stage
``TM1Fil.b``           2       TopMetal1 fill boxes under 3.0 um apart    fill stage
``AFil.g``             1       global Activ density 34.94% against 35%    Activ fill, see below
``TM2.c``              1       TopMetal2 is left to the chip (0.00%)      chip level
``metal1_pin_Offgrid`` 2,048   Metal1 pin shapes 1 or 4 nm off the 5 nm   the kit's macro, listed
                               grid inside the kit's single-port SRAM,
                               1,024 in each of its two instances
====================== ======= ========================================== ======================

Every other rule of the three decks found nothing, the slit, digital
NWell and LBE rules that run 025 left open among them.

Fill spacing
~~~~~~~~~~~~

Every extra-rule marker lies between two boxes of ``ofdr_DEF_FILL`` on
one layer. The kit's main deck, whose tables sign-off's DRC also runs,
has no such rule: its filler tables check the space from fill to drawn
metal (``MnFil.c``) and the largest fill width (``MnFil.a2``), and they
pass. We measured every pair ourselves from the GDS, and the counts
equal the kit's on every layer:

.. code-block:: text

   Metal2: 352991 boxes, 340 pairs under 0.42 um within (26.802,36.345;3089.96,2207.215),
           624 boxes dropped (2234 um2, 0.032% of the die), 0 pairs left
   Metal3: 296379 boxes, 428 pairs under 0.42 um within (23.769,43.242;3083.428,2180.561),
           746 boxes dropped (2671 um2, 0.038% of the die), 0 pairs left
   TopMetal1: 26916 boxes, 2 pairs under 3.0 um within (789.821,1815.914;793.059,1818.296),
           2 boxes dropped (50 um2, 0.001% of the die), 0 pairs left

Each pair is two fill boxes. The fill keeps its space from drawn metal
(which ``MnFil.c`` confirms), from the macros and from the die edge, so
no marker involves a standard cell, an SRAM, a pin or the edge, and the
pairs are spread over the whole die. On Metal2 of the first candidate,
361 of the 365 pairs were two boxes of the same size, 0.02 to 0.41 um
apart and off each other's raster. The fill script places each size
with a raster of its own in each free piece, so two boxes off each
other's raster come from two pieces, and we take it that such pieces
can lie closer than the fill space. Why they do was not found. Merging
the free region between sizes, tried on Metal2 of a later unfilled
layout, left the output unchanged (361 pairs either way).

The fix is a last pass in the fill script: find every pair of boxes of
the layer closer than its fill space after the grid snap, drop both
boxes, check that no pair is left, and fail otherwise. Done on this
layout's boxes, that pass removes at most 2,671 um2 of fill a layer
(0.04% of the die), which moves no density figure below by more than
0.04 points. The fill script belongs to the layout flow and was not
changed here.

Activ density
~~~~~~~~~~~~~

The density deck measures 34.94% of Activ over the die, against a
minimum of 35%. The block has no Activ fill, and the second candidate
had 35.02%. The missing 0.06% is about 4,200 um2. Activ fill in the macro halos and channels
(the kit's ``Activ:filler``, 1/22, with its spaces of 1.1 um to Cont
and GatPoly, 0.42 um to Activ, 1.0 um to NWell and 1.5 um to
PWell:block) would restore it. Until then the rule is listed.

Density
-------

The density deck gives each layer's share of the die, drawing and
filler together less slits. ``extra_drc.py --density`` measured the same
shares from the GDS and each of the 35 windows of 800 x 800 um that the
deck places (a 400 um step from the lower left corner, and a last row
and column flush with the upper and right edges). Its die figures agree
with the deck's to the rounding.

=========== ======== =============== ============== =============== ==============
Layer       Die      Lowest window   at (um)        Highest window  Limits (die,
                                                                    window)
=========== ======== =============== ============== =============== ==============
Activ       34.94%   not measured                                   35-55%
GatPoly     20.73%   not measured                                   15% or more
Metal1      47.33%   44.7%           2000, 1429     51.0%           35-60%, 25-75%
Metal2      38.22%   32.3%           1600, 400      45.9%           35-60%, 25-75%
Metal3      38.72%   32.4%           1600, 400      46.7%           35-60%, 25-75%
Metal4      46.06%   38.1%           1600, 400      50.0%           35-60%, 25-75%
Metal5      52.28%   41.3%           2000, 400      59.0%           35-60%, 25-75%
TopMetal1   44.05%   43.1%           0, 1429        46.4%           25-70%
TopMetal2   0.00%    0.0%                           0.0%            25-70%
=========== ======== =============== ============== =============== ==============

Only Activ and TopMetal2 are outside their limits, as listed above. The
die figures are the density deck's, the windows our own.

Checking the checks
-------------------

The generator failed, as it should, on copies of the kit's deck made
wrong on purpose in ``build/drc-full/fake-kit``:

.. code-block:: text

   FAIL: deck: Activ_Act_d is derived twice
   FAIL: deck: unexpected line inside 'if $fillerRules': Stray = Activ.dup
   FAIL: deck: a rule block without output: -> do
   FAIL: deck: rule Act.d0 is written outside a rule block

``extra_drc.py --batch`` on the second candidate's stopped batch ended
with exit 1 and named every job that had not ended:

.. code-block:: text

   FAIL: main_cont: no end recorded, stopped with its batch, no completion line in ofdr_ofdr_cont.log
   FAIL: maximal_05: never started, no completion line in maximal_05.log
   FAIL: 82 of 272 extra rules without a result: AFil.b, Act.c, EXTB.a, ...

Not checked
-----------

- The antenna deck (``--antenna``, off by default) and the density
  sanity markers (``--density_sanity``).
- The earlier candidates beyond what their stopped batches ended.
- The fill-spacing fix and the Activ fill, which are proposals for the
  layout flow, not run on a layout here.

