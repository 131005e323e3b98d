Run 013: slew and fanout repair on a trial route
================================================

Run 012 showed that the overflow of the incremental routes comes from the
buffers that the repairs at global routing add. The clock stage now ends
with a trial global route (``-allow_congestion``), a slew and fanout
repair on its wire estimates and detailed placement, so those buffers are
in the netlist before the first route of the global route stage, which
then negotiates them with every other net. The trial route adds about
20 s to the clock stage.

Since one track more or less at a single edge is within the noise of
placement, each setting from here on was routed with three seeds of
global placement, on a copy of the checkout at b644aec with the padding of
run 012. The seed is only an experiment here and not in the flow.

.. code-block:: text

   base seed 2:  overflow first_route 3 post_repair_design 85 post_repair_timing 0
   trial seed 2: overflow first_route 1 post_repair_design 0 post_repair_timing 0

======================================== ========== =======================
Figure (global route, seeds 1, 2, 3)     Base       Padding and trial route
======================================== ========== =======================
First route, tracks over                 1, 3, 4    1, 1, 8
First incremental route (repair_design)  40, 85, 59 0, 0, 7
Second incremental route (repair_timing) 0, 0, 15   0, 0, 6
Buffers added at global routing          1,014      171 (seed 1)
Setup after routed repair, ns            +0.297     +0.280 (seed 1)
======================================== ========== =======================

The incremental routes now add nothing to what the first route leaves,
but the first route still ends one track over in two seeds of three, in
the lane at (2,102, 428) um, and eight over in the third, back over the
twiddle tables.

Padding the lane's peak buffer read as well (the fan-out cone of
``u_peak.buffer``, 3,376 cells) made it worse, at 5, 5 and 2 tracks,
with the overflow over the tables again, so that padding was dropped.
