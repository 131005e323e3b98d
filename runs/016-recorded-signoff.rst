Run 016: recorded sign-off of the closing layout
================================================

The layout of run 015 (flow of commit 7fac006, routed in ``build/flow``)
with the hand-off views rebuilt from it at commit 90e7bcf (``make views``,
then ``make views-update``), then
``signoff run signoff/ofdr.toml --record`` in 17 min 36 s. Setup moved
from +0.165 to +0.317 ns and hold from +0.040 to +0.109 ns since the last
recorded layout (run 011), so the figures were written to
``runs/signoff.csv`` afresh.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      7 of 7 items passed, 1 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        14 of 14 items passed, 18 s
   PASS  size         2 of 2 items passed, 18 s
   PASS  placement    3 of 3 items passed, 33 s
   PASS  structure    7 of 7 items passed, 61 s
   PASS  grid         7 of 7 items passed, 75 s
   PASS  antenna      1 of 1 items passed, 85 s
   PASS  crossings    7 of 7 items passed, 159 s
   PASS  coverage     3 of 3 items passed, 167 s
   PASS  macros       15 of 15 items passed, 186 s
   PASS  parasitics   3 of 3 items passed, 194 s
   PASS  electrical   19 of 19 items passed, 195 s
   PASS  corners      12 of 12 items passed, 200 s
   PASS  slack        42 of 42 items passed, 200 s
   PASS  mutants      2 of 2 items passed, 259 s
   PASS  gatesim      20 of 20 items passed, 333 s
   PASS  constrained  19 of 19 items passed, 359 s
   PASS  clocks       16 of 16 items passed, 359 s
   PASS  exceptions   3 of 3 items passed, 359 s
   PASS  sdc          21 of 21 items passed, 360 s
   PASS  power        4 of 4 items passed, 475 s
   PASS  routing      6 of 6 items passed, 594 s
   PASS  equiv        6 of 6 items passed, 598 s
   PASS  ir           2 of 2 items passed, 622 s
   PASS  rtl          7 of 7 items passed, 972 s
   PASS  lvs          12 of 12 items passed, 976 s
   PASS  drc          3 of 3 items passed, 1042 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ofdr: 30 passed; not applicable: frozen, levels, faults, record

Figures of the run:

========================================== ==========================
Figure                                     Run 016
========================================== ==========================
Setup, worst of both modes and corners     +0.317 ns (func, slow, SRAM read of ``u_delay512``)
Hold, worst of both modes and corners      +0.109 ns (fast, scan shift path into ``u_stage[5]``)
Clock arrival, clk, slow (mean)            2.352 ns
Port registers about their mean, clk       0.073 ns at slow (func), 0.099 ns (shift)
Clock slew at typical                      59.9 ps
Power, workload at typical                 238.4 mW (43.8 mW clock, 37.2 mW SRAMs)
Static IR drop                             0.38% VDD (4.6 mV), 0.04% VSS
Cells synthesized, cell area after routing 99,659, 2.116 mm2
Coverage                                   99.43% lines, 99.27% branches
Mutants                                    28 of 30, 19 of 20 in control logic
========================================== ==========================

The rebuilt check compared the committed LEF, both Liberty views and the
four hand-off SDC files with the views that the run rebuilt, and passed.
The mutant survivors are the three that the bench's README argues cannot
be told apart at the ports (an HRDATA load gated by a flag that reads
never set, the acknowledge synchronizer's first stage without reset, and
the centroid's dividing flag without reset).

The views were also compared on this layout. ``make views-ports`` against
this run's timing gave every port slack within 10 ps in both modes at slow
and fast (0.6 ps at most, as in run 018). ``make views-arcs`` passed at
fast (largest difference 5.1 ps) and failed at slow on three hold arcs:
``ahb_hready``, ``ahb_hsel`` and ``ahb_htrans`` ask 31.7 ps more hold
time in the slow view than flat timing gives. The view is the more
pessimistic side there. Every other arc was within 5.1 ps.

These three inputs meet at the AND-OR gate in front of
``u_host.u_bus.request_address[3]``, whose A1 and B2 inputs carry one net
and its inverse (through a repair buffer). The layout tool, which writes
the view, times two inputs of one gate that carry the same signal as
switching together, which shortens their early delay (0.092 against
0.119 ns for A1 to Y), while the timer of the comparison and of sign-off
takes the table delay. With that setting off, the layout tool's own flat
timing gives the comparison's figures, and with it on, flat timing in the
layout tool agrees with the view within 0.1 ps on every hold arc at both
corners. The view's most optimistic hold figure against the comparison is
0.7 ps (``adc_beat_i[3]`` at slow).

Not run: the kit's extra DRC rules (a release of over 10,000 cells leaves
them out) and metal density.

The typical row of the clock arrivals in the integration notes was read on
the same layout in a session of its own: the typical SPEF that
``make views`` extracts, the kit's typical Liberty, and ``flow/views_sdc.tcl``
with the corner set to typical. It gave a mean of 1.528 ns for clk
(1.525 ns at the 124 port registers) and 0.225 ns for hclk, which matches
sign-off's typical figures of this run (1.528 and 0.225 ns).
