Run 026: lanes over their memories, hold ECO, narrower supply stacks
====================================================================

Four layouts from the netlist of run 023, each ``make gds`` on 8 threads
in a work folder of its own (4 to 5 minutes each), then
``signoff run signoff/ofdr.toml --only slack`` (with ``electrical`` from
the third on) on the final DEF. The flow of the last one is commit
6c69d9f with afb854d.

Lanes over their memories
-------------------------

Run 024 left the lanes in the east half. Global placement now holds each
lane's cells in a fence over its memory (``flow/lane_regions.tcl``),
lanes 0 and 1 west of the pin gap, lane 2 east of it, with the host
bridge's corner of the gap and a 250 um strip along the east edge left
out. The fences exist only during global placement
(``flow/global_place_done.tcl`` takes them away), so repair, clock and
hold buffers go where they are needed. The records island moves up onto
the lanes' band, with a channel of rows under record 1's pins for its
read registers.

================ ======== ========= ======= ========= ======================
Layout           Lanes'   Record    Lanes'  Overflow  Sign-off setup / hold
                 band     channel   fill    (first /  (ns)
                 (um)     (um)              after)
================ ======== ========= ======= ========= ======================
run 024          none     \-        \-      3 / 2     +0.220 / +0.085
fenced, first    1,200    40        75%     5 / 3     +0.161 / +0.054
fenced, second   1,260    80        70%     1 / 0     +0.182 / +0.078
================ ======== ========= ======= ========= ======================

The first fenced layouts failed twice before they reached routing. The
floorplan check refused record 1 once it stood above the middle of the
die (the check now asks for the records back to back, west of centre),
and the clock stage stopped in ``flow/clock_repair.tcl`` because repair
had buffered record 1's read nets, so the SRAM lead found no capture
register (``flow/clock_latency.tcl`` now follows buffers):

.. code-block:: text

   Error: cts.tcl, 90 can't use empty string as operand of "-"

The first fenced layout left record 1's read registers no room under its
pins (the read path crossed four inverters, +0.056 ns in the flow), and
its lanes were filled to 75 to 81%. The second gave the lanes 60 um
more height and the records channel 80 um, and every lane's median cell
now stands over its memory:

.. code-block:: text

   ok   u_lane[0] logic above its memory    median cell (386, 699), memory x 227 to 912
   ok   u_lane[1] logic above its memory    median cell (1401, 756), memory x 952 to 1637
   ok   u_lane[2] logic above its memory    median cell (2478, 703), memory x 1937 to 2623

Hold from sign-off's parasitics
-------------------------------

Run 024 found the flow's own extraction reading fast-corner hold up to
0.13 ns better than sign-off on some endpoints, while the flow's timer on
sign-off's parasitics agreed with sign-off within 1 ps. On the second
fenced layout, OpenROAD's extraction scaled as sign-off scales it
(``flow/views_extract.tcl``) gave the same: 1% of the endpoints below
0.3 ns differ by more than 0.2 ps. The exception was 69 endpoints at
about 35 ps, every one behind a port, because the SDC written by the
flow keeps the reference register that the flow chose for the ports'
budgets. Read again on the new parasitics, the SDC chooses sign-off's.

The hold ECO (``tools/hold_eco.tcl``, run by ``make route`` between
detailed routing and fill) does exactly that: it extracts the routed
database that way, reads the constraints again, repairs hold to
0.02 ns at the fast corner and routes the changed nets. The routed repair
before it now aims at zero. The ECO's view of the second fenced layout
read +0.078 ns of hold, and sign-off +0.0779 ns.

================ =========== ============ ========== ======== ============
Layout           After the   At global    Routed     Hold     Total hold
                 tree        route        repair     ECO      buffers
================ =========== ============ ========== ======== ============
run 024 (0.08)   1,665       914          2,563      \-       5,142
fenced, 0.08     1,524       577          1,357      \-       3,458
fenced, ECO      1,524       577          12         273      2,386
================ =========== ============ ========== ======== ============

The ECO adds more than its endpoints below 0.02 ns because the routed
repair pads endpoints that meet hold narrowly for coupling and variation.

Supply stacks
-------------

The remaining first-route overflow (one track) sat, like every overflow
of runs 024 and 026, in a global-route cell under a TopMetal1 strap.
Each rail crossing had a stack of ten cuts a layer, whose 4 um pads on
Metal2 to Metal4 left 6 of about 21 vertical tracks in those cells. Four
cuts a layer (``-max_columns 4`` in ``flow/grid.tcl``) narrow the pads to
about 1.5 um. The last layout, with the flow of 6c69d9f, then routed
without overflow at every step:

.. code-block:: text

   overflow first_route 0
   overflow post_repair_design 0
   overflow post_repair_timing 0
   overflow post_recover_power 0
   overflow after_repair 0
   Hold ECO before: worst hold fast 0.0531 ns, ..., worst setup slow 0.2845 ns
   Hold ECO: 358 hold buffers added

It has 2,178 hold buffers (1,341 after the tree, 479 at global routing,
none in the routed repair, 358 in the ECO). Its own checks read the
latest register clock at 2.567 ns at the slow corner, the port registers
within 0.031 ns of their mean, a datapath fanout of 16 and a largest
stage gap of 1.018 ns.

``scripts/hold_correlation.py`` fails on an unparsed line of the flow's
file and on a sign-off folder without timing tables (both seen).
