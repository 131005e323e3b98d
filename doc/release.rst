Releases
========

Release 2.4 is the current release. It is release 2.3's layout with one
change made in the metal layers alone: STATUS[27:24] reads the
record-drop count of the last accepted record, and the metal revision
in ``ID[15:8]`` reads 1 (specification, Metal-only changes). The change
takes 41 of the layout's spare cells and adds, removes, resizes and
moves no cell. Release 2.4 is commit 7761104.

Release 2.3 (commit 5da40e9) is release 2.2's RTL with 94 clusters of
spare cells and a metal revision in the base layers, and with every net
of its layout kept under 300 um by the placement repair, so that setup
stays positive with the fill taken as grounded metal. Release 2.2
(commit e91abad), release 2.1 (commit 084dd00), release 2.0 (commit
415f141) and release 1.0 (one lane, commit 20d15f7) stay buildable from
their commits.

Contents of release 2.4
-----------------------

================================ ============================================
Item                             Where
================================ ============================================
RTL                              ``rtl/``, release 2.3's RTL with
                                 STATUS[27:24] and metal revision 1
Base netlist                     ``flow/base/ofdr_release_2_3.v.xz``,
                                 release 2.3's synthesized netlist, from
                                 which the flow rebuilds release 2.3's
                                 layout before the change
Abstract                         ``views/ofdr.lef``
Timing, slow and fast            ``views/ofdr_slow.lib``, ``views/ofdr_fast.lib``
Constraints, per mode and corner ``constraints/handoff/``
Layout with fill, netlist,       built by ``make views`` into ``build/views/``
parasitics
Documents                        specification, interface, units, design
                                 review, integration notes
Reference model and testbench    ``model/``, ``tb/``, ``tests/``
================================ ============================================

The abstract LEF of release 2.4 is release 2.3's. Its Liberty views and
fast-corner SDC differ from release 2.3's in the port capacitance of a
few host bridge inputs and by 1 ps of clock arrival at the fast corner.

Figures side by side
--------------------

Each release's figures come from ``make signoff`` with ``--release`` on
a clean checkout of its commit, and from the kit's whole DRC with its
extra rules on the GDS that run built: runs 036 and 037 for release 2.2,
run 043 for release 2.3 and run 044 for release 2.4. Release 2.3's kit
DRC ran to its end on a rebuild of its commit, whose GDS differs from
run 043's only in its time stamps (run 046).

=============================== ===================== ===================== =====================
Figure                          Release 2.2           Release 2.3           Release 2.4
=============================== ===================== ===================== =====================
Commit                          e91abad               5da40e9               7761104
Cells synthesized               163,575               163,584               163,952 (new RTL)
Cells placed, spares apart      190,032               191,986               release 2.3's
Spare cells                     none                  2,726 in 94 clusters  41 used, revision 1
Cell area, utilization          3.387 mm2             3.385 mm2, 66.7%      3.385 mm2, 66.7%
Setup, hold, worst mode and     +0.294 ns, +0.085 ns  +0.195 ns, +0.106 ns  +0.196 ns, +0.106 ns
corner
Setup and hold with the fill    +0.210 ns, +0.089 ns  +0.011 ns, +0.107 ns  +0.012 ns, +0.107 ns
taken as grounded metal
Insertion, slow, mean           2.266 ns              2.300 ns              2.300 ns
Insertion, slow, mean with the  2.327 ns              2.368 ns              2.367 ns
fill bound
Latest register, slow           2.424 ns              2.481 ns              2.481 ns
Latest register, slow, with     2.474 ns              2.532 ns              2.531 ns
the fill bound
Static IR drop, VDD and VSS     0.10%, 0.09%          0.18%, 0.10%          0.18%, 0.10%
Power, workload at typical      365 mW                356 mW                356 mW
Global-route overflow, first    0, 0, 0 tracks        2, 2, 1 tracks        release 2.3's routes
route, after repair_design,
after the later repairs
Kit DRC, extra rules            TM2.c and the SRAM    TM2.c and the SRAM    TM2.c and the SRAM
                                off-grid pins only    off-grid pins only    off-grid pins only
Frozen: cells added, removed,   does not apply        does not apply        0, 0, 0, 0; 91 nets
resized, moved; nets rerouted                                               rerouted
Equivalence                     passed                passed                passed, with the
                                                                            resynthesized new RTL
Hand-off SDC, Liberty arcs      0.9 ps, 6.9 ps        0.8 ps, 8.9 ps        0.7 ps, 8.9 ps
Coverage, lines and branches    99.4%, 99.5%          99.4%, 99.5%          99.4%, 99.5%
Mutants, default draw           27 of 30, 17 of 20    27 of 30, 17 of 20    27 of 30, 17 of 20
``make signoff``, time          51 min 34 s           67 min 24 s           1 h 31 min 41 s
Sign-off peak, cores            44.65 GB, default     37.15 GB, 6           38.47 GB, 4
=============================== ===================== ===================== =====================

The times leave out the hold before sign-off of runs 043 (62 min 37 s)
and 044 (36 min 31 s). Release 2.4's run includes the rebuild of
release 2.3's layout and the frozen check.

Known limits of releases 2.3 and 2.4
------------------------------------

- The fill-bound setup is positive but short of release 2.2's +0.210 ns.
  The routed setup repair stops at memory read paths that only the
  memory's pin drives, and global placement spreads the interpolator's
  sums over the die (run 041).
- Global routing overflows by 2 tracks at the first route and after
  repair_design, and by 1 after the later repairs, at the pin gap's
  mouth between spectrum memories 1 and 2, with free tracks left and a
  clean detailed route (``signoff/pending``).
- The metal-only change is made in place: ``rtl/`` holds release 2.4's
  RTL, and the flow rebuilds release 2.3's layout from a committed
  synthesized netlist rather than from release 2.3's RTL.
- The database and the DEF hold no Activ fill. The fill as fixed cells
  stopped sign-off's LVS, so the squares are drawn into the GDS only
  (run 035, and again with sign-off 1.6d in run 045).
- The kit's TopMetal2 density rule (at least 25%) can only be met by the
  chip, since the block leaves TopMetal2 empty.
- The fill's effect on timing is bounded with the fill taken as grounded
  metal. Sign-off's extraction reads no fill, and floating fill was not
  extracted.
- Mutants 103 and 104 of the default draw are caught only by the bound
  checkers of the four-state runs. Of the second draw, mutants 7, 30, 91
  and 103 survive sign-off's bench: 7 is proved confined to stage 6 of the
  transform, 103 is proved except at the first edge of a reset, and the
  proofs for 30 and 91 are undecided. No mutant of sign-off's draw lands
  on the STATUS[27:24] logic, which four listed faults cover instead
  (``make bench-faults``).
- Sign-off's comparison of the synthesized netlist with the RTL rests on
  random cycles for part of its compare points, not on a proof.
- There is no typical or shift-mode Liberty view, and the ``rst_n`` arcs
  of the views are tighter than the block's.
- Both clocks must keep running while either reset is low (the interface
  document, Resets). No bench run stops a clock.

Release 2.2
-----------

Release 2.2 (commit e91abad) added Activ fill in the die ring and the
macro halos, fed the SRAMs from memory arms of their own, stitched the
scan chains tree by tree, and strengthened the cells of recovery and
clock-gating paths. It had no spare cells and no metal revision.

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
