Run 020: abstract check and committed views
===========================================

Layout: the base layout of b644aec. Views from ``make views-write`` at
1710ed6.

``make views`` now ends with ``make views-check``, which reads the abstract
LEF and the final DEF (``scripts/check_lef.py``). It passes on the base
layout:

.. code-block:: text

   INFO: die 2533.600 x 1812.820 um
   INFO: 251 signal pins compared
   INFO: VDD TopMetal1 straps: 50, width 4.0 um, pitch 50.0 um, first centre at x = 55.160 um, y 22.460 to 1791.940 um
   INFO: VSS TopMetal1 straps: 50, width 4.0 um, pitch 50.0 um, first centre at x = 30.160 um, y 22.050 to 1792.350 um
   PASS: LEF abstract build/views/ofdr.lef matches build/flow/final/ofdr.def

The check fails on a size other than the die, on a pin that is off its
planned side or layer or away from its placed shape in the DEF, on a supply
pin shape that is not one of that net's TopMetal1 straps, on any part of
Metal1 to TopMetal1 that neither a pin nor an obstruction covers, and on any
shape on TopVia2 or TopMetal2. ``make views-check-demo`` runs it on two
damaged copies, and it failed on both:

.. code-block:: text

   FAIL: no obstruction on TopMetal1
   FAIL: 1 shapes on TopMetal2, which is left to the chip
   demonstration: failed as it should on topmetal2.lef
   FAIL: adc_valid is at ('Metal3', (0.0, 835.44, 0.72, 835.64)) in the LEF and at ('Metal3', (0.0, 834.4399999999999, 0.72, 834.64)) in the DEF
   demonstration: failed as it should on moved_pin.lef

The LEF and the two Liberty views are committed under ``views/``, and the
hand-off SDC of both modes at both corners under ``constraints/handoff/``.
Each begins with a line that names its script. The layout tool's own header
lines and the SPEF date are left out, so that the same layout gives the
same files. Two runs of ``make views-write`` on the base layout gave
byte-identical LEF, Liberty, SDC, netlist and SPEF. Sign-off's ``rebuilt``
check holds the LEF and the Liberty views to each rebuild.

The committed files follow the layout and must be written again from each
final layout with ``make views`` and then ``make views-update``.

Not checked: the LEF against the GDS, antenna figures in the LEF, and the
SDC by ``rebuilt`` at the time of this run (see below). The ``rebuilt``
check itself was not run here.

Later, at commit 6b27cd5, the abstract's obstructions were cut back from
the pins. The layout tool writes one obstruction over the whole die on
each layer from Metal1 to TopMetal1, which also covers every signal pin
and both supplies' TopMetal1 straps, so a top-level router could find the
pins blocked. ``flow/views_obstruct.py`` now rewrites each layer's
obstruction as the die less that layer's pin shapes, and the LEF check
fails where a pin shape lies under an obstruction. A third damaged copy,
with the whole-die obstructions put back, joined the demonstration, which
it failed with 64, 123, 64 and 100 covered pin shapes on Metal2, Metal3,
Metal4 and TopMetal1. The hand-off SDC went under ``rebuilt`` at commit
0eef31a, and sign-off's ``rebuilt`` check passed on the closing layout in
runs 016 and 017.
