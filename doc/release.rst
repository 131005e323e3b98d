Releases
========

Release 2.0 is the specified block: three gate lanes (``LANES`` = 3) and
eight SRAM macros, 1,024 points a sweep at 130 MHz, and results 2,160 clk
cycles after each record commits. Release 1.0 was the same RTL built with
one lane, and it stays buildable from its tag ``v1.0`` (commit 20d15f7).
Release 2.0 is commit 415f141, tagged ``v2.0``.

Contents of release 2.0
-----------------------

================================ ============================================
Item                             Where
================================ ============================================
RTL                              ``rtl/``, the frozen RTL of release 1.0 with
                                 ``LANES`` = 3 (see the specification, RTL
                                 freeze)
Abstract                         ``views/ofdr.lef``
Timing, slow and fast            ``views/ofdr_slow.lib``, ``views/ofdr_fast.lib``
Constraints, per mode and corner ``constraints/handoff/``
Layout, netlist, parasitics      built by ``make views`` into ``build/views/``
Documents                        specification, interface, units, design
                                 review, integration notes
Reference model and testbench    ``model/``, ``tb/``, ``tests/``
================================ ============================================

The layout comes from the flow of commits 6c69d9f and afb854d (run 026).
Every later build input is the same, so a clean checkout of ``v2.0``
rebuilds the same layout and views.

Figures side by side
--------------------

Release 1.0 figures come from its recorded sign-off (run 016, layout of
7fac006) and ``make signoff`` with ``--release`` on a clean checkout of
20d15f7 (run 017). Release 2.0 figures come from the sign-off of its
layout (run 027), and ``make signoff``, ``make views`` and ``--release``
on a clean checkout of 415f141 passed and gave the same figures (run
028). Routed
cells by unit count the cells that keep their unit's name; the clock,
repair and hold buffers that the flow adds are under "added by the flow".

=============================== ================== ======================
Figure                          Release 1.0        Release 2.0
=============================== ================== ======================
Lanes, SRAM macros              1, 6               3, 8
Cells synthesized               99,659             163,575
- front end                     27,347             27,506
- record buffer                 999                1,030
- transform                     36,374             36,326
- each lane                     31,758             31,696, 31,604, 31,729
- results, host, top            2,032, 925, 224    2,316, 1,121, 247
Cells routed                    118,125            193,798
- front end                     27,196             27,192
- record buffer                 1,198              1,251
- transform                     37,194             37,111
- each lane                     31,357             31,318, 31,238, 31,331
- results, host                 1,935, 976         2,153, 1,280
- added by the flow             18,269             30,924
Hold buffers                    2,629              2,178
Die (um)                        2,533.6 x 1,812.8  3,115.4 x 2,228.6
Die area                        4.59 mm2           6.94 mm2
Power, workload at typical      238 mW             364 mW
Setup, worst mode and corner    +0.317 ns          +0.285 ns
Hold, worst mode and corner     +0.109 ns          +0.095 ns
Clock arrival, slow, mean (clk) 2.352 ns           2.508 ns
Latest register clock, slow     2.416 ns           2.567 ns
Static IR drop, VDD and VSS     0.38%, 0.04%       0.12%, 0.98%
Coverage, lines and branches    99.4%, 99.3%       99.4%, 99.3%
Mutants, all and control        28 of 30, 19 of 20 27 of 30, 17 of 20
=============================== ================== ======================

The synthesized counts are ``make synth`` at 20d15f7 and at a58adfa
(run 023), and the routed ones ``flow/unit_cells.py`` on the release
netlists (run 017 and run 027). The latest register clock is the
project's own clock check. Setup is an SRAM read of ``u_delay512`` in
both releases.

Known limits of release 2.0
---------------------------

- The mutant run catches 27 of 30 and 17 of 20 in control logic, one and
  two fewer than release 1.0, above sign-off's bars. The six survivors
  are argued in the testbench's README; one of them (the spectrum port's
  collision hold in lane 2) is a real hazard that the kit's SRAM model
  cannot show.
- Static IR drop on VSS is 0.98%, against 0.04% in release 1.0, since
  the strap stacks were narrowed to four cuts a layer to free routing
  tracks. It is a third of the 3% budget.
- Sign-off's comparison of the synthesized netlist with the RTL rests on
  20,000 random cycles for 3,112 of its 88,236 compare points (the
  transform's twiddle multipliers among them), not on a proof (run 027).
- The kit's extra DRC rules ran once outside sign-off, on the first
  three-lane layout (run 025): 235 of 272 rules ended without a marker
  before the run was stopped after 3 h 30 min, and twelve windows and the
  SRAM masters alone showed none. The block has no metal fill, so every
  metal layer is under the kit's density rules; the chip must fill the
  merged GDS. The kit's single-port SRAM has eight pin shapes 1 nm off
  grid inside its own cell, and sign-off checks the SRAMs only at their
  pins and edges.
- There is no typical or shift-mode Liberty view, and the ``rst_n`` arcs
  of the views are tighter than the block's.
- Both clocks must keep running while either reset is low (the interface
  document, Resets). No bench run stops a clock.
- The lanes are held over their memories by fences in global placement
  only. The floorplan check measures each lane's median cell, not every
  cell.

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
