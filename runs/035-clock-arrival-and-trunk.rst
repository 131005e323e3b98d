Run 035: every register's clock within 2.7 ns, with the fill
=============================================================

The specification applied the 2.7 ns insertion cap to the mean that
sign-off reports. A chip team reads the cap as the latest sink's
arrival, so the project's clock check now holds the latest ``clk``
register to it, on parasitics extracted as sign-off extracts them, once
without the fill and once with every fill box taken as grounded metal
(``make check-clocks``). It reports insertion without the variation
derate, as sign-off does. On the release 2.1 layout (084dd00, run 032) it
passes without the fill and fails with it:

.. code-block:: text

   clk    register     28330      2.255      2.662  u_frontend.u_interpolator.g_component[0].delay_3[4][8]$_DFF_P__clone752/CLK
   clock arrival: mode func, corner slow, .../final/ofdr.def, SPEF .../fill_effect/plain/ofdr_slow.spef (plain)
   PASS: clock arrival
   clk    register     28330      2.327      2.733  u_frontend.u_interpolator.g_component[0].delay_3[4][8]$_DFF_P__clone752/CLK
   clock arrival: mode func, corner slow, .../final/ofdr.def, SPEF .../fill_effect/ground/ofdr_slow.spef (ground)
   FAIL: clk insertion 2.733 ns at u_frontend.u_interpolator.g_component[0].delay_3[4][8]$_DFF_P__clone752/CLK exceeds 2.7 ns

Where the time goes
-------------------

The latest register sits under the front end's point gate, whose 3,331
registers spread over 1.7 x 0.9 mm. Its tree was the slowest as built
(2.546 ns at the clock stage), and every other tree is delayed to within
0.1 ns of the slowest, so the latest register sets the whole block. Of
its 2.66 ns, 1.20 ns were spent before the quadrant tap (derated figures
from the sign-off-scaled parasitics):

.. code-block:: text

   clock_trunk_centre/X   0.208   0.453
   clock_trunk_west/A     0.040   0.493
   clock_trunk_west/X     0.223   0.715   7 loads, 0.467 pF
   clock_tap_north_west/A 0.178   0.893   slew 0.372 ns
   clock_tap_north_west/X 0.307   1.201

The west arm drove its two taps and five SRAM branches, so its net ran
from the lanes' memories on the south edge to ``u_delay128`` on the
north edge. With the grounded fill the tree nets below the taps gained
20.1% of capacitance (leaves 18.6%), the trunk only 6.8%, since the fill
already keeps 3 um from the trunk and tap nets on their own layer and the
layers next to them.

Trunk
-----

The SRAM branches now hang on two memory arms of their own, fed by the
root and placed beside the trunk's centre, and the register arms drive
only the taps. A first attempt placed the memory arms beside the root in
the pin gap. Their double-width wires then crowded the gap's mouth
between the spectrum memories, and global routing ended with 11 tracks
of overflow on 10 edges (lane 1's north-east memory corner and lane 2's
north-west one). Beside the centre the branches take the routes they
had before, and global routing ends without overflow. The SRAM branches
arrive earlier than before and the clock repair delays each until its
macro leads its capture flip-flops by 0.3 ns, as it did.

The same run corrected lane 2's fence. Its first box had its west edge
east of its east edge (x from 2,017 to 1,917 um), so that lane 2's fence
overlapped lane 1's above the host bridge's corner. Lane 2 now starts at
the gap beside its memory and 100 um past it above the host corner.

================================= ============= ============
Clock, slow corner                Release 2.1   This run
================================= ============= ============
tap output (derated)              1.201 ns      1.056 ns
slowest tree as built             2.546 ns      2.323 ns
trees balanced to                 2.559 ns      2.357 ns
latest register, no fill          2.662 ns      2.462 ns
latest register, fill bound       2.733 ns      2.526 ns
mean insertion, no fill           2.450 ns      2.285 ns
mean insertion, fill bound        2.522 ns      2.345 ns
port registers from their mean    0.016 ns      0.103 ns
port register spread              0.030 ns      0.198 ns
================================= ============= ============

The port registers spread more because the ADC and result registers now
sit on trees that the balance left at different points within its
0.1 ns step. Both stay inside their limits (0.3 and 0.6 ns).

Recovery and clock-gating checks
--------------------------------

The first layout with the new trunk (commit 3684168) had +0.279 ns of
setup without the fill and only +0.014 ns with the grounded fill. The
path was a clock-gating check, not a register path: the reset's
synchronizer reaches lane 0's pipeline gate enable through its slew
buffers and a two-input gate of the largest size that drives 0.14 pF to
the gate, at 0.71 ns of slew with the fill. The hold ECO's setup step
resizes cells on setup paths only, and the layout tool's setup repair
leaves recovery and clock-gating checks alone, so this path was never
touched. A setup margin of 0.4 ns for the ECO changed nothing, for that
reason.

The hold ECO now takes every path that ends at a reset pin or a clock
gate's enable with less than ``RECOVERY_ECO_MARGIN`` (0.6 ns) on the
sign-off-scaled parasitics, makes each cell on it one size stronger and
puts an eight-drive buffer after a cell that is already at its largest
size. With 0.4 ns it found nothing to do, since that path had 0.425 ns
on its parasitics; the fill's loss on it (0.41 ns) is larger than on any
register path. With 0.6 ns:

.. code-block:: text

   Hold ECO before: worst hold fast 0.0335 ns, slow 0.072 ns, worst setup slow 0.2788 ns, 0 endpoints below 0.02 ns at fast
   Recovery ECO: 93 cells made stronger, 3 buffers after cells at their largest size, worst recovery or gating check slow 0.8344 ns
   Hold ECO: 428 hold buffers added

============================== ============= ============= ==========
Slow corner, func               Release 2.1   Trunk alone   With the
                                                            recovery ECO
============================== ============= ============= ==========
setup, no fill                  +0.256        +0.279        +0.279
setup, fill bound               +0.139        +0.014        +0.159
hold (fast), no fill            +0.048        +0.095        +0.095
hold (fast), fill bound         +0.043        +0.087        +0.087
hold buffers of the ECO         948           427           428
global-route overflow           0             0             0
============================== ============= ============= ==========

Sign-off's slack check on the trunk-alone layout gave setup +0.280 ns
and hold +0.095 ns (``--only slack``).

Hold buffers
------------

Release 2.1 had 3,261 hold buffers (cells named ``hold<N>``), against
2,178 in release 2.0. ``make report-hold-buffers`` traces each one to
the pin it feeds and back to its launch register, and names the clock
tree at both ends. On the release 2.1 layout:

==================================== =======
Capture pin                          Buffers
==================================== =======
scan input (SCD)                     2,136
SRAM data, mask and address inputs   911
D and RESET_B                        155
D from the ADC ports                 59
==================================== =======

3,242 of the 3,261 sit on paths whose launch and capture registers are
on different clock trees. Every SCD buffer is on such a scan hop, while
none of the 25,169 hops inside one tree needed one. The chains were
stitched by location, so they stepped between neighbouring gated trees
and quadrant trees every few flip-flops (3,052 cross-tree hops), and each
of those hops carries the skew of two trees that part at the trunk's
centre plus the derate on about 0.8 ns of unshared clock path. Lane 1's
gate hangs on the south-west tap while its registers reach into the
east half, which adds to it. The hold ECO added 948 buffers, all as the
layout tool's padding of endpoints it judged close, since no endpoint
was under its margin. The SRAM inputs need theirs, because of the
macros' own hold time.

The chains are now stitched tree by tree: the clk flip-flops are grouped
by the clock gate that clocks them, or by the quadrant whose buffer will
clock a free-running one, the groups are taken in the serpentine order
of their centres, and each group in a serpentine of its own. The 26
trees then give about 40 cross-tree hops in place of 3,052.

=================================== ============= ============= ==========
Hold buffers (``hold<N>``)          Release 2.1   Trunk, ECO    Chains by
                                                                tree
=================================== ============= ============= ==========
whole layout                        3,261         2,241         1,322
of which the hold ECO               948           428           191
=================================== ============= ============= ==========

Setup with the fill bound
-------------------------

With the chains by tree the worst path with the fill bound was a
register path in the front end's CORDIC, +0.048 ns against +0.301 ns
without the fill: a one-size XNOR at its end drives four copies of its
register, 0.04 pF at 0.54 ns of slew, and lost 0.25 ns. Raising the
ECO's setup margin from 0.15 to 0.3 ns resized other cells and left this
one, since the kit has no larger XNOR. The ECO now also puts an
eight-drive buffer after a cell of the largest size that takes over
0.3 ns on a register path below ``RECOVERY_ECO_MARGIN``; it found 12.

.. code-block:: text

   Setup ECO: worst setup slow 0.2918 ns after resizing
   Recovery ECO: 0 cells made stronger, 12 buffers after cells at their largest size, worst recovery or gating check slow 0.9918 ns, worst setup slow 0.2918 ns
   Hold ECO: 203 hold buffers added

=============================== ============ ============ ============
Slow corner, func               Chains by    ECO setup    Weak cells
                                tree         margin 0.3   buffered
=============================== ============ ============ ============
setup, no fill                  +0.207       +0.292       +0.292
setup, fill bound               +0.048       +0.048       +0.210
hold (fast), no fill            +0.085       +0.085       +0.085
latest register, no fill        2.424 ns     2.424 ns     2.424 ns
latest register, fill bound     2.474 ns     2.474 ns     2.474 ns
=============================== ============ ============ ============

Activ fill in the GDS only
--------------------------

The Activ fill of run 033 was merged here as fixed instances of a
generated cell, ``ofdr_activ_fill``, with its LEF and GDS given to
sign-off as a macro. On the layout with the new trunk and the recovery
ECO, sign-off's placement, grid, antenna and macros checks passed, and
its layout-versus-schematic check stopped:

.. code-block:: text

   PASS  macros       17 of 17 items passed, 233 s
   ERROR lvs          6 of 7 items passed, 1305 s
   error run Magic did not write .../lvs/master63x.ext

``master63x`` is the fill cell in the GDS that sign-off extracts, and it
is empty there, because that GDS keeps no filler datatype. The
extractor writes nothing for an empty cell, which a small test with the
kit's rule file repeated: a cell holding an Activ filler square got an
extraction file, while a cell holding only a prBoundary shape, or
nothing, got none. Anything that would keep
the cell in sign-off's GDS is a drawn device or wiring layer. The fill
squares are therefore drawn flat into the top cell of the merged GDS,
and the database and DEF hold no Activ fill (the technology LEF has no
Activ layer, and the router's DEF reader stopped on Activ in FILLS, run
033). The fill stage's list of squares, the GDS and the project's own
density check carry the fill. ``signoff/pending`` lists the cell form as
a tool limit.
