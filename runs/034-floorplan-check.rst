Run 034: every unit held to its floorplan region
================================================

The floorplan check (``scripts/check_floorplan.py``) judged the lanes by
their median cell alone, so a unit placed in another unit's area passed.
In one layout of run 031, twiddle multiplier 1 of the transform stood in
the lanes' east strip, far from its stage, and the check passed it. The
check now gives every unit a region taken from the specification's
floorplan and the placed macros, and fails a unit when more than 5% of its
cells lie outside.

Regions
-------

The regions are computed from the macros in the placed DEF. Nothing is
read from the flow's fences. The lanes' band is 1,260 um high over the
core's south edge, as the specification gives it, and the channel between
its top and record 1's keep-out (79.7 um on this die) is taken as the
depth of every memory's pin face.

=============================================== =============================================
Unit                                            Region
=============================================== =============================================
``u_frontend``                                  above the band, from the west edge to the
                                                east keep-out of ``u_delay256``
``u_buffer``                                    the records island with its pin faces, and
                                                the channel under it as far as the east edge
``u_buffer.u_record[k]``                        its memory with its pin faces
``u_fft``, ``u_fft.u_stage[n]``, ``u_twiddle``  above the band east of the records island,
                                                the delay row's pin face, and the records'
                                                pin faces
``u_fft.u_delayN`` with ``u_fft.u_addressN``    the delay row's pin face
``u_broadcast``                                 above the band east of the records island
``u_lane[k]``                                   the band, from the middle of the west
                                                neighbour's memory to the middle of the east
                                                neighbour's (core edge or east strip at the
                                                ends)
``u_results``                                   the east strip (250 um) of the band
``u_host``, ``u_reset_sync``                    the pin gap, up to one pin face above the
                                                spectrum memories
=============================================== =============================================

A cell counts as inside when its centre is. Cells named after no unit
(24,068 of 184,419 on the release layout) are counted but not judged.
These are the flow's repair buffers and inverters, the port and scan
buffers and the top's own gates, which go where their nets need them.

Synthesis flattens each unit below its named registers, so most of the
transform's gates carry only ``u_fft``. A stage or multiplier is therefore
judged by the cells that carry its own name (registers, clock gate and tie
cells). Likewise, the delay units are held to the delay row as a whole, not
each to its own memory. In the release layout the 32 read registers of
``u_delay128`` stand 150 to 330 um east of that memory, under
``u_delay256``, and stages 7 to 9 are not under their own memories.

Layouts
-------

The run 031 layout was rebuilt with ``make place`` at 93309ec (the parent
of 9d69d50), on 8 threads in a work tree of its own. The check at that
commit passed it (``0 failed``). The release layout is the release 2.1
build of run 032. The new check ran on the DEF after detailed placement
of both:

.. code-block:: text

   FAIL u_fft.u_twiddle[1] in its region    395 cells, 96.5% outside (north-east from x 1378, delay row, records' faces)
   FAIL u_results in its region             2176 cells, 95.6% outside (east strip, x from 2845)
   8 failed

In the rebuilt layout 330 of the multiplier's 341 registers lie in the
east strip. Run 031 counted 338 of 353 after the clock stage, which adds
register clones, so the two counts differ a little. Stages 2 to 5 went
there with it, and the results unit and the buffer's trailer counters were
pushed out of the strip.

========================= ====== ======= ====== ======= ========
Unit                      Release 2.1    Run 031 layout
------------------------- -------------- -----------------------
\                         Cells  Outside Cells  Outside Check
========================= ====== ======= ====== ======= ========
``u_frontend``            27,003 0.1%    26,987 1.1%    ok
``u_buffer``              1,251  0.0%    1,252  35.5%   FAIL
``u_buffer.u_record[0]``  216    0.0%    215    0.0%    ok
``u_buffer.u_record[1]``  218    0.0%    218    0.0%    ok
``u_fft``                 36,242 0.0%    36,213 22.9%   FAIL
``u_fft.u_stage[0]``      74     0.0%    75     0.0%    ok
``u_fft.u_stage[1]``      135    0.0%    134    0.0%    ok
``u_fft.u_stage[2]``      208    0.0%    206    88.3%   FAIL
``u_fft.u_stage[3]``      352    0.0%    351    96.9%   FAIL
``u_fft.u_stage[4]``      644    0.0%    641    96.6%   FAIL
``u_fft.u_stage[5]``      1,219  0.0%    1,218  18.1%   FAIL
``u_fft.u_stage[6]``      2,378  0.0%    2,382  0.0%    ok
``u_fft.u_stage[7]``      96     0.0%    100    0.0%    ok
``u_fft.u_stage[8]``      96     0.0%    98     0.0%    ok
``u_fft.u_stage[9]``      97     0.0%    97     0.0%    ok
``u_fft.u_twiddle[0]``    388    0.0%    396    0.0%    ok
``u_fft.u_twiddle[1]``    389    0.0%    395    96.5%   FAIL
``u_fft.u_twiddle[2]``    396    0.0%    391    0.0%    ok
``u_fft.u_twiddle[3]``    399    0.0%    396    0.0%    ok
``u_fft.u_delay128``      308    0.0%    309    0.0%    ok
``u_fft.u_delay256``      304    0.0%    307    0.0%    ok
``u_fft.u_delay512``      310    0.0%    311    0.0%    ok
``u_broadcast``           59     0.0%    57     0.0%    ok
``u_lane[0]``             30,815 0.0%    30,800 0.0%    ok
``u_lane[1]``             30,847 0.0%    30,852 0.0%    ok
``u_lane[2]``             30,822 0.0%    30,800 0.1%    ok
``u_results``             2,186  0.0%    2,176  95.6%   FAIL
``u_host``                1,124  0.8%    1,121  0.4%    ok
``u_reset_sync``          2      0.0%    2      0.0%    ok
========================= ====== ======= ====== ======= ========

The release layout passes every check (``0 failed``). Its largest share
outside is the host bridge's 0.8%, nine cells placed higher in the band,
above the gap or among the lanes' logic. The limit of 5% leaves room for such spreading, while a
misplaced block of logic takes most of its unit.

``make demo-floorplan`` runs the check on the placed layout, which must
pass, and on a copy in which ``scripts/move_unit.py`` has moved
``u_fft.u_twiddle[1]`` into the east strip, which must fail and name that
unit. On the release layout the copy fails with 100% of the multiplier's
389 cells outside.

Not done here
-------------

The sub-units of the front end and the lanes are not judged one by one.
The region of a fourth lane (K = 4) was never tried on a layout. No flow
stage ran after placement on the rebuilt layout, and the rebuilt layout is
a repeat of run 031's placement, not the same file.
