Run 040: the recovery margin, and release 2.4's ECO on the spare cells
=====================================================================

Release 2.3, second clean build (8f7b951)
-----------------------------------------

The hold ECO now strengthens recovery and clock-gating paths below
1.0 ns. In a clean clone at 8f7b951 it made 69 cells stronger and put 85
buffers after cells at their largest size, and the reset's recovery
check to the buffer unit went from -0.064 ns to +0.946 ns with the fill
taken as grounded metal. ``make signoff`` gave SIGNOFF PASS again (31
checks, the record check included) with the sign-off tree at 45.02 GB at
its peak, and every own check but one passed. The fill check still
failed, now on a setup path of the front end's interpolator:

.. code-block:: text

   u_frontend.u_interpolator.g_component[1].total[2][31]$_DFF_P_/D   -0.064 (VIOLATED)
   FAIL: setup slack -0.064 ns with fill, func at slow

The path has 0.17 ns on sign-off's parasitics, and the hold ECO's setup
resizing (aimed at 0.3 ns) ended at 0.169 ns. Release 2.2 had 0.294 ns
there. The fill takes 0.23 ns of it. This needs more setup margin on the
layout, by buffering or by the routed repair, and was not tried in this
run. Release 2.3 is therefore not released: ``--release``, ``make
views`` on the release checkout and the kit's DRC with the extra rules
were not run. On the same build, the project's equivalence check gave
EQUIVALENT, and sign-off's early checks passed on the placement.

CI rehearsal
------------

``.ci/run`` from a fresh clone of d20a46d with an empty HOME ran ``make
test`` and ``make units`` to the end and stopped at the route check of
``make ci-flow`` after 17 min 19 s:

.. code-block:: text

   first_route              4 tracks over
   post_repair_design       1 tracks over
   after_repair             0 tracks over
   FAIL: global routing overflow (first_route 4, post_repair_design 1) is not listed in signoff/pending

The layouts of runs 039 and 040 have the same global routes. The miss is
now a row of ``signoff/pending``. After pulling 219743d (which changes
only ``signoff/pending``, the README and the run records) into the same
clone, ``make ci-flow`` was run again with an empty HOME; it kept the
stages whose inputs were unchanged and passed in 14 min 47 s (exit 0,
3.4 GB at its peak): the route check (listed in ``signoff/pending``),
the final stage, sign-off's slack check (42 of 42), the equivalence
check (EQUIVALENT), the early checks and the floorplan check (0 failed).
The two parts together took 32 min 6 s.

A whole ``.ci/run`` from a fresh clone with only PATH, LANG and an empty
HOME in its environment then stopped at synthesis, because the flow's
Makefile was named through FLOW_HOME, which that environment lacked;
the makefiles now take the machine's installation for FLOW_HOME,
PDK_ROOT and PYTHON_EXE when they are unset (0df0ac1). From a fresh
clone of 0df0ac1 in the same bare environment, ``.ci/run`` passed in
36 min 5 s (exit 0, 6.6 GB at its peak): ``make test``, ``make units``
with their bad-input runs, the whole flow, the route check, sign-off's
slack check (42 of 42), the equivalence check (EQUIVALENT), the early
checks and the floorplan check. Its package steps installed nothing, as
python3, numpy and KLayout's module were already present.

Release 2.4's ECO
-----------------

In a separate checkout with its own build, whose commits were not kept
(the work was made again on ``main``, run 042),
a clean ``make gds`` rebuilt release 2.3's layout from the committed
netlist, with a DEF equal to that of run 039's release build, and made
the STATUS[27:24] change on it (specification, Metal-only changes).

The first ECO compared the RTL with the base's synthesized netlist and
chose its cut nets by their synthesized names. Sign-off's gate-level
check failed on it (``records``: STATUS read 0x00010000, expected
0x01010000) and the equivalence check found a difference at
``ahb_hrdata[24]`` in frame 2960, because the layout tool's repairs had
restructured logic under those names. The ECO now compares with the
layout's own netlist, fanout copies taken as their originals. Sign-off's
electrical check then failed on a spare flip-flop driving 0.37 pF and two
nets with 9 loads, and the ECO now takes boundary nets from a copy with
room under the fanout limit and drives far loads through spare buffers.

================================== ===================================
Figure                             Result
================================== ===================================
compare points, changed, added     2,227; 4 (response_data[27:24]),
                                   12 (four new registers)
changed points kept in place       4, old | (status_rdrop & 2 literals)
spare cells used                   4 flip-flops, 12 NAND2, 4 AND-OR,
                                   2 NOR2, 2 inverters, 11 buffers
revision                           bit 0 moved to its tie-high cell
cells added, removed, resized,     0, 1, 0, 0 (sign-off's frozen check;
moved                              the one removed is bit 0's tie-low
                                   cell, left without a connection, and
                                   still placed)
nets rerouted (sign-off)           1,895; 73 touched by the edits
router markers, antenna            0 after two rounds of marker repair, 0
================================== ===================================

Sign-off's frozen, equivalence, gate-level, electrical and slack checks
passed on the final ECO layout (setup +0.171 ns, hold +0.106 ns), in
24.19 GB together. The project's base layer check passed on its GDS
against the base's, and the spare check counted 35 spares used and
revision 1. The equivalence check of the project gave EQUIVALENT on the
ECO layout before the buffering fix. The branch's base is the layout of
run 039, before the recovery margin changed, and a whole ``make
signoff`` of release 2.4 was not run.
