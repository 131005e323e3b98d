Releases
========

Release 2.1 is the specified block, three gate lanes (``LANES`` = 3) and
eight SRAM macros, as in release 2.0, now with metal fill on Metal1 to
TopMetal1 inside the block, and with two RTL corrections found by the
bound collision checker and by a proof of the host bridge (see the
specification, RTL freeze). Release 2.1 is commit 084dd00, tagged
``v2.1``. Release 2.0 (commit 415f141, tag ``v2.0``) and release 1.0
(one lane, commit 20d15f7, tag ``v1.0``) stay buildable from their tags.

Contents of release 2.1
-----------------------

================================ ============================================
Item                             Where
================================ ============================================
RTL                              ``rtl/``, the frozen RTL of release 2.0 with
                                 the transform memory's read pointer reset
                                 (be8e3b6) and the host bridge's compute
                                 reset synchronizer (516135b)
Abstract                         ``views/ofdr.lef``
Timing, slow and fast            ``views/ofdr_slow.lib``, ``views/ofdr_fast.lib``
Constraints, per mode and corner ``constraints/handoff/``
Layout with fill, netlist,       built by ``make views`` into ``build/views/``
parasitics
Documents                        specification, interface, units, design
                                 review, integration notes
Reference model and testbench    ``model/``, ``tb/``, ``tests/``
================================ ============================================

The layout comes from the flow of commit e902719 (runs 031 and 032).
Every later build input is the same, so a clean checkout of ``v2.1``
rebuilds the same layout and views.

Figures side by side
--------------------

Release 2.0 figures come from the sign-off of its layout (run 027) and
its release runs on a clean checkout of 415f141 (run 028). Release 2.1
figures come from ``make signoff`` and ``--release`` on a clean checkout
of 084dd00 (run 032), and the fill and density figures from the flow and
the project's own checks of run 031 and the kit's DRC of run 030.

=============================== ===================== =====================
Figure                          Release 2.0           Release 2.1
=============================== ===================== =====================
Cells synthesized               163,575               163,485
Cells routed                    193,798               192,277
Hold buffers                    2,178                 3,261
Metal density, Metal1           29.5%, no fill        47.3%
Metal density, Metal2 to Metal5 9.0 to 15.8%          38.2 to 52.3%
Metal density, TopMetal1        15.5%                 44.1%
Fill boxes                      none                  1,435,566
Setup, worst mode and corner    +0.285 ns             +0.257 ns
Hold, worst mode and corner     +0.095 ns             +0.048 ns
Setup and hold with the fill    \-                    +0.139 ns, +0.043 ns
taken as grounded metal
Clock insertion, slow, mean     2.508 ns              2.449 ns
Latest register clock, slow     2.567 ns              2.593 ns
Static IR drop, VDD and VSS     0.12%, 0.98%          0.11%, 0.10%
Power, workload at typical      364 mW                352 mW
Kit DRC, extra rules            235 of 272 ended, no  all 272 ended; fill
                                marker (run 025)      spacing 912 markers,
                                                      fixed in the flow
                                                      after the run
Kit DRC, density rules          147 markers           AFil.g (Activ 34.94%)
                                                      and TM2.c (chip's)
Coverage, lines and branches    99.4%, 99.3%          99.4%, 99.5%
Mutants, all and control        27 of 30, 17 of 20    27 of 30, 17 of 20
Sign-off ``--release`` alone    28 min 37 s, about    33 min 15 s, 43.5 GB (41.5 GiB)
                                41 GB
=============================== ===================== =====================

The latest register clock is the project's own clock check, on the
flow's parasitics. Run 030 checked the GDS of commit fe6dc47. Its fill
spacing markers (MnFil.b, TM1Fil.b) came from boxes of two neighbouring
free polygons, and commit e902719 drops both boxes of every such pair.
The kit's extra rules did not run again on the release GDS; the
project's fill check, which counted exactly the kit's markers on the
GDS of run 030, counts none on it (run 032).

Known limits of release 2.1
---------------------------

- The global Activ density is 34.94% against the kit's 35% (AFil.g, run
  030). The block has no Activ fill.
- The kit's TopMetal2 density rule (at least 25%) can only be met by the
  chip, since the block leaves TopMetal2 empty.
- The extra rules ran on the GDS before the fill spacing fix. Only the
  project's own spacing check ran on the release GDS.
- Sign-off's own density check (a second configuration with ``[decks]
  density = true``) did not run on the filled layout; the kit's density
  deck of run 030 stands in.
- The fill's effect on timing is bounded with the fill taken as grounded
  metal. Sign-off's extraction reads no fill, and floating fill was not
  extracted.
- The latest register's clock is 2.593 ns by the project's check on the
  flow's parasitics and 2.734 ns with the fill bound on sign-off's scaled
  parasitics. The limit of 2.7 ns is met by the mean insertion
  (2.449 ns), as sign-off reports it.
- Mutants 103 and 104 of the default draw are caught only by the bound
  checkers of the four-state runs, which sign-off's bench may not hold,
  and mutants 7, 30, 91, 98 and 103 of the second draw survive, argued in
  the testbench's README.
- Sign-off's comparison of the synthesized netlist with the RTL rests on
  random cycles for part of its compare points, not on a proof.
- There is no typical or shift-mode Liberty view, and the ``rst_n`` arcs
  of the views are tighter than the block's.
- Both clocks must keep running while either reset is low (the interface
  document, Resets). No bench run stops a clock.

Release 2.0
-----------

Release 2.0 (commit 415f141) had no metal fill, a VSS rail over the
records that the grid fed only from its ends (0.98% of VSS drop), a read
of the word being written in each transform delay memory after every
reset, and a bridge that could take a stale acknowledge when ``hresetn``
ended before ``rst_n``. Its extra-rule DRC did not end on the whole
layout.

Release 1.0
-----------

Release 1.0 (commit 20d15f7) had one lane and six macros. Its slow
Liberty view asked 31.7 ps more hold time than flat timing at
``ahb_hready``, ``ahb_hsel`` and ``ahb_htrans``, over the 20 ps aim (run
016). On the 2.0 layout the same arcs agree within 0.1 ps and every arc
within 8.0 ps (run 027). The rest of its limits carry over to release
2.0 as listed above, except the global-route overflow that one placement
seed in four still showed (run 014): the narrower strap stacks leave
every global route of release 2.0 without overflow (run 026).
