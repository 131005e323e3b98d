Run 001: first synthesis at three lanes
=======================================

Commit 7d8c917 (RTL), synthesis at the slow corner with registers kept,
``LANES = 3``. The netlist is ``build/synth/ofdr.v`` of that commit.

==================== ========== ============
Unit                 Cells      Area (um2)
==================== ========== ============
``u_frontend``       27,641     468,416
``u_buffer``         1,023      20,584
``u_fft``            36,656     598,556
``u_lane[0]``        31,623     478,291
``u_lane[1]``        31,710     480,059
``u_lane[2]``        31,730     479,551
``u_results``        2,316      44,470
``u_host``           1,118      18,853
top                  247        4,238
total                164,064    2,593,017
==================== ========== ============

The eight macros add 1,095,339 um2. Of the cells, 25,981 are flip-flops
and about 6,200 buffers.

The count is above the 150,000 cells that sign-off fits on this machine
at 130 nm, so the number of lanes goes lower. Without the two upper lanes
the count is about 100,700, and with one of them about 132,400. One lane
comes nearest the planned 112,000, so ``LANES`` is now 1.

The lanes are larger than planned (about 31,700 cells each against about
18,500). Most of a lane is its inverse transform (about 12,600 cells),
the 32 x 16 peak buffer with its sums (5,400) and the shadow, pending and
committed gate tables (3,400). The transform's twiddle tables are plain
logic and are not folded by symmetry. Neither was reduced before the
decision, and the decision stands on these counts.
