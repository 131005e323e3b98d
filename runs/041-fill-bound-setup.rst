Run 041: the fill bound's setup miss, its cause and three attempts
==================================================================

The layout of run 040 (8f7b951) failed the project's fill check on one
setup path. We put that path beside the same endpoint in release 2.2's
layout (run 037, e91abad), both read from the final DEF with OpenROAD's
extraction, once without fill and once with the fill taken as grounded
metal, at the slow corner (``make report-path-detail`` with
``PATH_ENDPOINTS`` set, output under ``build/checks/path_detail.log``).

Cause
-----

=================================== ============== ==============
``g_component[1].total[2][31]/D``   release 2.2    run 040
=================================== ============== ==============
slack without fill                  +0.561         +0.247
slack with the fill bound           +0.419         -0.064
taken by the fill                   0.142          0.311
start register                      ``pair[2][0][1]`` at x 360 um
                                                   ``pair[2][1][0]`` at x 1,407 um
end register                        x 582 um       x 275 um
longest net on the path             47 um          874 um, then 284 um
=================================== ============== ==============

The path is the 34-bit sum ``pair[k][0] + pair[k][1]`` of the front
end's interpolator, about 46 gates deep. In run 040 global placement put
component 1's pair registers near x 1,400 um and its totals near
x 300 um, so the sum's carry chain crosses the top of the die once.
A two-size inverter left by the placement repair (``remap71707``) drives
874 um to a one-size AND-OR-invert (``remap72755``), which drives another
284 um. Those two stages take 0.88 ns without fill and 1.09 ns with it:

.. code-block:: text

   no fill      0.112  0.355  0.313  6.003 ^ remap71707/Y (sg13g2_inv_2)
                0.041  0.435  0.571  6.574 v remap72755/Y (sg13g2_a21oi_1)
   fill bound   0.148  0.467  0.390  6.182 ^ remap71707/Y (sg13g2_inv_2)
                0.050  0.532  0.701  6.883 v remap72755/Y (sg13g2_a21oi_1)

The interpolator is spread over 1,700 x 840 um in both layouts (3,689
registers); in release 2.2 the same sum happened to stay within 220 um.
The spare clusters do not explain the split: 18 of the 94 clusters lie
inside the interpolator's box, the path's cells are 56 to 112 um from the
nearest one, and the revision's tie pairs sit in the host corner at
(1,744, 155) um.

The routed setup repair could not mend it. The hold ECO's setup step
resized cells only, on parasitics extracted as sign-off extracts them,
aimed at 0.3 ns. Before it the worst setup was 0.097 ns; it resized two
cells and stopped at 0.169 ns, on ``u_lane[0].u_spectrum.read_data[0]``,
a memory's read data on a 296 um net whose only driver is the memory's
pin, so no cell could be resized. The interpolator path, at 0.247 ns on
those parasitics, was never above the worst one and was not reached.

Every path within 0.25 ns of failing with the fill bound, by unit:

================================ ========== ========== ==========
Unit (ends)                      release    run 040    attempt 1
                                 2.2
================================ ========== ========== ==========
front end's interpolator         1, +0.245  12, -0.064 5, +0.124
lanes' inverse twiddles          4, +0.210  1, +0.246  12, +0.022
lanes' peak search               1, +0.231  4, +0.174  4, +0.167
lanes' spectrum read data        none       9, +0.195  2, +0.213
transform's twiddle multipliers  1, +0.226  1, +0.225  3, +0.011
longest net on these paths       144 um     1,031 um   1,036 um
================================ ========== ========== ==========

Three attempts
--------------

Each attempt is a whole layout from the netlist of 8f7b951 with pinned
threads, followed by the fill check (``make check-fill-effect``).

1. No net longer than 300 um after the placement repair
   (``flow/long_wires.tcl``, ``LONG_WIRE_LIMIT``), and the hold ECO's
   setup step may buffer as well as resize. The placement repair found
   4,932 long wires and added 8,564 buffers (+1.3% area). The ECO's setup
   step went from 0.023 to 0.198 ns and stopped at
   ``u_lane[2].u_spectrum.read_data[16]``; its buffering moves were
   taken back. Fill bound +0.011 ns (no fill +0.190 ns), worst at
   ``u_fft.u_twiddle[2].u_multiply.full_im[31]``.
2. As 1, with the ECO's setup margin at 0.45 ns and up to 20% of area
   for 1% of period. The repair stopped at the same memory path, at
   0.198 ns, with 227 ends below 0.45 ns left alone. Fill bound
   +0.013 ns, no fill +0.190 ns.
3. As 1, with the wire limit applied again after the clock tree's setup
   repair (2,748 long wires, 5,841 buffers) and the routed repair aimed
   at 0.4 ns. The routed repair undid its own round for too little gain
   at ``u_buffer.u_record[1].read_data[30]`` (0.180 ns), and new misses
   came up with the fill bound: -0.389 ns from ``scan_in[5]`` to a lane
   twiddle register's scan input and -0.133 ns into the first record
   memory's ``A_BM[0]``. No fill +0.187 ns.

Attempt 1 is kept (76956a5); the settings of attempts 2 and 3 are not.
Its fill bound is positive, so the pending row ``fill_bound_setup`` is
closed, but it stays short of release 2.2's +0.21 ns. What limits it:

- Both routed repairs stop at the memories' read paths (0.18 to 0.2 ns
  on sign-off's parasitics), whose only driver is the memory's pin, and
  then leave every other path below their margin alone.
- The datapaths of the interpolator and of the lanes' inverse twiddles
  still carry nets of 250 to 1,036 um from later repairs, which lose 0.15
  to 0.18 ns to the fill.

Not tried: pulling the memories' read registers to their pins before
legalization, and repair against extracted fill.

Global routing of attempt 1 ends 2 tracks over at the first route and
after repair_design and 1 track over after the later repairs, at the pin
gap's mouth (``signoff/pending``).
