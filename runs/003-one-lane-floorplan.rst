Run 003: floorplan and placement at one lane
============================================

Commit c679f68, ``make place`` with ``LANES = 1``. Synthesis gave
100,036 cells (17,195 registers, 1.63 mm2 of cells) and placement took
32 s of wall time on 8 threads.

With one lane the spectrum memory stands east of the south pin gap. The
gap (260 um) is centred on the clock pin, 230 um east of the edge's
centre, so the memory lands at x = 1,648 um, right under the lane's
logic and next to the result pins on the east edge. The west side of the
south edge is left to the front end, which also fills the column between
the ADC pins and the records.

The die follows from 1.99 mm2 of cells after the scan swap and 0.79 mm2
of macros at 63%:

.. code-block:: text

   Floorplan: cells 1990756 um2, macros 794038 um2, core 2496.0 x 1772.8 um,
   die 2536.0 x 1812.8 um (aspect 1.399)
   Scan chains: 16, lengths 1140 ... 1141 88, 16 tie cells removed
   ok   starting utilization                         0.629 (target 0.63 +/- 0.015)
   ok   pin gap beside the spectrum memories         1367.8 to 1627.8 um

Placed setup slack was -0.058 ns (TNS -0.144 ns) with ideal clocks, on a
twiddle multiplier of the transform and a CORDIC stage. The floorplan
check passes, and fails as it should on a copy of the DEF with the
spectrum memory moved 400 um east (the pin gap no longer lies beside it,
and 123 south pins fall outside it).

================== ============ ============
Figure             Three lanes  One lane
================== ============ ============
Die                6.95 mm2     4.60 mm2
Cells (placed)     179,006      110,145
Placed WNS         +0.090 ns    -0.058 ns
================== ============ ============
