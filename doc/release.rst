Releases
========

Release 2.2 is the specified block, three gate lanes (``LANES`` = 3) and
eight SRAM macros, with the RTL of release 2.1 unchanged. Its layout adds
Activ fill in the die ring and the macro halos, feeds the SRAMs from
memory arms of their own so that every register's clock arrives within
2.7 ns at the slow corner with the fill, stitches the scan chains tree by
tree, and strengthens the cells of recovery and clock-gating paths.
Release 2.2 is commit e91abad. Release 2.1 (commit 084dd00), release 2.0
(commit 415f141) and release 1.0 (one lane, commit 20d15f7) stay
buildable from their commits.

Contents of release 2.2
-----------------------

================================ ============================================
Item                             Where
================================ ============================================
RTL                              ``rtl/``, the frozen RTL of release 2.1
Abstract                         ``views/ofdr.lef``
Timing, slow and fast            ``views/ofdr_slow.lib``, ``views/ofdr_fast.lib``
Constraints, per mode and corner ``constraints/handoff/``
Layout with fill, netlist,       built by ``make views`` into ``build/views/``
parasitics
Documents                        specification, interface, units, design
                                 review, integration notes
Reference model and testbench    ``model/``, ``tb/``, ``tests/``
================================ ============================================

The layout comes from the flow of run 035. A clean checkout of e91abad
rebuilds the same layout and views (run 037).

Figures side by side
--------------------

Release 2.1 figures come from ``make signoff`` and ``--release`` on a
clean checkout of 084dd00 (run 032), the kit's DRC of run 030 and the
clock check of run 035 on that layout. Release 2.2 figures come from
``make signoff``, ``make views`` and ``--release`` on a clean checkout of
e91abad (run 037) and the kit's DRC on its GDS (run 036).

=============================== ===================== =====================
Figure                          Release 2.1           Release 2.2
=============================== ===================== =====================
Cells synthesized               163,485               163,485
Cells placed                    192,296               190,032
Hold buffers                    3,261                 1,322
Density, Activ                  34.94%, no fill       38.96%
Density, GatPoly                20.7%                 20.76%
Density, Metal1                 47.3%                 47.3%
Density, Metal2 to Metal5       38.2 to 52.3%         38.3 to 52.1%
Density, TopMetal1              44.1%                 44.0%
Setup, hold, worst mode and     +0.257 ns, +0.048 ns  +0.294 ns, +0.085 ns
corner
Setup and hold with the fill    +0.139 ns, +0.043 ns  +0.210 ns, +0.089 ns
taken as grounded metal
Insertion, slow, mean           2.449 ns              2.266 ns
Insertion, slow, mean with the  2.522 ns              2.327 ns
fill bound
Latest register, slow           2.662 ns              2.424 ns
Latest register, slow, with     2.733 ns              2.474 ns
the fill bound
Static IR drop, VDD and VSS     0.11%, 0.10%          0.10%, 0.09%
Power, workload at typical      352 mW                365 mW
Kit DRC, extra rules            all 272 ended on the  all 272 ended: only TM2.c and the SRAM off-grid pins
                                GDS before the fill
                                pair fix: 912 fill
                                pair markers
Kit DRC, density rules          AFil.g (34.94%),      TM2.c (chip's) only
                                TM2.c
Hand-off SDC, Liberty arcs      not compared          0.9 ps, 6.9 ps
Coverage, lines and branches    99.4%, 99.5%          99.4%, 99.5%
Mutants, default draw           27 of 30, 17 of 20    27 of 30, 17 of 20
Mutants, second draw            28 of 30, 17 of 20    28 of 30, 18 of 20
Sign-off ``--release`` alone    33 min 15 s, 43.5 GB  34 min 39 s, 42.2 GB (40.2 GiB)
=============================== ===================== =====================

The latest register figures come from the project's clock check on
parasitics extracted as sign-off extracts them (run 035 for release 2.1).

Known limits of release 2.2
---------------------------

- The database and the DEF hold no Activ fill. The fill as fixed cells
  stopped sign-off's LVS, so the squares are drawn into the GDS only
  (run 035).
- The kit's TopMetal2 density rule (at least 25%) can only be met by the
  chip, since the block leaves TopMetal2 empty.
- The fill's effect on timing is bounded with the fill taken as grounded
  metal. Sign-off's extraction reads no fill, and floating fill was not
  extracted.
- Mutants 103 and 104 of the default draw are caught only by the bound
  checkers of the four-state runs. Of the second draw, mutants 7, 30, 91
  and 103 survive sign-off's bench: 7 is proved confined to stage 6 of the
  transform, 103 is proved except at the first edge of a reset, and the
  proofs for 30 and 91 are undecided.
- Sign-off's comparison of the synthesized netlist with the RTL rests on
  random cycles for part of its compare points, not on a proof.
- There is no typical or shift-mode Liberty view, and the ``rst_n`` arcs
  of the views are tighter than the block's.
- Both clocks must keep running while either reset is low (the interface
  document, Resets). No bench run stops a clock.

Release 2.1
-----------

Release 2.1 (commit 084dd00) had no Activ fill, so the kit's global
Activ rule failed at 34.94%. Its latest register's clock reached 2.662 ns
at the slow corner on sign-off's parasitics and 2.733 ns with the fill
bound, over the 2.7 ns cap, because the SRAM branches loaded the trunk's
register arms. Its scan chains hopped between clock trees, which took
3,261 hold buffers, and lane 2's fence overlapped lane 1's. The kit's
extra rules ran only on a GDS before its fill pair fix.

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
