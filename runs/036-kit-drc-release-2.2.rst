Run 036: the kit's whole DRC on the release 2.2 GDS
====================================================

The GDS is the one that ``make signoff`` built on the clean checkout of
e91abad (run 037), copied to ``build/drc-22/gds/ofdr.gds`` before anything
else could rewrite it (sha256 ``1e5edcd0dca2fc0a...``). It holds the
metal fill, the Activ fill drawn in the top cell, and the eight SRAMs.

The run is the split of run 030: ``scripts/drc_parts.py generate``
cut the kit's extra-rule deck into ten parts (the four latch-up rules on
their own), checked that every rule of the deck is in exactly one part,
and ``drc_parts.py run`` ran them beside the kit's main deck table by
table and its density deck, each job in deep mode on one core:

.. code-block:: text

   python3 scripts/drc_parts.py generate --parts 10 \
       --timing build/drc-full/timing-merged.json --out build/drc-22/parts
   python3 scripts/drc_parts.py run build/drc-22/gds/ofdr.gds \
       --parts-dir build/drc-22/parts --run-dir build/drc-22/run \
       --cores 0,1,2,3,4,5,6,7,8,9,10 --memory-limit 24 --part-memory 4.5 \
       --density-threads 2 --expect build/drc-full/expect-21b.json \
       --time-limit 110 --poll 5
   python3 scripts/extra_drc.py --batch build/drc-22/run

It started at 15:08, after sign-off in ``make signoff`` had ended and
while the project's own checks still ran, and ended at 16:28 (1 h 19 min
of wall time) with every one of its 48 jobs ended. Sign-off's density
configuration (run 037) ran beside it from 15:13. The batch's jobs
together held 23.79 GiB at their peak. The longest jobs were ``LU.a``
(39.3 min), ``LU.d`` (35.2 min) and the main deck's angle table
(37.3 min, 12.79 GiB).

.. code-block:: text

   rule                  markers  job, cells (markers)
   metal1_pin_Offgrid       2048  main_offgrid, ofdr (2048)
   TM2.c                       1  density, ofdr (1)

   all 48 jobs ended, 272 extra rules with a result

Markers by rule
---------------

====================== ======= ============================================
Rule                   Markers Cause
====================== ======= ============================================
``metal1_pin_Offgrid`` 2,048   Metal1 pin shapes 1 or 4 nm off the 5 nm
                               grid inside the kit's single-port SRAM (the
                               same markers as in runs 025 and 030), listed
                               in ``signoff/pending``
``TM2.c``              1       global TopMetal2 density 0%, left to the
                               chip
====================== ======= ============================================

Every other rule of the main deck, the 272 extra rules (slit, latch-up,
NWell digitised and LBE rules included) and the density deck gave no
marker. Against run 030, the 912 fill-pair markers (``MnFil.b``,
``TM1Fil.b``) are gone since the fill stage drops close pairs, and
``AFil.g`` passes with the Activ fill. The density deck's own figures
and the project's density measure on the same GDS agree (Metal1 47.3%,
Metal2 38.2%, Metal3 38.6%, Metal4 45.8%, Metal5 52.1%, TopMetal1 44.0%,
lowest 800 um window 31.6% on Metal3).

Not run here: the kit's antenna deck outside sign-off, and DRC inside the
SRAMs beyond what the main deck reads of them.
