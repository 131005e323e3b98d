Run 027: sign-off of the release 2.0 layout
===========================================

The layout of run 026's last flow (commits 6c69d9f and afb854d; made a
second time in a fresh work folder, it gave the same DEF and netlist byte
for byte), the
synthesized netlist of run 023, and the release 1.0 views still in
place. ``signoff run signoff/ofdr.toml`` took 27 min 28 s with the
extra-rule DRC of run 025 beside it. Every check passed but ``record``,
whose figures were those of release 1.0:

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          12 of 12 items passed
   PASS  drc          3 of 3 items passed
   FAIL  record       11 of 19 items passed
   figures: ... power_mw=364.04 period_ns=7.692 setup_slack_ns=0.28483 hold_slack_ns=0.095061 ...

Two partial runs with ``--record`` then renewed every figure of
``runs/signoff.csv`` from the same layout, ``--only
bench,size,routing,power,slack,exceptions,constrained,goals`` and
``--only placement,goals``. Their ``goals`` check failed only because a
partial run lacks the other checks' figures.

========================================== ===============================
Figure                                     Value
========================================== ===============================
Setup, worst (func, slow)                  +0.285 ns, ``u_delay512`` read
Hold, worst (func, fast)                   +0.095 ns
Clock arrival, slow, mean (clk, hclk)      2.508 ns, 0.372 ns
Port registers about their mean, slow      0.065 ns (clk), 0.003 ns (hclk)
Static IR drop (VDD, VSS)                  0.12%, 0.98% (11.8 mV)
Power, workload at typical                 364 mW (clock 75 mW, macros 43 mW)
Placed cells                               193,826
Wire length                                10.02 m
Coverage                                   99.43% lines, 99.27% branches
Mutants                                    27 of 30, 17 of 20 in control
========================================== ===============================

The drop on VSS peaks at a clock delay cell at (815, 1822) um. It rose
from 0.04% in release 1.0 because each strap now reaches a rail through
four cuts a layer instead of ten.

Hold correlation
----------------

``flow/hold_endpoints.tcl`` timed the routed database twice at both
corners and ``scripts/hold_correlation.py`` paired each endpoint below
0.3 ns with sign-off:

.. code-block:: text

   hold ECO view (scaled OpenROAD extraction, constraints read again):
   fast: 45426 endpoints, sign-off minus flow (ns): worst -0.0006, 1% -0.0002, median -0.0000
   flow's own extraction:
   fast: 44143 endpoints, sign-off minus flow (ns): worst -0.1125, 1% -0.0257, median -0.0031

The hold ECO's target of 0.02 ns is the 0.6 ps of this correlation and
about 19 ps for the wires of its own buffers, which it routes after
timing. Sign-off's worst hold, +0.095 ns, lies well above it because the
tree stage's repair (0.1 ns on estimated wires) leaves most endpoints
higher.

Hand-off views
--------------

``make views`` on this layout (2 min 52 s) rebuilt every view and passed
its LEF check; the LEF, both Liberty views and the four hand-off SDC
files are committed. ``make views-ports`` against this sign-off run
matched every port slack within 0.6 ps in both modes at slow and fast,
and ``make views-arcs`` matched each Liberty view's port arcs with flat
timing within 8.0 ps at both corners (largest at ``ahb_haddr[3]``,
setup, slow). The 31.7 ps hold arcs of release 1.0 at ``ahb_hready``,
``ahb_hsel`` and ``ahb_htrans`` agree here within 0.1 ps, so the row for
them leaves ``signoff/pending``.

The project's own checks passed on the same layout: stage balance
(largest gap 1.018 ns), datapath fanout (16), clock arrival and clock
slew in both modes at three corners (latest register 2.567 ns at slow),
TopMetal2 (no shape), the four-state reset run and the scan shift, whose
chains hold 1,920, 1,901, 1,818, 1,821, 1,939, 1,929, 1,843, 2,006,
1,865, 1,925, 1,971, 1,873, 1,950, 1,799 and 1,759 flip-flops on clk and
88 on hclk.

Not checked here: the kit's extra DRC rules (run 025), metal density,
and the SRAM macros' insides, which DRC and LVS treat as black boxes.
