Run 014: routability target of global placement
================================================

Global placement swells cells where its own route estimate passes the
target ratio of demand to capacity, which was 1.0. It judges against the
whole capacity of each layer, while global routing holds 45% of Metal2,
35% of Metal3 and 10% above back for pin access. At its last look the
estimate put the top 1% of the die at 0.993 of the target, so it swelled
nothing more over the tables.

With the target at 0.9 (``GLOBAL_PLACEMENT_ARGS``), the padding of
run 012 and the trial route of run 013, on a copy of the checkout at
b644aec:

.. code-block:: text

   seed 1: overflow first_route 0 post_repair_design 0 post_repair_timing 0 post_recover_power 0 after_repair 0
   seed 3: overflow first_route 0 post_repair_design 0 post_repair_timing 0 post_recover_power 0 after_repair 0
   seed 4: overflow first_route 0 post_repair_design 0 post_repair_timing 15 post_recover_power 0 after_repair 0

Seed 2 ended two tracks over at the first route. Without the table
padding the same settings left one and two tracks over (seeds 1 and 3),
so both changes are needed. The flow runs with the placer's default seed,
which is seed 1.

======================================= ======= ======= ==========
Figure (global route)                   Base    Run 013 Target 0.9
======================================= ======= ======= ==========
First route, seeds 1 to 3 or 4          1, 3, 4 1, 1, 8 0, 2, 0, 0
After all incremental routes, seed 1    0       0       0
Tightest spot, share of DR fill, seed 1 108%    99%     100%
Setup after routed repair, ns, seed 1   +0.297  +0.280  +0.291
======================================= ======= ======= ==========

The reservation stays at 0.45, 0.35 and 0.1, now stated and justified in
``flow/routing_layers.tcl``. The stock figures guard the detailed
router's run time, and here it ends clean in five passes and about 10 s.

Route check
-----------

``make route-check`` now also reads every global route from the stage's
log (``tools/route_overflow.py``), together with the overflow that the
stage leaves after its repairs, which a hook prints, and fails on any
overflow that ``signoff/pending`` does not list under a
``global_route_overflow`` key, on a row that lists an overflow that is
gone, and on a log or a figure that it cannot find. It failed three
times on bad input:

.. code-block:: text

   $ make demo-route-overflow CHECK_WORK=build/pd/checks   # the sample log: seed 1 without padding
   FAIL: global routing overflow (first_route 1) is not listed in build/pd/checks/demo_pending
   $ python3 tools/route_overflow.py build/base-flow/logs/ihp-sg13g2/ofdr/base/5_1_grt.log
   FAIL: no overflow figure after the repairs in build/base-flow/logs/ihp-sg13g2/ofdr/base/5_1_grt.log
   $ make route-check            # layout of run 015, with the old row still in signoff/pending
   FAIL: signoff/pending lists global_route_overflow, but no route overflows: remove the row

The row is removed from ``signoff/pending``.

Not settled: seed 2 shows that about one placement in four still leaves a
track or two over the tables, so a change of netlist or placement can
bring it back, and the route check will then fail.
