Run 031: metal fill, rail feeds and closure of the filled layout
=================================================================

Eleven layouts at three lanes, each ``make gds`` on 8 threads (9 to 11
minutes from synthesis, about 4 of them in the fill stage), between
commits 8d05f08 and cd42dd1. The last is the layout of release 2.1. Each
was judged at global route, by the project's own timing with parasitics
extracted and scaled as sign-off's (``make check-fill-effect``), and by
the fill density (``make check-fill-density``). No sign-off ran in this
run.

Rail feeds
----------

Run 027 read 0.98% of VSS drop against 0.12% of VDD. Its voltage map put
all 338 pins above 3 mV on one rail, y = 1,821.96 um, x = 540 to 1,348 um:
the VSS rail of the first row over the records. The DEF had no stack on
that rail over the records, while the rails 3.78 um above and below had
one every 50 um:

.. code-block:: text

   VDD 1818180  44 stacks, none between x = 505 and 1,405 um (row cut away)
   VSS 1821960  46 stacks, none between x = 530 and 1,380 um
   VDD 1825740  61 stacks

The records' halo ends at y = 1,821.62 um and a stack's TopMetal1 pad
reaches 0.75 um below its rail, so the grid generator dropped every stack
there. The new grid check (``flow/grid_check.tcl``) fails on the 2.0
floorplan with exactly that rail:

.. code-block:: text

   rail at y 1821.96 in ROW_476: 850.0 um without a feed
   Rail feeds: largest gap 850.0 um over 894 rows, limit 60 um

The first fix cut that row away (rows 2 um past each halo; ``cut_rows``
had ignored the wider setting because each macro has its own halo). It fed
every rail, but the placement moved and global routing overflowed by 6
tracks at record 1's south-east corner. The fix kept narrows the halos by
1 um while the grid is built, so the rows stay as in release 2.0. The
largest gap is now 50 um.

Metal fill
----------

The extraction that sign-off runs (OpenROAD's, from the DEF, with the
kit's rules) gave the same SPEF byte for byte for the release 2.0 layout
with and without 916,878 fill shapes. Fill is therefore floating, and its
effect is bounded by extracting it as one grounded net.

The flow's own fill command (``density_fill``) with spaces from the kit's
rules filled too little of Metal2, because it lays each size on one raster
for the whole die:

================================== ======= ======= ======= ======= =======
Fill (Metal2 to Metal5 keep-out,   Metal2  Metal3  Metal4  Metal5  fill
clock keep-out)                    total   total   total   total   shapes
================================== ======= ======= ======= ======= =======
fill command, 1.0 um, 2 um         21.3%   25.9%   31.9%   37.9%   0.92 M
fill command, 0.42 um, 1 um        32.7%*  36.8%*  43%*    51%*    1.10 M
own fill, 0.43 um, 2 um            33.9%*  38.1%*  43.7%*  52%*    1.41 M
own fill, 0.43 um, 0.43 um on      37.0%   37.6%   43.7%   52.0%   1.46 M
Metal1 and Metal2
================================== ======= ======= ======= ======= =======

Figures with a star are the drawn metal plus the fill that the stage
reported, not a measurement of the GDS. The own fill
(``flow/metal_fill.py``) fills the real shapes of the streamed layout,
largest boxes first, each size aligned to each free polygon. With the
clock wires 2 um clear on Metal3 to Metal5 the fill still added 0.151 ns
to the mean clock insertion at the slow corner. Keeping 3 um from the
trunk and tap nets, also on the layers above and below them, brought that
to 0.070 ns.

Clock trees and placement
-------------------------

Two RTL changes of this run (commits be8e3b6 and 516135b, see the
specification's RTL freeze) moved the netlist by a few cells, and with it
the placement. In one layout the balanced trees reached 3.03 ns, because
one twiddle multiplier of the transform (338 of its 353 registers) was
placed in the east strip of the lanes' band, up to 1.3 mm from its clock
gate, and lane 0's pipeline gate stood at the corner of its fence:

.. code-block:: text

   Clock tree: u_fft.u_twiddle\[1\].u_clock_gate.u_cell           3.028 ns
   Clock tree: u_lane\[0\].u_unit.u_pipeline_gate.u_cell          2.888 ns
   Clock trees: round 0, mean latency 1.661 to 3.028 ns

The east strip is now fenced for the results unit, and each clock gate
moves to the centre of its registers after global placement. The slowest
gated tree is 2.546 ns, and the trees are balanced to 2.56 ns (release
2.0: 2.577 ns).

That layout missed setup by 0.132 ns at a four-input gate of the smallest
size driving 0.041 pF, which the routed repair had seen as met on its own
extraction. The hold ECO now resizes cells for setup first, on the
sign-off-scaled parasitics, to 0.15 ns:

.. code-block:: text

   Hold ECO before: worst hold fast 0.0236 ns, slow 0.066 ns, worst setup slow -0.1315 ns
   Setup ECO: worst setup slow 0.253 ns after resizing
   Hold ECO: 948 hold buffers added

Layouts
-------

================================ ========= ========== ========== ===========
Layout                           Overflow  Setup      Mean clock Note
                                 (first /  (slow, no  (slow, no
                                 after)    fill, ns)  fill, ns)
================================ ========= ========== ========== ===========
rows cut 2 um past the halos     6 / 1     +0.253     2.503      record 1's
                                                                 corner
the same, halo strips with more  28 / 27   \-         \-         the adjustment
global-route capacity                                            cuts capacity
grid halo 1 um narrower          1 / 1     \-         \-         netlist
                                                                 before 516135b
the same, Metal2 and Metal3      0 / 0,    \-         \-         1 track after
reserve 0.40 and 0.30            1 between                       timing repair
grid halo, netlist of 516135b    0 / 0     +0.242     2.970      twiddle 1 in
                                                                 the east strip
the same, two-cut stacks         0 / 0     \-         \-         trees
                                                                 balanced to
                                                                 2.80 ns
rows cut, netlist of 516135b     \-        \-         \-         trees
                                                                 balanced to
                                                                 2.68 ns
grid halo, fences, gates moved   0 / 0     -0.132     2.450
the same, setup ECO (release)    0 / 0     +0.256     2.450
================================ ========= ========== ========== ===========

The release layout with the fill taken as grounded metal
(``make check-fill-effect``, 8 timing runs):

============= ========== ========== ========== ========== ==========
Mode, corner  Setup      Setup with Hold       Hold with  Mean clock
              (ns)       fill (ns)  (ns)       fill (ns)  with fill
============= ========== ========== ========== ========== ==========
func, slow    +0.256     +0.139     +0.226     +0.216     2.522
func, fast    +2.933     +2.772     +0.048     +0.043     1.141
shift, slow   +5.874     +5.838     +0.226     +0.216     2.522
shift, fast   +6.975     +6.965     +0.048     +0.043     1.141
============= ========== ========== ========== ========== ==========

The latest register's clock is 2.662 ns without fill and 2.734 ns with
the bound. Density of the release GDS (``make check-fill-density``):
Metal1 47.3%, Metal2 38.2%, Metal3 38.7%, Metal4 46.1%, Metal5 52.3% and
TopMetal1 44.1%, every 800 um window between 32.3% and 58.3%, TopMetal2
empty. The fill has 1,437,179 boxes.

Not done here
-------------

No sign-off ran on these layouts, and the kit's DRC ran on the release
GDS only (run 030). The fill's effect was bounded with grounded fill, not
measured with floating fill, which no extraction on this machine models.
