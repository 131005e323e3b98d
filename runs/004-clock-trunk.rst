Run 004: clock trunk and tree balance
=====================================

Commit cab5ca0, ``make cts``. The trunk runs from the clock pin to a
centre buffer, a west and an east arm, and one tap buffer in the middle
of each quadrant, all ``sg13g2_buf_16`` with a double-width rule on
Metal4 and Metal5.

In the first try every sink of ``clk`` hung on its quadrant's tap, and
the tree builder built a tree on each tap and on each of the 20 gated
clocks. That stacked two trees on every gated register (tap tree, then
gate, then the gated tree), while free-running registers had one:

.. code-block:: text

   [WARNING CTS-0928] By the timer the registers of clk lie 1984.7 ps apart
   network latency u_frontend.u_interpolator.stencil_held[65]$_DFF_P_/CLK 3.146

The clock gates now sit on the taps themselves (a tap drives at most 8
gates and one register buffer, so no tree is built on it), and the
free-running registers of a quadrant hang on one buffer behind the tap.
The trunk's repeater at the pin gap was dropped. After the tree, each
tree is delayed at its driver's input (``sg13g2_buf_4`` or a delay cell,
by the gap) until its mean latency lies within 0.1 ns of the latest
tree, and each SRAM branch is delayed until its clock pin leads its
capture flip-flops by 0.3 to 0.4 ns.

.. code-block:: text

   Clock trees: round 0, mean latency 1.548 to 2.530 ns
   Clock trees: round 4, mean latency 2.437 to 2.547 ns
   SRAM clock: u_fft.u_delay512.u_macro   macro 2.158 flops 2.525 lead 0.366
   SRAM clock: u_buffer.u_record[0].u_macro macro 2.087 flops 2.428 lead 0.341

================================ ============ =============
Figure (placement estimates)     First try    Balanced
================================ ============ =============
Register latency, latest         3.15 ns      2.55 ns
Register spread                  1.98 ns      0.11 ns (means)
SRAM clock lead                  1.6 ns       0.34 to 0.40 ns
Setup WNS after repair           \-           +0.394 ns
Hold WNS after repair            \-           +0.100 ns
================================ ============ =============

The balanced insertion is close to the 2.7 ns limit, because the largest
gated trees (the lane's, 3,658 registers behind one gate) need six
levels at a fanout of 8. Clones of 301 flip-flops with more than 24
datapath sinks (310 copies) are made before the trunk, so that they get
their clock from the tree.
