Run 037: release 2.2 from a clean checkout
===========================================

The release runs of the layout of run 035, in a clean checkout of
e91abad at ``/work/rel-v22`` with ``build/`` linked to a folder of its
own. A first start of ``make signoff`` in a checkout outside the project's
usual folder found no lock file to compare (``N/A lock``) and was stopped
after ten minutes; every run below is from the second checkout.

``make signoff``
----------------

``make signoff`` rebuilt synthesis, the layout, the GDS with its fill and
every view, ran sign-off and then the project's own checks. It ended
with exit 0 after 51 min 34 s, and the sign-off command's process tree
reached 44.65 GB (41.6 GiB) at its peak, sampled every 5 s, on a machine
of 47 GB:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 534 s
   PASS  clocks       16 of 16 items passed, 775 s
   PASS  ir           2 of 2 items passed, 1224 s
   PASS  routing      6 of 6 items passed, 1563 s
   PASS  lvs          12 of 12 items passed, 1800 s
   PASS  drc          3 of 3 items passed, 1985 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS ofdr: 31 passed; not applicable: frozen, levels, faults

The layout is that of run 035: the netlist of synthesis has 163,485
cells, 190,032 cells are placed, 1,322 of them hold buffers, and global
routing ends without overflow after every repair. Every own check
passed (``make checks``):

================================== ===================================
Check                              Result
================================== ===================================
clock arrival, slow, no fill       latest register 2.424 ns, mean
                                   2.267 ns
clock arrival, slow, fill bound    latest register 2.474 ns, mean
                                   2.327 ns
port registers at slow (clk)       within 0.096 ns of their mean
fill bound, setup slow, hold fast  +0.210 ns, +0.089 ns
stage balance                      largest gap 1.099 ns (limit 1.5)
datapath fanout                    20 sinks (limit 24), direct 8
density                            Activ 38.96%, GatPoly 20.76%,
                                   Metal1 47.31%, Metal2 38.25%,
                                   Metal3 38.60%, Metal4 45.85%,
                                   Metal5 52.08%, TopMetal1 44.00%
scan                               16 chains, 28,415 flip-flops,
                                   chains 0 to 14 of 1,749 to 1,974
TopMetal2, four-state reset        no shape, pass
================================== ===================================

Sign-off's figures: setup +0.294 ns and hold +0.085 ns (worst of both
modes and three corners), mean insertion 2.266 ns at slow, port
registers within 0.153 ns (clk) and 0.003 ns (hclk) of their mean, skew
0.336 ns, IR drop 0.103% (VDD) and 0.089% (VSS), power 364.95 mW at the
workload, 0 DRC markers, LVS clean with 404,848 instances compared,
coverage 99.4% of lines and 99.5% of branches, mutants 27 of 30 and 17 of
20 in control logic.

Hand-off views
--------------

``make views`` ran inside ``make signoff``. The port comparison of the
hand-off netlist, SPEF and SDC with sign-off's timing (``make
views-ports SIGNOFF_OUT=build/signoff/ofdr``) passed in both modes at
both corners, the largest difference 0.9 ps (limit 10 ps, output hold
at ``res_data[11]``, func at slow). The arcs of the Liberty views
agreed with flat timing of the netlist and SPEF within 6.9 ps at both
corners (limit 20 ps, setup at ``ahb_htrans[1]``, slow).

Sign-off's density configuration
--------------------------------

``signoff run signoff/ofdr_density.toml --only drc --out
build/signoff-density`` on the same checkout, beside the kit's DRC of
run 036, ran 590 rules and the density deck in 36 min 48 s. Every rule
passes but the chip's TopMetal2 rule, AFil.g among them:

.. code-block:: text

   fail rule/TM2.c 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1557.68, 1114.31) in ofdr
   SIGNOFF FAIL ofdr_density (not signed off): 0 passed; failed: drc

The row ``kit_drc_activ_density`` left ``signoff/pending`` after this
run (the release commit e91abad still carries it).

Second draw of mutants
----------------------

``--only mutants --seed 2`` on the same checkout caught 28 of 30 and 18
of 20 in control logic. Mutant 98 is caught by ``reset_overlap``; 7, 30,
91 and 103 survive (``tests/formal/README.rst`` gives what is proved of
each).

``--release``
-------------

``signoff run signoff/ofdr.toml --release`` on the same checkout, alone
on the machine once the kit's DRC of run 036 had ended, gave SIGNOFF
PASS in 34 min 39 s. Its process tree reached 42.2 GB (40.2 GiB) at its
peak, sampled every 5 s. The lock check compared the project with the
specification's lock and passed, in this run and in ``make signoff``.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  lvs          12 of 12 items passed, 1886 s
   PASS  drc          3 of 3 items passed, 2052 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS ofdr: 31 passed; not applicable: frozen, levels, faults

``make views`` on the same checkout after ``--release`` took 2 min 23 s:
it streamed the GDS again and found every view up to date, the LEF check
passed, and the rebuilt LEF, Liberty views and hand-off SDC are the same
byte for byte as the committed ones.

CI rehearsal
------------

``.ci/run`` from a fresh clone of 793bc82 with an empty HOME passed in
28 min 41 s: the test command, the unit benches with their bad-input
runs, the flow through the route check and the final stage (no
global-route overflow), sign-off's slack check (42 of 42), the
equivalence check (EQUIVALENT), the early checks and the floorplan check.
The commits after it change only the README and ``signoff/pending``.

Not run: floating-fill extraction.

