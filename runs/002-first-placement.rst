Run 002: first placement at three lanes
=======================================

Commit d4331eb, ``make place`` with ``LANES = 3``: synthesis, floorplan,
macros, pins, grid, scan swap, global and detailed placement at 130 MHz,
8 threads. Synthesis and every stage took 69 s of wall time and 1.35 GB.

The die came out at 3,118.7 x 2,228.6 um (6.95 mm2, aspect 1.399) from
3.15 mm2 of cells after the scan swap and 1.10 mm2 of macros, with 62.8%
starting utilization. Every macro stands R0 or MX on its planned edge
with a 20 um halo, and all 251 pins are on their planned sides.

Placed setup slack at the slow corner, with ideal clocks, scan flip-flops,
5% derates and 0.25 ns uncertainty:

================ ======== ======================================
Unit             WNS      Worst path
================ ======== ======================================
``u_lane[2]``    +0.090   spectrum SRAM read into the capture flop
``u_lane[0]``    +0.106   spectrum SRAM read
``u_frontend``   +0.134   CORDIC stage 6 to stage 7
``u_lane[1]``    +0.200   spectrum SRAM read
``u_fft``        +0.203   ``u_delay512`` read
``u_buffer``     +0.217   ``u_record[1]`` read
``u_host``       +1.475   register read multiplexer
``u_results``    +1.505   result data
================ ======== ======================================

TNS was 0. Hold was -0.642 ns before any repair. The SRAM reads bind,
as planned, with 0.09 to 0.34 ns of slack before the clock tree, so the
early macro clock of the plan is needed once the tree is built.

The die was 0.7% under the 7 mm2 limit and the netlist 164,072 cells,
above what sign-off fits. With one lane (run 001) both have room.
