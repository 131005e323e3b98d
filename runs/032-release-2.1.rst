Run 032: release 2.1 from a clean checkout
===========================================

The release runs of the filled layout, each alone on the machine unless
said otherwise, in clean checkouts with ``build/`` linked to a folder of
their own.

``make signoff`` at e902719
---------------------------

The first ``make signoff``, on a clean checkout of e902719 (the flow of
run 031 with the fill spacing fix), rebuilt the layout in 15 min, then
ran sign-off and stopped before the own checks, because sign-off failed
one check:

.. code-block:: text

   FAIL  record       18 of 20 items passed, 0 s
           fail power_mw: 352.18, recorded as 364.04 (within 7.28)
           fail wire_length_um: 8.9728e+06, recorded as 1.0024e+07 (within 2e+05)
   SIGNOFF FAIL ofdr (not signed off): 30 passed; failed: record; not applicable: frozen, levels, faults

The two figures moved with the layout: the workload's power is 12 mW
lower, 10 mW of it in the clock network (75 to 65 mW), and the routed
wire is 10% shorter. Every other check passed, among them
drc (0 markers with the fill), lvs (clean), routing (0 router markers,
no short through the fill), slack, clocks and ir. It took 43 min 49 s in
all, with the sign-off command's processes at 42.9 GB at their peak
(drc and lvs together), on a machine of 47 GB.

``signoff run signoff/ofdr.toml --only power,routing --record`` on the
same build renewed the two figures in ``runs/signoff.csv``, committed as
084dd00 (the run took 11 min 48 s). Beside it, ``signoff run signoff/ofdr_density.toml --only drc``
ran the kit's density rules from the second configuration, with its own
``--out``, in 35 min 58 s. Every metal rule passed, over the die and in
the 800 um windows, and two rules failed, both expected:

.. code-block:: text

   FAIL  drc          3 of 5 items passed, 2151 s
           fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.' at (1557.68, 1114.31) in ofdr
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1557.68, 1114.31) in ofdr

   Activ      Density % = 34.94%  [Min = 35.00%,  Max = 55.00%]
   GatPoly    Density % = 20.73%  [Min = 15.00%]
   Metal1     Density % = 47.33%  [Min = 35.00%,  Max = 60.00%]
   Metal2     Density % = 38.19%  [Min = 35.00%,  Max = 60.00%]
   Metal3     Density % = 38.69%  [Min = 35.00%,  Max = 60.00%]
   Metal4     Density % = 46.05%  [Min = 35.00%,  Max = 60.00%]
   Metal5     Density % = 52.27%  [Min = 35.00%,  Max = 60.00%]
   TopMetal1  Density % = 44.05%  [Min = 25.00%,  Max = 70.00%]
   TopMetal2  Density % =  0.00%  [Min = 25.00%,  Max = 70.00%]

TM2.c fails because the block leaves TopMetal2 to the chip, so only the
chip can meet it, and the block's own configuration does not run the
density rules, so no row of ``signoff/pending`` names it. AFil.g (the
block has no Activ fill) is the row ``kit_drc_activ_density``. The runs
of the density rules overlapped the start of the release ``make
signoff`` below by about 11 min, during its build, before its sign-off
started.

Figures
-------

From ``make signoff`` on the clean checkout of 084dd00 (the layout is the
same as at e902719, DEF byte for byte):

============================== ==================== ===================
Figure                         Release 2.0 (027)    Release 2.1 (032)
============================== ==================== ===================
Setup, worst mode and corner   +0.285 ns            +0.257 ns
Hold, worst mode and corner    +0.095 ns            +0.048 ns
Clock insertion, slow, mean    2.508 ns             2.449 ns
Port registers from the mean   0.065 ns             0.170 ns (clk)
Clock skew                     \-                   0.406 ns
Static IR drop, worst rail     0.98% (VSS)          0.11% (VDD; VSS 0.10%)
Power at the workload          364 mW               352 mW
Cells routed                   193,798              192,277
Coverage, lines and branches   99.4%, 99.3%         99.4%, 99.5%
Mutants, all and control       27 of 30, 17 of 20   27 of 30, 17 of 20
============================== ==================== ===================

Every own check passed on the same build: stage balance 0.849 ns, the
largest datapath fanout 8, the latest register clock 2.593 ns, port
registers within 0.060 ns of their interface mean at slow, no TopMetal2
shape, the four-state reset, scan shift through all 16 chains, the fill
density and spacing, and the fill's timing bound (setup +0.139 ns at
slow and hold +0.043 ns at fast with the fill taken as grounded metal,
mean insertion 2.522 ns, total capacitance +14.4%, median clock net
+19.9%).

Release runs at 084dd00
-----------------------

``make signoff`` on a fresh clone of 084dd00 gave SIGNOFF PASS with 31
checks passed and every own check passing, in 51 min 27 s with the
processes of the make at 43.0 GB at their peak:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2000 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS ofdr: 31 passed; not applicable: frozen, levels, faults

Then ``signoff run signoff/ofdr.toml --release --out build/signoff-release``
in the same checkout, alone on the machine, gave SIGNOFF PASS in 33 min
15 s, with its processes at 43.5 GB (41.5 GiB) at their peak, when drc
and lvs ran together, against release 2.0's 28 min 37 s and about 41 GB:

.. code-block:: text

   PASS  lvs          12 of 12 items passed, 1784 s
   PASS  drc          3 of 3 items passed, 1971 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS ofdr: 31 passed; not applicable: frozen, levels, faults

The GDS of that checkout differs from the one that run 030 checked only
in its fill.

The GDS of the release checkout has 1,435,566 fill boxes, 1,613 fewer
than run 030's, which are the boxes dropped in pairs for their spacing
(2, 624, 746, 163, 76 and 2 on Metal1 to TopMetal1). The project's fill check on it counts no
pair of boxes under the kit's filler space on any layer, where it counted
the kit's 912 markers exactly on run 030's GDS:

.. code-block:: text

   Metal2     38.2% (fill 25.0%), global 35-60%, 800 um windows  32.2- 47.2%, fill pairs too close 0: PASS
   TopMetal1  44.1% (fill 28.6%), global 25-70%, 800 um windows  43.0- 46.4%, fill pairs too close 0: PASS

Not run
-------

The kit's extra rules did not run again on the release GDS, and the
views' port and arc comparisons (views-ports, views-arcs) were not
repeated on this layout.
