Release 1.0
===========

Release 1.0 is the first hand-off of the ofdr macro: one gate lane
(``LANES`` = 1), 1,024 points a sweep at 130 MHz, and results 2,160 clk
cycles after each record commits. It is commit 20d15f7, tagged ``v1.0``.

Contents
--------

================================ ============================================
Item                             Where
================================ ============================================
RTL                              ``rtl/``, frozen at 96cfad1 with one change
                                 since (the twiddle look-ahead register, see
                                 the specification, RTL freeze)
Abstract                         ``views/ofdr.lef``
Timing, slow and fast            ``views/ofdr_slow.lib``, ``views/ofdr_fast.lib``
Constraints, per mode and corner ``constraints/handoff/``
Layout, netlist, parasitics      built by ``make views`` into ``build/views/``
Documents                        specification, interface, units, design
                                 review, integration notes
Reference model and testbench    ``model/``, ``tb/``, ``tests/``
================================ ============================================

The layout comes from the flow of commit 7fac006 and the views were
written from it at commit 90e7bcf. Every build input is the same at the
tag, so a clean checkout of ``v1.0`` rebuilds the same layout and views.

Figures
-------

The figures come from two runs on that layout. Run 016 is the recorded
sign-off (``signoff run signoff/ofdr.toml --record``), and run 017 is
``make signoff`` from a clean checkout followed by
``signoff run signoff/ofdr.toml --release``. Both ended SIGNOFF PASS, and
every project check passed in run 017.

==================================== ======================================
Figure                               Value
==================================== ======================================
Setup, worst mode and corner         +0.317 ns (slow, SRAM read)
Hold, worst mode and corner          +0.109 ns (fast, scan shift)
Clock arrival, slow, mean            2.352 ns (clk), 0.354 ns (hclk)
Power, workload at typical           238 mW
Static IR drop                       0.38% (VDD), 0.04% (VSS)
Die                                  2,533.6 x 1,812.8 um (4.59 mm2)
Cells synthesized                    99,659
Coverage                             99.4% lines, 99.3% branches
Mutants caught                       28 of 30, 19 of 20 in control logic
==================================== ======================================

Known limits
------------

- The slow Liberty view asks 31.7 ps more hold time than flat timing at
  ``ahb_hready``, ``ahb_hsel`` and ``ahb_htrans``, over the 20 ps aim.
  The view is the pessimistic side, so a top that meets it also meets the
  block. The three inputs meet at one AND-OR gate whose two inputs carry a
  net and its inverse, which the layout tool that writes the view times as
  switching together and the comparison's timer does not (run 016).
- There is no typical or shift-mode Liberty view, and the ``rst_n`` arcs
  of the views are tighter than the block's.
- The kit's extra DRC rules and metal density were not checked, and the
  SRAM macros are checked only at their pins and edges.
- Sign-off's comparison of the synthesized netlist with the RTL rests on
  20,000 random cycles for 2,085 of its 57,834 compare points (among them the
  transform's twiddle multipliers), not on a proof (run 017).
- Three mutants survive. Each is argued in the testbench's README as not
  visible at the ports.
- Both clocks must keep running while either reset is low (the interface
  document, Resets). With ``clk`` stopped during ``hresetn``, the first
  read after the release can see a stale acknowledge and stale data. No
  bench run stops a clock.
- Global routing is clean, but one placement seed in four of run 014
  still left 2 tracks over, so a changed netlist can bring overflow back.
