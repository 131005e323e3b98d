Run 039: release 2.3 from a clean checkout, sign-off passed, one own check failed
=================================================================================

The release runs of the layout of run 038, in a clean clone of the
project under the project's folder, with ``build/`` linked to a folder
of its own.

First ``make signoff`` (6210230)
--------------------------------

Sign-off failed its record check alone, since the routed wire grew by
2.07% with the spare clusters and their ties (limit 2%):

.. code-block:: text

   FAIL  record       19 of 20 items passed, 0 s
           fail wire_length_um: 9.1572e+06, recorded as 8.9712e+06 (within 1.79e+05)
   SIGNOFF FAIL ofdr (not signed off): 30 passed; failed: record

It took 44 min 59 s, and the sign-off command's process tree reached
44.72 GB at its peak. ``signoff run signoff/ofdr.toml --record --only
routing`` on the same build renewed the wire length in
``runs/signoff.csv`` (commit 6fc2fcd).

Second ``make signoff`` (6fc2fcd)
---------------------------------

.. code-block:: text

   PASS  slack        42 of 42 items passed, 644 s
   PASS  clocks       16 of 16 items passed, 958 s
   PASS  equiv        6 of 6 items passed, 1348 s
   PASS  ir           2 of 2 items passed, 1459 s
   PASS  rtl          7 of 7 items passed, 2029 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS ofdr: 31 passed; not applicable: frozen, levels, faults

The whole ``make signoff`` took 1 h 2 min 47 s and ended with exit 2,
because one of the project's own checks failed after sign-off:

.. code-block:: text

   func   slow   setup            0.169   -0.064   -0.233
   FAIL: setup slack -0.064 ns with fill, func at slow

The failing check is a recovery check: the compute reset leaves its
synchronizer through a chain of about 40 small repair buffers to the
buffer unit's counters (``u_buffer.pskip_total``), with 0.85 ns of slack
on sign-off's parasitics and -0.06 ns with the fill taken as grounded
metal. The hold ECO strengthens recovery paths only below 0.6 ns, so it
left this chain alone. Every other own check passed.

The sign-off command's process tree reached 45.67 GB (sampled every 5 s),
above the 45 GB that the release notes watch. At the peak (23:53) the
sign-off command's own process held 18.3 GB, the tiled DRC deck's
KLayout jobs 8.9, 4.7 and 2.8 GB, a routing tile check in OpenROAD
6.9 GB and Magic's LVS extraction 4.1 GB, all at once.

================================== ===================================
Figure                             Result
================================== ===================================
setup, hold (sign-off)             +0.171 ns, +0.106 ns
fill bound, setup slow, hold fast  -0.064 ns (recovery), +0.107 ns
clock, latest register at slow     2.479 ns, 2.550 ns with the fill
                                   bound, mean 2.311 ns (sign-off)
port registers at slow             0.174 ns (clk), 0.004 ns (hclk)
IR drop                            0.136% VDD, 0.094% VSS
power at the workload              362.6 mW
routed wire                        9.157 m
placed cells, cell area            192,788, 3.384 mm2 (66.7%)
stage balance, fanout              1.017 ns, 16 sinks
density                            Activ 39.01%, GatPoly 20.65%,
                                   Metal1 47.21%, Metal2 to Metal5
                                   38.0 to 51.1%, TopMetal1 44.05%
DRC, LVS                           0 markers, 405,929 instances
                                   compared clean
coverage, mutants                  99.43%, 99.52%; 27 of 30, 17 of 20
================================== ===================================

Not run
-------

``signoff run --release`` and ``make views`` were not run on this layout,
since the fill-bound miss needs a new one. The kit's DRC with its extra
rules started on this GDS and was stopped after 9 minutes for the same
reason, after three of its ten extra-rule parts had ended with no
marker.
