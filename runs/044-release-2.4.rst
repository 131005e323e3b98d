Run 044: release 2.4 from a clean checkout
==========================================

A fresh clone of 7761104 with ``build/`` linked to a folder of its own, and
``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=4``. The flow rebuilt
release 2.3's layout from the committed base netlist, made the metal-only
change on it, and sign-off held the result to that base with its frozen
check and compared it with the resynthesized RTL.

Sign-off
--------

.. code-block:: text

   PASS  slack        42 of 42 items passed, 864 s
   PASS  frozen       5 of 5 items passed, 936 s
   PASS  drc          3 of 3 items passed, 3155 s
   PASS  lvs          12 of 12 items passed, 3281 s
   PASS  equiv        6 of 6 items passed, 3363 s
   PASS  mutants      2 of 2 items passed, 3571 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS ofdr: 32 passed; not applicable: levels, faults

The release bars applied in the same run, and every one of the
project's own checks passed after it (63 PASS lines, no FAIL), the base
layer check and the spare check among them:

.. code-block:: text

   spares: PASS: 94 spare clusters within 200 um of every cell, 41 spares used, metal revision 1
   base_layers: PASS: base layers of build/flow/final/ofdr.gds equal those of
     build/flow/base/ofdr.gds: 11 layers, 409073 cell placements, 204 cells

The rebuilt base layout is release 2.3's: the layout stages ran on the
committed base netlist, whose body equals the synthesized netlist of
run 043. The change touched the same 88 nets as in run 042, and its
route ended with no marker, no wiring fault and no antenna violation.
The rebuilt views equal the committed ones, which sign-off's rebuilt
check confirmed.

The layout, the change and the views took 23 min 16 s. The run was then
held for 36 min 31 s before sign-off, while the project's CI ran from a
fresh clone of the same commit and the kit's DRC of release 2.3 used the
memory. During the hold ``make picture`` in the same build streamed both
GDS files again, which changed only their time stamps. Sign-off took
59 min 34 s (10:01:18 to 11:00:52) and the own checks 8 min 51 s, so the
run took 1 h 31 min 41 s without the hold (7,692 s with it). With 4 cores
the sign-off command's process tree reached 38.47 GB (35.8 GiB) at its
peak, sampled every 5 s. ``make views-ports`` and ``make views-arcs`` on
the same build then passed (0.7 ps and 8.9 ps largest differences).

================================== ===================================
Figure                             Result
================================== ===================================
frozen: cells added, removed,      0, 0, 0, 0; 91 nets rerouted
resized, moved
equivalence with the new RTL       28,852 registers, 99 outputs and
                                   2,432 macro inputs proved equal
setup, hold (sign-off)             +0.196 ns, +0.106 ns
fill bound, setup slow, hold fast  +0.012 ns, +0.107 ns
clock at slow, mean and latest     2.300 ns and 2.481 ns, 2.367 ns and
register, without and with the     2.531 ns with the fill bound
fill bound
port registers at slow             0.150 ns (clk), 0.003 ns (hclk)
IR drop                            0.182% VDD, 0.096% VSS
power at the workload              356.0 mW
routed wire                        9.194 m
synthesized cells (new RTL)        163,952
placed cells, cell area            194,712, 3.385 mm2 (66.7%)
stage balance, fanout              0.900 ns, 16 sinks
DRC, LVS                           0 markers, 409,073 instances
                                   compared clean
coverage, mutants                  99.43%, 99.52%; 27 of 30, 17 of 20
================================== ===================================

CI
--

``.ci/run`` on a fresh clone of 7761104 with an empty HOME passed in
47 min 46 s (exit 0, 14.1 GB at its peak): the test command, the unit
benches with their bad-input runs, the four listed STATUS[27:24] faults,
the flow with the change, the route check, sign-off's slack check, the
equivalence check of the changed layout with the RTL (EQUIVALENT), the
early checks and the floorplan check.

Kit DRC with the extra rules
----------------------------

The GDS is the one that ``make signoff`` built and sign-off read
(sha256 ``d9a642eb6acb57b4...``). The kit's DRC ran as in run 036, with
the same ten extra-rule parts as run 043, on 14 cores with a limit of
38 GiB, and ended in 1 h 34 min with every one of its 48 jobs ended
(33.91 GiB at its peak; longest jobs ``maximal_08`` 52.1 min, the angle
table 44.3 min at 12.90 GiB, ``maximal_01`` 42.0 min):

.. code-block:: text

   rule                  markers  job, cells (markers)
   metal1_pin_Offgrid       2048  main_offgrid, ofdr (2048)
   TM2.c                       1  density, ofdr (1)

   all 48 jobs ended, 272 extra rules with a result

The markers are those of release 2.2 (run 036): the off-grid pin shapes
inside the kit's single-port SRAM (``signoff/pending``) and the global
TopMetal2 density, left to the chip. A first batch on this GDS was
stopped after 12 minutes and run again whole.

After this run ``.ci/run`` was amended (c551868) to install xz, git and
z3 where they are missing, since the metal-only change uses them. Its
package steps and the test command then passed from a fresh clone of
c551868 with an empty HOME in 4 min 23 s; the rest of the script was
not run again.
