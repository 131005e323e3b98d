Specification of the ofdr block
===============================

The ofdr block is the interrogator DSP of a fibre-sensing SoC. A swept
laser illuminates a cable of fibre Bragg gratings, and the SiGe receiver
delivers four 14-bit words every ``clk`` cycle: the beat signal of the
measurement interferometer (I and Q) and the quadrature pair of an
auxiliary interferometer. We resample the beat on the optical-frequency
grid that the auxiliary phase defines, store 1,024 points a sweep,
transform them to range bins, and hand the bins to K gate lanes. Each lane
cuts a 32-bin gate around each of its gratings, transforms it back to a
32-point reflection spectrum, keeps the power spectrum and fits the peak.
One 64-bit result word per grating and one trailer per sweep leave on the
east side. Firmware on the fabric clock reaches the gate tables and the
spectra over AHB-Lite on the south side.

The block is hardened as one level, ``ofdr``, on IHP SG13G2 at 130 MHz.
The ports, registers, result words and reset behaviour are given in the
interface document (Interface of the ofdr block), and the units and their
connections in Units and their connections.

Data path
---------

=============== ===================================================== =================
Unit            Function                                              Rate
=============== ===================================================== =================
``u_frontend``  CORDIC phase of the aux pair, quarter-turn crossings, at most one point
                a point queue, crossing time by division, cubic       an edge
                Farrow interpolation of the beat
``u_buffer``    two 512x64 records in ping-pong, commit and drop      one point an edge
                rules, bit-reversed read in pairs
``u_fft``       1,024-point radix-2² single-delay-feedback transform, one bin an edge
                decimation in time, ten halving stages
``u_lane[k]``   gate sequencer, Hann window, 32-point inverse         one gate per 32
                transform, power, spectrum memory, five-bin centroid  edges at most
``u_results``   arbitration of lane results, trailer at a fixed edge  one word an edge
``u_host``      AHB-Lite subordinate, four-phase crossing, registers  one transfer at a
                                                                      time
=============== ===================================================== =================

The record read makes the first radix-2 stage free. Word ``bitrev9(j)``
of a record holds points ``bitrev9(j)`` and ``bitrev9(j) + 512``, which
are entries 2j and 2j+1 of the bit-reversed sequence and also the two
inputs of a first-stage butterfly. The transform reads one word every
second edge. The later stages have feedback delays of 2 to 512 words.
Delays of 512, 256 and 128 words run through two-port SRAMs used as
circular delays (write on port A, read on port B every edge), and the
shorter ones are flip-flops. Registers inside a feedback loop come out of
the SRAM's delay, while the twiddle multipliers sit between stage pairs,
outside the loops.

Arithmetic
----------

The model's numerics module (``model/numerics.py``) is the definition of
every value in the data path, and the RTL is bit-exact to it. The rules
are few:

- Every sum and product is formed at full width and rounded once, half to
  even, when it is brought back to its word. A value that leaves its word
  after rounding saturates.
- Samples are 14 bits and points, bins and powers 16 bits. Twiddles, the
  Hann window and the Farrow coefficients are Q1.14, so that 1.0 is
  exact. The model writes them into the generated package
  ``rtl/ofdr_tables_pkg.sv``.
- The aux phase is a 16-bit fraction of a turn from a 14-iteration CORDIC
  on 19-bit operands. A quarter turn is 16,384.
- The crossing offset mu is Q0.15, the floor of numerator times 2^15 over
  the step, capped at 32,767. The Farrow filter interpolates on the last
  four samples, between the two newest, so it needs no sample from the
  future and a sweep's last point never waits for the next sweep.
- Each radix-2 stage halves. A butterfly forms a + b and a - b wide (with
  the stage's exact rotation by -j or +j applied to b), then rounds and
  saturates. For example a = 32,767 and b = -32,768 give a halved
  difference of 32,767.5, which rounds to 32,768 and saturates to
  32,767.
- A complex twiddle product rounds each component once, then saturates.
  A point of (-32,768, -32,768) rotated by 45 degrees reaches -46,341 and
  saturates to -32,768.
- In radix 2², the forward transform places its general twiddles ahead of
  the stage pairs of spans (4, 8), (16, 32), (64, 128) and (256, 512),
  with exponent k1·σ(m), σ = (0, 2, 1, 3). The inverse transform places
  them after its pairs of spans (16, 8) and (4, 2).
- The power is re² + im² rounded down by the power shift of CONTROL and
  saturated to 16 bits. With a shift of 0 a full-scale gate would
  overflow, while 96 equal gratings sharing the 16-bit range give a peak
  near 104 after the inverse transform and a power near 10,900, so the
  shift lets firmware choose the scale for its cable.
- The peak position is the peak index plus the five-bin centroid offset,
  rounded half to even to 10 fractional bits (Q5.10, modulo 32 bins).

Fixed latency
-------------

The trailer of each accepted record leaves exactly L = ``LATENCY`` =
2,160 edges after its commit c, for every sweep, table and K. L is a
constant of the RTL's package (``rtl/ofdr_pkg.sv``) that the model reads.
The path of the last gate (bins 992 to 1,023) sets it:

=================================================== ========== ==========
Segment                                             Edges      Edge
=================================================== ========== ==========
Commit to the first pair at the transform           3          c + 3
First to last pair (one word every second edge)     1,022      c + 1,025
Second point of the last pair                       1          c + 1,026
Feedback delays                                     1,022      c + 2,048
Transform pipeline and output register              24         c + 2,072
Mid-way broadcast register to the lane input        1          c + 2,073
Lane: window, inverse, power, centroid, divider     72         c + 2,145
Hand-over, arbitration and output register          at most 5  c + 2,150
Margin to the trailer                               10         c + 2,160
=================================================== ========== ==========

Bin 0 reaches the lane input register at c + 1,050, and the lane takes
its committed table, freeze bit and power shift at the next edge, which is
the sweep boundary ``BIN0_DELAY`` = 1,051. All gate results of a sweep
leave before its trailer, which the results unit asserts. The front end
adds ``FRONTEND_LATENCY`` = 27 edges from the ADC sample to the buffer when
its point queue is empty.

Memories
--------

Every SRAM port is clocked by ``clk``. Each macro sits behind a wrapper
that ties ``A_DLY`` and ``B_DLY`` high and the BIST inputs low, and
registers read data in the first flip-flop after the pins.

================================ ================================= ================ ===================
Instance                         Kit macro                         Size (um)        Use
================================ ================================= ================ ===================
``u_buffer.u_record[0..1]``      RM_IHPSG13_1P_512x64_c2_bm_bist   784.48 x 191.34  sweep records
``u_fft.u_delay512``             RM_IHPSG13_2P_512x32_c2_bm_bist   685.49 x 219.77  stage delay of 512
``u_fft.u_delay256``             RM_IHPSG13_2P_256x32_c2_bm_bist   702.83 x 136.97  stage delay of 256
``u_fft.u_delay128``             RM_IHPSG13_2P_256x32_c2_bm_bist   702.83 x 136.97  stage delay of 128
``u_lane[k].u_spectrum``         RM_IHPSG13_2P_512x32_c2_bm_bist   685.49 x 219.77  32 gates x 32 powers
================================ ================================= ================ ===================

At K = 3 the macros cover 1.095 mm² by the kit's LEF views.

The SRAM read is the critical path. At the slow corner clock-to-DOUT is
6.62 ns, or 6.95 ns with 5% OCV. The capture flip-flop's setup (about
0.30 ns with a scan flip-flop) and the 0.25 ns setup uncertainty leave
7.692 - 6.95 - 0.30 - 0.25 = 0.19 ns before clock skew. Read data
therefore go straight into a flip-flop next to each DOUT pin, and each
macro's clock pin is tapped about 0.3 ns ahead of its capture flops. The
same early clock eases the macros' input hold (0.78 to 1.04 ns at the slow
corner against about 0.4 ns of clock-to-Q), which hold repair covers at
both corners.

Clocks, resets and modes
------------------------

========= ======== ============= ================================
Clock     Port     Period        Uncertainty (hold, setup)
========= ======== ============= ================================
``clk``   ``clk``  7.692 ns      0.05 ns, 0.25 ns
``hclk``  ``hclk`` 15.384 ns     0.05 ns, 0.45 ns
========= ======== ============= ================================

The clocks are asynchronous. The only crossings are the bridge's request
and acknowledge levels (through two-stage synchronizers), its held request
and response words (qualified by those levels) and the two reset
indications. The constraints bound each of them with a maximum delay that
ignores clock latency and remove their hold checks.

``rst_n`` resets the compute domain. It is asserted asynchronously and
released through a two-stage synchronizer, which ``scan_mode`` bypasses.
``hresetn`` is released synchronously by the SoC, so the AHB-facing
registers take it directly and it is timed for recovery and removal
against ``hclk``.

The modes are ``func`` and ``shift``. In ``shift`` both clocks run at
40 ns, ``scan_en`` and ``scan_mode`` are 1, and every flip-flop but the
synchronizers' first stages is on one of 16 chains. Chains do not mix
clocks. Clock gates are the kit's gate with a test enable, driven by
``scan_en``.

Port budgets
------------

All budgets count from the mean clock arrival at the port registers, and
the minimum delays are 0. Inputs are driven by ``sg13g2_buf_4`` and
outputs load 20 fF.

================ =========== ============== =============
Interface        Clock       Input delay    Output delay
================ =========== ============== =============
ADC bus          ``clk``     3.1 ns         \-
Result stream    ``clk``     \-             3.8 ns
AHB-Lite         ``hclk``    7.0 ns         7.0 ns
Scan ports       both        25% of period  25% of period
================ =========== ============== =============

ADC inputs go straight into a register at the pin's edge, and every output
comes straight from a register. On AHB-Lite a small decode of the control
inputs may feed the ``ahb_hreadyout`` and ``ahb_hresp`` registers, because
a zero-wait OKAY to IDLE and the first ERROR cycle are decided in the
address phase. The 7.0 ns input delay leaves 15.384 - 7.0 - 0.45 = 7.9 ns
for that decode.

Floorplan
---------

The die follows from the first synthesis. The core area is the
standard-cell area after the scan swap plus the macro area, divided by
the 63% starting utilization, as a 1.4:1 rectangle. Signals route on
Metal1 to Metal5 and the macros block Metal1 to Metal4. Their signal pins
are on Metal2 along one long edge, so every macro stands unturned (R0 or
MX) with its pin edge facing the logic.

- North edge: ``u_delay128``, ``u_delay256`` and ``u_delay512`` from west to
  east, pins facing south. The transform flows west to east under them.
- West-centre: the two records back to back, ``u_record[0]`` above with
  its pins facing north (MX) and ``u_record[1]`` below facing south (R0).
- West edge: the ADC pins at mid-height, with the front end between them
  and the records.
- South edge: the three spectrum memories, pins facing north, with each
  lane's logic above its memory. A gap of about 260 um between lanes 1 and
  2 holds the AHB, test, clock and reset pins, and the host bridge sits
  just inside it.
- East edge: the result pins at mid-height, with ``u_results`` beside them.

The broadcast runs from the north-east to the lanes, and the results back
east. These runs are about 3 mm long, so each has a register stage half
way. The clock enters in the south gap, and a trunk on Metal4 and Metal5
reaches the four quadrants before the tree builder takes over. The eight
SRAMs hang on two memory arms of their own beside the trunk's centre, so
that the register arms drive only the quadrant taps. Every ``clk``
register's clock must arrive within 2.7 ns at the slow corner, the latest
register and not only the mean, both on the parasitics that sign-off
extracts and with the fill taken as grounded metal. The cap balances the
block's clock with the port registers of the ADC macro and the DMA, and a
chip team reads an insertion cap as the latest sink's arrival. The port
registers must be within 0.3 ns of their mean arrival at every corner.

At K = 3 synthesis gives 163,575 cells (run 023). With every flip-flop
counted as its scan twin and every tie cell split, the cells take
3.14 mm2, and the eight macros 1.10 mm2:

.. code-block:: text

   core area = (3,137,682 + 1,095,339) um2 / 0.63 = 6,719,081 um2
   core      = 3,075.4 x 2,188.6 um (1.4:1 on the placement grid)
   die       = core + 20 um on every side = 3,115.4 x 2,228.6 um
             = 6,942,954 um2, aspect 1.398

From release 2.3 the outline is held at this die (``FLOOR_DIE``), since
a released macro's outline must not move under the chip. The 2.3 netlist,
with the metal revision's 16 tie cells, would derive a die one site wider
(3,115.8 um), and the floorplan reports that figure beside the held one.

The die area limit of the specification is this three-lane outline,
frozen with the RTL at 6,950,000 um2 at most, inside the 7 mm2 budget.
The die above lies 7,046 um2 inside it. A larger cell area would have to
be met by area recovery that keeps every function, value and latency,
never by a higher starting utilization.

The three spectrum memories stand side by side on the south edge. Lanes
0 and 1 are west of the 260 um pin gap, which is centred on the clock pin
230 um east of the south edge's centre, and lane 2 is east of it, next to
the result pins on the east edge. Each lane's logic is placed above its
memory. During global placement each lane is fenced into its part of a
band 1,260 um high over the memories, and the 250 um strip at the band's
east end is fenced for the results unit alone. Lane 1 reaches 100 um past
the pin gap above the host bridge's corner, and lane 2's fence starts
there, while beside the memories it starts at the gap. The fences are
removed before legalization, and each clock gate is then moved to the
centre of the registers that it clocks, so that no gated tree starts far
from its sinks.

The floorplan check holds every unit to a region taken from the placed
macros. The front end stays above the lanes' band in the north-west, as
far east as ``u_delay256``. The buffer stays on the records island, its
pin faces and the channel under record 1. The transform, each of its
stages and twiddle multipliers stay above the band east of the island,
along the delay row and along the records' pin faces, and each delay
memory's own cells stay along the delay row. Each lane stays in the band
over its memory, reaching halfway over each neighbour's, the results unit
stays in the 250 um east strip, and the host bridge stays in the pin gap.
The depth of a pin face is the channel between the band and record 1
(about 80 um). A unit fails when more than 5% of its cells lie outside
its region. The flow's repair and port buffers belong to no unit and are
not judged (run 034).

The grid uses Metal1 rails, Metal5 straps across the macros' Metal4
supply pins, and TopMetal1 straps that carry the block's supply pins.
TopMetal2 is left to the chip. Static IR drop is at most 3% on each rail,
all of it in this level.

Supply grid
-----------

Each supply has a 4 um TopMetal1 strap every 50 um, VSS 10 um and VDD
35 um from the core's west edge, and these straps are the block's supply
pins. Every crossing of a strap with a row rail carries a stack of four
cuts a layer from Metal1 to TopMetal1. Over the macros, Metal5 straps
2 um wide at a 20 um pitch cross the macros' Metal4 supply pins and join
the TopMetal1 straps. The rows stop at each macro's 20 um halo. The grid
generator leaves out every stack that reaches into a macro's halo, and a
stack's TopMetal1 pad reaches 0.75 um from its rail.

Both supplies are drawn alike, but in release 2.0 (run 027) VSS dropped
0.98% (11.8 mV) against 0.12% on VDD. All 338 pins above 3 mV sat on one
rail, the VSS rail of the first row above the records, at y = 1,821.96 um,
between x = 540 and 1,348 um. The records' top edge is at 1,801.62 um, so
the halo ends at 1,821.62 um, 0.34 um below that rail. The stacks over
the records were therefore left out, and the rail was fed only from its
ends, 850 um apart. No VDD rail lies that close to a halo, which is why
the two supplies differed by a factor of eight. The halos are now 1 um
narrower while the grid is built (``flow/grid.tcl``) and set back before
placement, so the rows, the keep-outs and the placement stay as they were.
The grid check (``flow/grid_check.tcl``) fails when any row rail goes more
than 60 um without a stack. On the 2.0 floorplan it names exactly that
rail (850 um), and on the current one the longest gap is 50 um. Cutting
that row away instead, the first fix tried, also fed every rail, but the
placement then moved and global routing overflowed by 6 tracks at record
1's south-east corner (run 031).

Fill
----

The kit's density rules ask for 35 to 60% of each of Metal1 to Metal5
over the whole layout, 25 to 75% in every 800 x 800 um window, and 25 to
70% of TopMetal1. Without fill the block had 29.5% of Metal1, 9.0 to
15.8% of Metal2 to Metal5 and 15.5% of TopMetal1 (run 025). The block is
therefore filled on Metal1 to TopMetal1 after the filler cells, and
TopMetal2 stays empty for the chip, so the kit's TopMetal2 rule (TM2.c, at
least 25%) can only be met at the chip.

The fill boxes follow the kit's filler rules:

=================== ============================= ============================
Rule                Kit's value                   Fill
=================== ============================= ============================
width (MFil.a1,     1 to 5 um on Metal1 to        boxes of 5 x 5 um first,
MFil.a2)            Metal5                        then 5 x 2, 5 x 1, 2 x 2,
                                                  2 x 1 and 1 x 1 um, long
                                                  side along the layer's
                                                  routing direction
space (MFil.b)      0.42 um                       0.43 um
space to metal      0.42 um                       0.43 um to every drawn and
(MFil.c)                                          pin shape, cells and macros
                                                  included
width (TM1Fil.a,    5 to 10 um on TopMetal1       10 x 10 um first, then
TM1Fil.a1)                                        10 x 5, 5 x 10 and 5 x 5
space (TM1Fil.b,    3 um between fill, 3 um to    3.01 um for both
TM1Fil.c)           TopMetal1
space to TRANS      1 um (Metal), 4.9 um          no TRANS shape in the block
(MFil.d, TM1Fil.d)  (TopMetal1)
=================== ============================= ============================

The extra 10 nm on each space lets every box be snapped down onto the
5 nm grid after placement. Two free polygons can lie so close that boxes
on their two rasters come nearer than the fill space, which the kit's
extra rules found 912 times on the first filled layout (run 030), so
both boxes of every such pair are dropped, and the fill stage fails if
any pair is left. Metal1 to Metal4 fill keeps 0.43 um from each
macro's outline, since the macros draw their own metal up to Metal4;
Metal5 and TopMetal1 fill may cross the macros. Fill keeps 0.5 um from
the die edge (3 um on TopMetal1). The largest boxes come first because
they give the most area for the fewest shapes, and each smaller size
fills what the larger ones left, on a raster aligned to each free polygon
(``flow/metal_fill.py``). The router's own fill step, with the same
spaces, reached only 21% of Metal2, because its raster is fixed to the
die.

Clock wires keep fill further away, because fill beside the tree adds
straight to the insertion delay: 2 um on Metal3 to Metal5, where the
branches run, and 3 um from the trunk and the tap nets, also on the
layers directly above and below them. Metal1 and Metal2, which hold only
the leaf connections, keep the rules' 0.43 um, because Metal2 would
otherwise fall to 34%.

The fill is left floating. Sign-off extracts parasitics from the DEF
with OpenROAD's extraction, and that extraction reads no fill: the
parasitics of the routed block with and without its fill were the same
byte for byte (run 031). Tying each box to a supply would need a cut to
the grid for each of about 1.5 million boxes. The fill's effect on
timing is therefore bounded by the project's own check
(``make check-fill-effect``). It extracts the block a second time with
every fill box turned into a wire of one grounded net, which the
extraction does read and which gives at least the capacitance that
floating fill adds, and times both modes at the slow and fast corners
against the unfilled extraction. The same fill boxes are in the routed
database, the DEF (``FILLS``) and the GDS (datatype 22).

On the release 2.2 layout (run 037) the metal fill has 1,441,028 boxes
and the Activ fill 10,967 squares, and the GDS holds the following share
of each layer, counting drawn shapes and fill, over the die and over every
800 um window stepped by 400 um:

=========== ======= ======= =================== ============================
Layer       Drawn   With    Windows             Kit's limits
            only    fill
=========== ======= ======= =================== ============================
Activ       35.0%   39.0%   36.3 to 41.3%       35 to 55%, windows 25 to 65%
GatPoly     20.8%   20.8%   17.0 to 24.0%       at least 15%
Metal1      29.4%   47.3%   44.9 to 50.9%       35 to 60%, windows 25 to 75%
Metal2      13.2%   38.3%   32.1 to 46.3%       35 to 60%, windows 25 to 75%
Metal3      15.7%   38.6%   31.6 to 47.0%       35 to 60%, windows 25 to 75%
Metal4      13.4%   45.9%   38.5 to 51.2%       35 to 60%, windows 25 to 75%
Metal5       9.8%   52.1%   39.6 to 58.1%       35 to 60%, windows 25 to 75%
TopMetal1   15.5%   44.0%   42.9 to 46.1%       25 to 70%
TopMetal2    0.0%    0.0%   0.0%                left to the chip
=========== ======= ======= =================== ============================

With the fill taken as grounded metal, setup at the slow corner falls by
0.082 ns to +0.210 ns, hold at the fast corner rises by 0.004 ns to
+0.089 ns, the mean clock insertion rises by 0.060 ns to 2.327 ns and
the latest register's clock by 0.050 ns to 2.474 ns (run 037). The fill
takes most from a path where a weak cell drives a long net (0.25 ns at a
one-size XNOR on 0.04 pF, run 035), so the hold ECO resizes cells for
setup to 0.3 ns on the unfilled extraction that sign-off reads, buffers
a cell of the largest size that takes over 0.3 ns on a path under
0.6 ns, and strengthens the cells of recovery and clock-gating paths,
which setup repair leaves alone, to 0.6 ns.

Without Activ fill the block had 34.93% of Activ (the kit's density deck
read 34.94%, run 030), just under the kit's 35% (AFil.g). The block
therefore fills Activ as well, and the fill check asks for at least
35.5%, so that a small change of the layout cannot fail the rule. Activ
fill can only go where no cell row and no macro stands: the 20 um ring
between the core and the die edge, and the 20 um halo around each SRAM.
Each fill shape is a 5 x 5 um square on the kit's Activ filler layer
(1/22), the largest that the kit allows, so the fill needs few shapes.

=================== ============================= ============================
Rule                Kit's value                   Activ fill
=================== ============================= ============================
width (AFil.a,      1 to 5 um                     5 x 5 um squares
AFil.a1)
space (AFil.b)      0.42 um                       0.43 um, 5.43 um pitch
space to Activ      0.42 um                       0.43 um
(AFil.c1)
space to GatPoly    1.1 um                        1.11 um
and Cont (AFil.c)
space to NWell      1.0 um, never inside          1.01 um, never inside
(AFil.d)
space to TRANS      1.0 um                        no TRANS in the block
(AFil.e)
PWell:block         1.5 um, never inside          1.51 um, never inside
(AFil.i, AFil.j)
=================== ============================= ============================

The kit has no Activ filler rule for the implants. Fill under pSD would
be doped, so the fill keeps 1.11 um (the GatPoly fill's GFil.d value)
from pSD, nSD, nSD:block, SalBlock and ThickGateOx. It keeps 1.51 um, the
largest Activ filler space, from every cell outline, every macro outline
and the die edge, which covers any front-end shape inside a cell or
macro. As with the metal, the 10 nm on each space allows the snap to the
5 nm grid, and both squares of a pair closer than 0.42 um are dropped.
The block needs no GatPoly fill (20.73% against GFil.g's 15%, and the
kit has no GatPoly window rule), so GatPoly fill never meets Activ fill.

The flow's technology LEF has no Activ layer, so neither the database
nor the DEF can hold Activ fill, and the router's DEF reader stops on
fill of an unknown layer. The fill stage keeps the squares as a list
beside the database (``flow/activ_fill.py``), and the GDS step draws
them on 1/22 into the block's top cell after the merge
(``flow/activ_fill_gds.py``). The fill was first placed as fixed
instances of a generated cell holding one square, which kept database,
DEF and GDS in agreement, but sign-off's layout-versus-schematic run
stopped on that cell, because its extraction keeps no filler shape and
writes nothing for the emptied cell (run 035). The fill stage fails if a
square breaks a rule. On the release 2.1 layout (run 033) the fill had
10,967 squares, 274,175 um2 (3.95% of the die), and took Activ from
34.93% to 38.88%, with every 800 um window between 36.1% and 41.2%.

Spare cells and metal revision
------------------------------

A late change of function must be possible in the metal layers alone,
without new base masks. The base layers therefore carry clusters of
spare cells over the whole standard-cell area, and a metal revision that
such a change raises.

Every cluster holds the same mix of the kit's cells:

======================= ===== ============================================
Cell                    Count Use in a change
======================= ===== ============================================
``sg13g2_sdfrbpq_1``    2     a new register bit with the block's reset
``sg13g2_inv_1``        4     polarity and small decodes
``sg13g2_nand2_1``      6     decodes, enables and read muxes
``sg13g2_nor2_1``       3     decodes and enables
``sg13g2_mux2_1``       2     a held register or a new read-data input
``sg13g2_xor2_1``       1     compares, counters and parity
``sg13g2_a21o_1``       3     AND-OR, an added term of a read mux
``sg13g2_buf_4``        1     a longer wire or a larger load
``sg13g2_tielo``        6     ties of the inputs above
``sg13g2_tiehi``        1     ties of the flip-flops' resets
======================= ===== ============================================

The mix follows the changes that this block is likely to need: a field
added to a status or control register (a register bit with reset, a read
mux input and its decode), a changed condition on a handshake (NAND, NOR,
AND-OR) and a changed count or compare (XOR). Every register of the block
has an asynchronous reset, so the spare flip-flops have one too. A read
mux maps mostly onto NAND2 and AND-OR gates: a trial mapping of a new
four-bit STATUS field took 39 NAND2, 16 AND-OR, 6 NOR2, 4 inverters and
2 multiplexers (run 038), so NAND2 is the most common gate of the mix. A
cluster is 29 cells and 368 um2 on two rows of about 46 um.

The clusters are placed after the first global placement, as fixed
instances, by ``flow/spare_cells.tcl``. A grid of 12 x 8 points covers
the core, 256 x 274 um apart (``SPARE_PITCH`` = 275 um), so no point of a
grid cell is more than 187 um from its centre. Each centre that lies off
the macros and their halos gets a cluster at the nearest free row space.
No cluster comes within 30 um of a memory's pin face, the rows in front
of the edge that holds its pins, since those rows carry the cells and the
routing that serve the pins. Any placed cell that is then more than
190 um from a cluster gets a cluster of its own, which leaves 10 um for
legalization and repair to move cells before the 200 um limit. In release
2.3 this gives 74 clusters on the grid and 20 more beside the macros: 94
clusters, 2,726 cells and 34,622 um2, 1.09% of the standard-cell area at
global placement (run 038).

Every gate input and each flip-flop's data input is tied low, and the
flip-flops' resets are tied high, with no tie cell driving more than the
kit's fanout limit of 8. Outputs are left open. The spare gates and their
ties are marked dont_touch, so that repair never sizes or removes them.
The spare flip-flops are not: they are clocked from the ``clk`` tree like
every free-running register and are stitched into the scan chains, so a
change that uses one keeps the tree and the chains as they are. In
functional mode their outputs reach nothing.

``ID[15:8]`` reads the metal revision, 0 in release 2.3 and 1 in release
2.4. Each bit comes from ``ofdr_revision_bit``, a wrapper with one
``sg13g2_tiehi`` and one ``sg13g2_tielo`` cell, of which the RTL connects
one. Synthesis and the
floorplan keep both cells, and ``flow/spare_cells.tcl`` places the pair
abutting in one row beside the bit's load. The bit is raised by moving the
net's Metal1 stub from one cell's output to the other's, a change on
Metal1 and Metal2 alone.

The project's spare check (``make check-spares``, ``scripts/check_spares.py``)
reads the final DEF. It fails unless every cluster holds the mix, every
spare is fixed, every other placed cell lies within 200 um of a cluster's
centre, every free spare is still tied within the fanout limit with its
outputs open, and each revision bit has both cells abutting with exactly
one driving its net. It was seen to fail with a reach of 50 um
(``make demo-spares``).

Metal-only changes
------------------

Release 2.4 is a change of release 2.3's routed layout (commit 5da40e9)
in the metal layers alone. It adds STATUS[27:24] and raises the metal
revision to 1 (RTL freeze, commit e94c77b). Every layer below Metal1,
the cell placements and the Activ fill stay exactly as release 2.3 has
them, and no cell is added, removed, resized or moved.

The flow does not synthesize release 2.3 again. Its synthesized netlist
is committed (``flow/base/ofdr_release_2_3.v.xz``), written by ``make
base-netlist`` from a build of 5da40e9, and its first line names that
target and the commit. The layout stages run on this netlist as they did
for release 2.3 and leave the routed base in ``build/flow/base``.
``make final`` then makes the change on a copy of that database, and
``make gds`` streams it.

The change is found from the RTL, never from a list kept by hand. The
RTL files that differ from the commit on the base netlist's first line
(``git diff``) give the changed modules, and a changed package counts
through every module that uses one of its changed names. For release
2.4 these are ``ofdr``, ``ofdr_buffer``, ``ofdr_host`` and
``ofdr_host_registers``. The new RTL is synthesized, and its netlist is
compared with the netlist of the base layout itself, because the
layout's repairs restructure logic under the synthesized names. Every
data, enable and reset pin of a register, clock gate or macro and every
output port is a compare point. Points inside the changed modules are
proved equal or different by a SAT solver. Every other point must agree
on 4,096 random states. The stage stops with a FAIL line when git cannot
name the changed files (a clone without the base commit, say), when no
RTL file differs, or when a point outside the changed modules differs,
appears or disappears. ``scan_en`` and ``scan_mode`` are held at 0 in
the comparison, as sign-off's equivalence check holds them, because the
chains are stitched in the layout and not in the RTL.

A changed register input keeps its old logic, and the new term is ORed
onto it where a proof shows that this gives the new function. For
STATUS[27:24] the term is ``status_rdrop[i]`` and three literals of the
read-address decode that the layout already carries. The rest of the
new logic is taken from the new netlist, cut at nets that the layout
proves to carry the same signal, and synthesis maps it onto the spare
gates' kinds alone (``flow/eco_patch.py``). Each gate then takes the
nearest free spare of its kind, a new register takes a spare flip-flop
near the nets that feed it, and loads more than 250 um from their
driver are reached through spare ``sg13g2_buf_4`` cells, one for every
800 um. An input net is taken from
whichever proved copy (a repair buffer's output, for example) has room
under the kit's fanout limit of 8.

The layout tool makes the edits in the routed database between two
incremental global routes, with the wires of every touched net removed,
and the router then routes them. The stage fails unless the router
leaves no marker, the wiring check finds no open and the antenna check
no violation, and unless every cell keeps its master, place and
orientation. Fill within 5 um of a touched net's routing guides is taken
out, and the metal fill step fills those windows again with the same
rules. The router can run a wire a few microns beyond its guide, so any
fill box left outside the windows that then breaks a spacing to the new
routing is taken out as well, and its place is filled again. The base's
Activ fill list is drawn into the new GDS unchanged.

The metal revision rises from 0 to 1 by bit 0. Its loads move from the
net of the bit's ``sg13g2_tielo`` cell to that of its ``sg13g2_tiehi``
cell, which in release 2.3 drove a net with no load. The tie-low cell
stays where it is, dont_touch, and keeps its own output net with the
driver alone and no wire. That is how every unused tie of the revision
already stands in release 2.3, and how a metal change leaves a cell whose
Metal1 stub it removes, so sign-off's frozen check counts no cell
removed. The spare check counts a tie as driving only where its net has
a load, and reads revision 1.

The change of release 2.4 takes these spares:

======================= ===== =========================================
Cell                    Used  Function
======================= ===== =========================================
``sg13g2_sdfrbpq_1``    4     ``status_rdrop[3:0]``, reset from the
                              compute reset's buffer tree
``sg13g2_nand2_1``      13    load mux of ``status_rdrop`` at an
                              accepted commit, read decode
``sg13g2_a21o_1``       4     STATUS[27:24] ORed into the read data
``sg13g2_nor2_1``       1     read decode
``sg13g2_buf_4``        19    the runs between the buffer unit and the
                              host bridge
======================= ===== =========================================

Sign-off holds the result to its start with a ``[frozen]`` section
whose start is the base DEF of the same build, on the base layers, the
placement, the pins, the outline and the ports, and its equivalence
check compares the final netlist with the new RTL as synthesized. The
project's base layer check (``make check-base-layers``,
``scripts/check_base_layers.py``) compares the two GDS files on every
layer that the platform's layer map does not name as metal or via, in
every cell and in the top cell's own shapes, and the placements of
every cell that holds such shapes. It was seen to fail on a copy with
one Activ box added and on a copy with one cell moved by a site (``make
demo-base-layers``).

Sizing
------

The requirements specify K = 3 lanes and eight SRAM macros and estimate
about 112,000 cells. The first synthesis at K = 3 (run 023) counts
163,575 cells per unit: the front end 27,506, the transform 36,326, each
lane about 31,700, and the buffer, results, host and top together 4,714.
The count is 46% above the estimate because each lane is larger than
planned (about 31,700 cells against about 18,500). Most of a lane is its
inverse transform (about 12,600 cells), the 32 x 16 peak buffer with its
sums (about 5,400) and the shadow, pending and committed gate tables
(about 3,400, run 001). The planned size is therefore the measured count, and K
stays at the specified 3 (parameter ``LANES`` of ``rtl/ofdr.sv``).

Release 1.0 was built with K = 1 (99,659 cells, six macros) and stays
buildable from its commit. The count does not choose K, because the cell
count is an estimate and the die budget is the limit: at K = 3 the cells
and macros need 4.23 mm2 at the floorplan, and the die of 6.94 mm2 fits
the 7 mm2 budget at 63% starting utilization.

RTL freeze
----------

The RTL was frozen at commit 96cfad1 (``LANES`` = 1), with coverage of
99.2% of lines and 99.0% of branches over the bench's ten runs, and a die
of 2,536.0 x 1,812.8 um (4.60 mm2) at 63% starting utilization. After the
freeze, an RTL change needs a reason from a report, a review finding or a
failing test, named in its commit message. One change has been made since:
commit 206efd9 reads the transform's twiddle tables from a look-ahead
register, because sign-off's slow-corner setup check missed by 0.133 ns
on that path. It changes no value and no latency, and at K = 1 it gave a
die of 2,533.6 x 1,812.8 um. Commit a58adfa sets ``LANES`` to the
specified 3 for release 2.0. The lane logic and its connections were
written for K = 3 and are unchanged, so only the parameter's default
moved.

Commit be8e3b6 changes the reset value of the transform's memory read
pointer (``ofdr_fft_memory_address``) from 0 to 3, the distance by which it runs ahead of
the write pointer at every later edge. The bench's collision checker,
bound onto every two-port memory, failed because the first enabled edge
after each reset read and wrote word 0 of all three delay memories. The
macro leaves such a read undefined. The word read there is older than any
record and never used, so no value or latency changes, and the transform
bench and every top-level run give the same results as before. 

Commit 516135b takes the hclk synchronizer of the compute reset flag
(``u_clk_reset_sync`` in ``ofdr_host``) off ``hresetn``. A proof of the
bridge found that, when ``hresetn`` ends while ``rst_n`` is still low,
the bus side had forgotten the compute reset, took a request, ended it
with ERROR once the flag arrived, and the compute side served the request
after its own reset. The next transfer then completed with that stale
acknowledge: an ID read returned 0. The interface document's Resets
section already asks for ERROR there, so the ports' specified behaviour
is unchanged. At K = 3 the RTL now synthesizes to 163,485 cells
(run 031).

Commit 27e95ca adds the metal revision for release 2.3 (Spare cells and
metal revision). ``ID[15:8]``, which read 0, now come from eight tie
pairs behind ``ofdr_revision_bit`` and still read 0, so no value or
latency at the ports changes.

Commit e94c77b is the function change of release 2.4, meant to be made
in the metal layers of release 2.3 (Spare cells and metal revision).
STATUS[27:24] now reads the rdrop count of the last accepted record from
a four-bit register of the buffer unit (``status_rdrop``), loaded at each
accepted commit edge and cleared by the reset, and ``ID[15:8]`` reads 1.
The reason is the failing ``records`` run of the testbench, whose STATUS
reads after dropped records read 0 on the release 2.3 RTL. No result
word, trailer or latency changes.
