Run 012: global routing overflow over the twiddle tables
=========================================================

The base layout of commit b644aec (``make gds``, 2 min 41 s with synthesis)
left global routing with one track over on one gcell edge, and the first
incremental route after the repairs with 40 tracks over before its own
rerouting passes cleared them. The router put the tightest spot at
(2,347, 518) um, at 108% of what detailed routing can fill, and 0.1% of
the die above 100%.

The edge over capacity is a vertical Metal2 edge at (525.6, 1260.0) um
(capacity 6, usage 7), on nets of the transform. To see more of the map we
routed the same tree-stage database with the stock reservation (0.65,
0.5, 0.15), which gave 135 tracks on 107 edges, and 110 of those tracks lie in one
block of about 300 x 150 um at x = 450 to 750 um, y = 1,200 to 1,350 um,
mostly vertical. The placed picture shows a dense oval there, just above
the pin row of ``u_record[0]``. It holds the fan-in cone of the weight
registers of ``u_fft.u_twiddle[3]``, the 1,024-entry twiddle table built
from gates (2,672 cells, mostly ``a21oi``, ``nand2``, ``inv`` and
``o21ai`` on nets of five to eight pins). In the routed layout Metal4 is
full over the oval, and broken only by the via stacks of the TopMetal1
straps every 50 um. The tightest spot at (2,347, 518) um is the lane's
inverse transform multiplier, with its fanout clones.

The 40 tracks come from the repairs at global routing, not from the first
route. With global-route estimates, ``repair_design`` found 2,042 nets
over the 70% slew margin and added 1,014 buffers. Their nets were routed
as the repair went, without rip-up, and the incremental route's own passes
then cleared them. At the end of the clock stage only ``scan_mode`` has
more than eight loads, so these nets follow from the longer routed wires.

We tried, each on a copy of the checkout at b644aec and judged at global
route:

- Two more sites on each side of every cell in the cones of the twiddle
  tables' weight registers (``flow/table_padding.tcl``, before global
  placement). Placement alone, routed at the stock reservation, went from
  27 to 11 tracks. Four sites pushed the table into the north-west corner
  beside ``u_delay128`` and gave 25.
- A second slew and fanout repair after the setup repair of the clock
  stage, on placement estimates. It found only 54 nets, and global routing
  still added 871 buffers (23 tracks left by the first incremental route).
- Giving global placement the routing reservation, stopping it at 5%
  density overflow instead of 10%, and routing the lower clock tree levels
  on Metal2 to Metal5. All three made the stock-reservation figure worse
  (198, 157 and 68 tracks, against 135 and 63).

=============================== ====== ============= ======================
Figure (global route)           Base   Table padding Padding, second repair
=============================== ====== ============= ======================
First route, reservation in use 1      \-            1
First route, stock reservation  135    27 to 11 [1]_ 63
First incremental route         40     \-            23
Setup after routed repair, ns   +0.297 \-            +0.280
=============================== ====== ============= ======================

.. [1] Global placement and route only, without the clock tree.

The padding stays. With it the one track over moved into the lane, at
(1,900, 470) um on the multiplexers of the peak buffer's read, and the
oval in the placed picture is visibly sparser. The incremental overflow
needed another fix (run 013).
