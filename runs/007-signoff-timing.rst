Run 007: slack and electrical sign-off on the routed layout
===========================================================

Commit 9eb0d26, ``signoff run signoff/ofdr.toml --only slack,electrical``
on ``build/flow/final/ofdr.def`` (about 3.5 minutes on 6 cores each).
Four layouts were judged in turn, each from the fix that the one before
called for.

The layout of run 006 missed setup on two twiddle-table paths of the
transform and removal on the reset synchronizer in shift:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.062355 ns, u_fft.u_twiddle[3].u_multiply.offset[1]$_DFF_PN0_/Q
        to u_fft.u_twiddle[3].u_multiply.weight_re[7]$_DFF_P_/D
   fail removal/shift/fast_1p32V_m40C: -0.054906 ns, rst_n to u_reset_sync.second_stage$_DFF_PN0_/RESET_B

The twiddle path is the 1,024-entry weight table of the last twiddle
multiplier, read from ``offset + 1`` in one cycle. Sign-off, with the
maximum RC of the slow corner, read its weak gates (``nor2_1`` into
100 fF, edges of 0.8 to 1.1 ns) up to 0.2 ns slower than the flow's own
extraction. The removal miss comes from shift mode alone, where
``scan_mode`` bypasses the synchronizer and ``rst_n`` is an ordinary
input, while the flow repairs with the functional constraints.

Fixes, in order: a setup margin of 0.2 ns in every repair and a delay
cell in front of the synchronizer's reset pins; a buffer at each scan
input, which the stitching had joined to its first flip-flop directly
(``port_buffers`` failed on ``scan_in[0]``); the layout tool's aim at
sign-off timing, which was tried and made the table paths worse, so it
was dropped; and a slew margin of 70% in the repairs (edges under
0.75 ns), which sized up the table's drivers.

=============================== ========== ========== ========== ==========
Figure (sign-off)                Run 006    Margin     Aim        Slew limit
=============================== ========== ========== ========== ==========
Setup WNS, func, slow            -0.062     -0.012     -0.117     +0.145
Setup endpoints missing          2          1          5          0
Hold and removal WNS             -0.055     +0.065     +0.072     +0.053
Electrical items passed          19 of 19   18 of 19   19 of 19   19 of 19
=============================== ========== ========== ========== ==========

The last layout passes both groups. Placement, routing, antennas,
DRC, LVS, power and the other groups were not run here.
