Run 024: first layout at three lanes
====================================

Commit b539968 (the release 1.0 flow with ``LANES = 3``), ``make gds`` in
4 min 8 s on 8 threads from the netlist of run 023, then
``signoff run signoff/ofdr.toml --only slack`` on the final DEF (7 min
16 s, 3.4 GB).

The floorplan of release 1.0 scaled to the larger die without a change:
eight macros on their planned edges, the pin gap at 1,657.3 to 1,917.3 um
and every pin on its side. Sign-off's slack group passed at once:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 434 s
   figures: period_ns=7.692 setup_slack_ns=0.22026 hold_slack_ns=0.084502

Two faults remained.

Global routing overflowed by three tracks at the first route and by one
track on each of two gcell edges after the repairs,
both over the lanes west of the pin gap, on nets of ``u_lane[0]``:

.. code-block:: text

   Global route overflow after repair: 2 tracks on 2 gcell edges
   bbox = (1375.2000, 756.0000) - (1382.4000, 763.2000)   capacity 24, usage 25
   bbox = (1425.6000, 813.6000) - (1432.8000, 820.8000)   capacity 6, usage 7

The lanes' logic did not stand over the spectrum memories. The front end
filled the south-west corner over the memories of lanes 0 and 1, and
global placement spread the three lanes over the east half, lane 0 as far
east as lane 2. The floorplan check now measures the median cell of each
lane against its memory and failed on this layout:

.. code-block:: text

   FAIL u_lane[0] logic above its memory   median cell (2572, 1058), memory x 227 to 912
   FAIL u_lane[1] logic above its memory   median cell (1849, 1425), memory x 952 to 1637
   FAIL u_lane[2] logic above its memory   median cell (2707, 559), memory x 1937 to 2623

The records island of release 1.0 stands at mid-height, where the lanes
west of the gap need their band, and the front end and the transform take
the rest of the west half. Run 026 gives the lanes their band.

Hold correlation
----------------

The flow inserted 5,142 hold buffers (1,665 after the clock tree, 914 at
global routing and 2,563 in the routed repair, which aims at 0.08 ns).
``flow/hold_endpoints.tcl`` wrote the flow's hold slack of every endpoint
below 0.3 ns at the fast corner, with the routed repair's own extraction
and the flow's Liberty, and ``scripts/hold_correlation.py`` paired them
with sign-off's:

.. code-block:: text

   fast: 44853 endpoints below 0.3 ns in the flow, sign-off minus flow (ns):
         worst -0.1273, 1% -0.0371, median -0.0030, best +0.1201
   fast: 137 endpoints below 0.15 ns: worst -0.0217, 1% -0.0201, median -0.0075

The same database timed by the flow's timer with sign-off's own fast
parasitics gave sign-off's slack within 1 ps on every endpoint, so the
whole difference is the extraction. Sign-off scales the extracted
capacitance by 0.88 at the fast corner, and the flow extracts one model
for both corners. The largest shortfalls are on scan paths between units
whose clocks come from different quadrant taps, where the long trunk
wires carry most of the difference (0.31 ns on the south-west tap).
