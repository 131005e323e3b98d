Integration notes
=================

The ofdr macro has one instance in the SoC. It sits between the receiver
and ADC macro to the west and the controller and DMA to the east, with the
fabric's AHB-Lite and the test, clock and reset pins in a gap on the south
edge. The die is 3,115.36 x 2,228.62 um. Signals use Metal2 to Metal5
inside, the supplies come up on TopMetal1, and TopMetal2 is left to the
chip. Figures below come from the layout of release 2.4 (three lanes,
release 2.3's layout with a metal-only change, see the release note) and
its sign-off (run 044) unless a run is named.

Views
-----

The abstract, the two timing views and the hand-off constraints are
committed, and ``make views`` rebuilds all of them from a clean checkout
together with the layout, netlist and parasitics. Sign-off holds every
committed view to the one that its run rebuilds.

=================================== =========================================
View                                File
=================================== =========================================
Layout                              ``build/views/ofdr.gds``
Abstract                            ``views/ofdr.lef``
Netlist                             ``build/views/ofdr.v`` (without fill cells or metal fill)
Parasitics, slow and fast           ``build/views/ofdr_slow.spef``, ``ofdr_fast.spef``
Timing, slow and fast (``func``)    ``views/ofdr_slow.lib``, ``views/ofdr_fast.lib``
Constraints, per mode and corner    ``constraints/handoff/ofdr_{func,shift}_{slow,fast}.sdc``
=================================== =========================================

The constraints are plain SDC with no sourced file. The port budgets are
written against each clock with the block's own mean clock arrival filled
in as a figure, so they differ between corners only in those figures.
Each SPEF is extracted at its own corner (capacitance times 1.12 at slow
and 0.88 at fast), and each Liberty view is written from its own SPEF in a
session that loads only its corner.

At the top level, propagate the clocks and put no derate of your own on
the ofdr instance: the views already carry the 5% early and late derates.
With an ideal clock the clock-to-output arcs lose the block's insertion
delay. The hand-off netlist, SPEF and SDC in a fresh timer matched
sign-off's port slacks within 0.7 ps in both modes at slow and fast, and
each Liberty view's port arcs matched flat timing of the block within
8.9 ps (run 044).

Pins
----

Every signal pin is a 0.72 um stub at the die edge. Positions are pin
centres in um from the die's lower-left corner, bit 0 first, so a bus
counts up the edge (west and east) or to the east (south). The LEF holds
every pin's exact shape.

============================ === ===== ============== ==================== ========= ============================
Pins                         Dir Side  Layer          Position (um)        Clock     Budget
============================ === ===== ============== ==================== ========= ============================
``adc_valid``, ``adc_sweep`` in  west  Metal3         y 1042.44, 1044.96   clk       3.1 ns in
``adc_beat_i[13:0]``         in  west  Metal3         y 1047.48 to 1080.24 clk       3.1 ns in
``adc_beat_q[13:0]``         in  west  Metal3         y 1082.76 to 1115.52 clk       3.1 ns in
``adc_aux_i[13:0]``          in  west  Metal3         y 1118.04 to 1150.80 clk       3.1 ns in
``adc_aux_q[13:0]``          in  west  Metal3         y 1153.32 to 1186.08 clk       3.1 ns in
``res_valid``                out east  Metal3         y 1033.62            clk       3.8 ns out
``res_data[63:0]``           out east  Metal3         y 1036.14 to 1194.90 clk       3.8 ns out
``ahb_hsel``                 in  south Metal2         x 1701.12            hclk      7.0 ns in
``ahb_haddr[15:0]``          in  south Metal2, Metal4 x 1702.08 to 1716.48 hclk      7.0 ns in
``ahb_htrans[1:0]``          in  south Metal2, Metal4 x 1717.44, 1718.40   hclk      7.0 ns in
``ahb_hwrite``               in  south Metal4         x 1719.36            hclk      7.0 ns in
``ahb_hsize[2:0]``           in  south Metal2, Metal4 x 1720.32 to 1722.24 hclk      7.0 ns in
``ahb_hwdata[31:0]``         in  south Metal2, Metal4 x 1723.20 to 1752.96 hclk      7.0 ns in
``ahb_hready``               in  south Metal4         x 1753.92            hclk      7.0 ns in
``ahb_hrdata[31:0]``         out south Metal2, Metal4 x 1754.88 to 1784.64 hclk      7.0 ns out
``ahb_hreadyout``            out south Metal2         x 1785.60            hclk      7.0 ns out
``ahb_hresp``                out south Metal4         x 1786.56            hclk      7.0 ns out
``clk``                      in  south Metal2         x 1787.52            \-        \-
``rst_n``                    in  south Metal4         x 1788.48            none      7.692 ns to its synchronizer
``hclk``                     in  south Metal2         x 1789.44            \-        \-
``hresetn``                  in  south Metal4         x 1790.40            hclk      7.0 ns in
``scan_en``                  in  south Metal2         x 1791.36            clk       1.923 ns in
``scan_mode``                in  south Metal4         x 1792.32            clk       1.923 ns in
``scan_in[15:0]``            in  south Metal2, Metal4 x 1793.28 to 1807.68 clk, hclk 1.923 or 3.846 ns in
``scan_out[15:0]``           out south Metal2, Metal4 x 1808.64 to 1823.04 clk, hclk 1.923 or 3.846 ns out
============================ === ===== ============== ==================== ========= ============================

A budget is the time that the block leaves to the outside, counted from
the block's mean clock arrival at its registers (the next section). The
pins of a bus step by 2.52 um on the west and east edges and by 0.96 um
on the south edge, where Metal2 and Metal4 alternate. Chains 0 to 14 of
the scan ports are on clk and chain 15 on hclk. In shift mode every port
has 10 ns of a 40 ns period.

Clock arrival
-------------

The ADC macro's and the DMA's port registers should be balanced against
the block's mean clock arrival. Arrivals are in ns from the clock pin.
The mean over all of a clock's registers is sign-off's, and the hand-off
constraints carry it at slow and fast to within 1 ps. The range over the
port registers of each interface comes from the project's clock check on
parasitics extracted as sign-off extracts them and without the variation
derate, as sign-off reports insertion. Both are from a rebuild of release
2.4 whose views equal the committed ones (run 045).

======== ============ ======================= ========================== ============ =====================
Corner   clk, mean    clk, ADC input          clk, result output         hclk, mean   hclk, AHB port
                      registers               registers                               registers
======== ============ ======================= ========================== ============ =====================
slow     2.300        2.391 to 2.438          2.365 to 2.385             0.382        0.379 to 0.383
typical  1.501        1.564 to 1.602          1.519 to 1.532             0.246        0.244 to 0.247
fast     1.042        1.090 to 1.123          1.050 to 1.059             0.166        0.164 to 0.167
======== ============ ======================= ========================== ============ =====================

Sign-off found every port register within 0.150 ns (clk) and 0.003 ns
(hclk) of its clock's mean at the slow corner. The latest ``clk``
register's clock arrives at 2.481 ns at slow, and at 2.531 ns with the
fill taken as grounded metal.

Fill
----

The block is filled on Activ and on Metal1 to TopMetal1 inside its
outline, and leaves TopMetal2 empty. It needs no GatPoly fill. The chip's
fill, Activ and GatPoly included, must keep out of the block's outline on
every layer that the block fills, and may fill TopMetal2 over it. The
Activ fill is 5 um squares on 1/22 in the block's edge ring and macro
halos, drawn in the top cell of the block's GDS. The DEF does not hold
them, so a chip flow that streams the block from its DEF must take the
block's own GDS instead. The fill boxes are
floating, 1 to 5 um on Metal1 to Metal5 and 5 to 10 um on TopMetal1, on
datatype 22, and stay 0.5 um (TopMetal1 3 um) inside the die edge. The
block alone then meets the kit's density rules on those layers (kit DRC,
run 044). The densities below come from the project's density check
(run 045):

=========== ============ =================
Layer       Over the die 800 um windows
=========== ============ =================
Activ       39.0%        36.2 to 41.4%
GatPoly     20.6%        17.0 to 23.8%
Metal1      47.0%        44.4 to 50.8%
Metal2      37.6%        31.5 to 45.9%
Metal3      38.0%        31.2 to 46.8%
Metal4      45.3%        38.0 to 51.4%
Metal5      50.9%        40.3 to 56.5%
TopMetal1   43.4%        41.1 to 46.2%
TopMetal2   0%           left to the chip
=========== ============ =================

The kit's global TopMetal2 rule (at least 25%) can only be met at the
chip. The abstract still obstructs Metal1 to TopMetal1 over the whole
core, so the chip's fill tool must not fill from the abstract alone.

Supplies
--------

``VDD`` and ``VSS`` are pins on TopMetal1 straps that run north to south
over the whole core:

====== ========= =========== =============================== ===============
Net    Straps    Width       Pitch                           First centre
====== ========= =========== =============================== ===============
VSS    62        4.0 um      50 um (25 um to the other net)  x = 30.16 um
VDD    61        4.0 um      50 um (25 um to the other net)  x = 55.16 um
====== ========= =========== =============================== ===============

The VSS straps run from y = 22.05 to 2,208.15 um and the VDD straps from
y = 22.46 to 2,207.74 um. The chip's TopMetal2 grid joins them from above
with TopVia2 wherever its stripes cross them, so horizontal TopMetal2
stripes suit best. The block puts no shape on TopMetal2, which leaves the
whole layer to the chip. The chip's stripes over the block must keep the
kit's rule TM2.bR: two TopMetal2 lines at least 5.0 um apart where one is
wider than 5.0 um and they run side by side for more than 50 um.

The block draws 356.0 mW at 130 MHz on the workload at the typical
corner, 67.4 mW of it in the clock network and 43.1 mW in the SRAMs
(run 045). Its own static IR drop, with ideal supplies on every strap, is
0.182% (2.19 mV) on VDD and 0.096% (1.15 mV) on VSS (run 045). The
budget is 3% per rail inside the block, so the chip's grid and package
get the rest of the total drop budget.

Resets
------

Both resets are active low and independent. ``rst_n`` is asynchronous and
must stay low for at least 16 clk cycles. ``hresetn`` must stay low for at
least 8 hclk cycles and be released on hclk. Either may be applied alone,
and both clocks must keep running while either is low.

After ``rst_n`` rises, let r be the first clk edge with it high. ADC
samples count from edge r + 2 and the first record opens at the next sweep
mark. Let k be the first hclk edge after clk edge r + 2: a transfer whose
address phase is at hclk edge k + 2 or later is served, and an earlier one
gets ERROR. With hclk at half the clk rate, k + 2 is the third or fourth
hclk edge after r. After ``hresetn`` rises, a transfer at the first hclk
edge with it high is served. The interface document (Resets) gives the
outcome of a transfer that a reset cuts in each phase.

Scan
----

The layout flow replaces every flip-flop outside the synchronizers' first
stages with its scan twin and stitches 16 chains. The clk flip-flops are
grouped by the clock gate or the quadrant buffer that will clock them and
taken group by group, each group in a serpentine through its own area, so
a chain changes clock tree only where one group ends. Chains 0 to
14 are clocked by clk and hold 1,766 to 1,985 flip-flops each, with the
fanout clones of the clock stage and the spare flip-flops threaded in,
28,516 in all (run 045).
Chain 15 holds the 88 flip-flops on hclk. Every chain shifts on the rising
edge of its own clock at 25 MHz (40 ns) with ``scan_en`` and ``scan_mode``
both high. ``scan_en`` also opens every clock gate, and ``scan_mode``
takes the compute reset synchronizer out of the way, so ``rst_n`` reaches
the registers directly. Each ``scan_out`` is the AND of its chain's last flip-flop and
``scan_mode``, so it is 0 in functional operation. Hold ``scan_en`` and
``scan_mode`` at 0 outside test. The project's scan check shifts a pattern
through all 16 chains of the routed netlist.

Firmware
--------

Results are matched to sweeps by a fixed offset. The trailer of a sweep
leaves exactly 2,160 clk cycles (``LATENCY``) after the sweep's record
commits, which is 2,160 plus the front end's latency after the ADC sample
of the sweep's last point, or, for a short record, 2,159 plus that latency
after the ADC sample of the next sweep's mark (see the interface document,
Records). Every gate result carries its sweep number as well.

Not verified
------------

- Sign-off runs the kit's main, back-end and well rules, and leaves the
  extra rules out above 10,000 cells. The kit's whole DRC, extra rules
  included, ran outside sign-off on release 2.4's GDS (run 044). All of
  its 272 extra rules ended, and the only markers were the global
  TopMetal2 density (TM2.c), which is left to the chip, and the SRAM pin
  shapes below.
- The inside of the SRAM macros was not checked by sign-off, which sees
  them as the kit's black boxes. The kit's off-grid check finds 2,048
  Metal1 pin shapes 1 or 4 nm off the 5 nm grid, 1,024 in each
  single-port SRAM instance, inside the kit's cell ``RM_IHPSG13_1P_BLDRV``
  (run 044).
- The fill's effect on timing is bounded with the fill taken as grounded
  metal, because the extraction that sign-off and the views use reads no
  fill. Floating fill, as drawn, was not extracted.
- No Liberty view exists for the typical corner or for shift mode, and
  the ``rst_n`` arcs of the views are not compared with flat timing.
- The abstract's obstructions were checked against the pins by the
  project's own LEF check, not by a top-level router.
