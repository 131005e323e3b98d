Run 008: equivalence of the routed netlist
==========================================

Commit eef49ae, ``make equivalence`` on the routed layout of run 007.
Synthesis's own netlist proved equal to the RTL in 20 s (mode
``replace``, synthesis stages as hints), but the routed netlist gave no
answer in any mode, after 10 to 20 minutes each:

.. code-block:: text

   diagnosis: registers without partner (none found): ... candidate
   u_buffer.pair_valid$_DFF_PN0__clone1 and 181 more
   Verdict: INCONCLUSIVE (exit 2): no-reset the designs differ from some
   power-up, but no difference was found after a reset (hresetn=0, rst_n=0)

The fanout clones are the cause. A copy of a register without reset can
power up unlike its original, and no state of the RTL matches that, so
the modes that allow copies still found the designs apart from power-up
on. With the clones folded onto their originals in a copy of the netlist,
the check proved equal (10 minutes on 6 threads). The fold now belongs to
the job, after a structural check that each clone is the same cell as its
original and reaches the same D, scan, clock and reset nets. That check
fails on a copy of the netlist in which one clone takes another D.

========================== =========== ================ ==========
Job                         Mode        Verdict          Wall time
========================== =========== ================ ==========
Synthesized netlist         replace     equivalent       20 s
Routed, clones in           settled     no answer        12 min
Routed, clones in           reset, 16   no answer        20 min
Routed, clones in           replace     no answer        11 min
Routed, clones folded       replace     equivalent       8.5 min
========================== =========== ================ ==========

Glitches and crossings are not checked (``control_rule: off``, needed
with two clocks), and the clones are checked by structure only.

``make ci-flow`` at commit 44de400, from an empty build folder on 8
cores, took 15 minutes 1 second and 2.5 GB: the flow through detailed
routing and its check, the final stage, sign-off's slack check (3 minutes,
setup +0.096 ns, hold +0.015 ns), equivalence (8 minutes, 469 clones
folded), the early sign-off checks and the floorplan check. Every step
passed.
