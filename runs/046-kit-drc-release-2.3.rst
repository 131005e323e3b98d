Run 046: the kit's whole DRC on release 2.3's GDS, to its end
=============================================================

Run 043 ended 43 of the 48 jobs of the kit's DRC on release 2.3's GDS.
The main deck's angle and off-grid tables and extra-rule parts 8 to 10
did not end. This run checks the whole GDS again.

Layout
------

A fresh clone of 5da40e9 (release 2.3) with ``build/`` linked to a
folder of its own ran ``make gds``. The GDS was copied before any other
step could stream it again (sha256 ``f7b5d4ba14248f07...``). Time stamps
aside, record for record it equals the base GDS of run 045, which the
flow of release 2.4 rebuilt from the committed synthesized netlist of
release 2.3. So the layout is release 2.3's. Only the GDS time stamps
differ from the file of run 043 (sha256 ``9ce0b112a3fd5075...``), which
is no longer on the machine.

DRC
---

The extra-rule deck was split into the same ten parts as in runs 043 and
044. Parts 8 to 10 hold 14, 22 and 31 rules, which are the 67 rules that
run 043 did not end. The split and the run were:

.. code-block:: text

   python3 scripts/drc_parts.py generate --parts 10 --timing timing.json --out parts
   python3 scripts/drc_parts.py run ofdr.gds --parts-dir parts --run-dir run \
       --cores 0,...,9 --memory-limit 24 --part-memory 5.5 --default-memory 2.5 \
       --density-threads 2 --time-limit 170 --poll 5

The first batch started at 22:24 while CI ran. Under its 24 GiB limit it
kept stopping jobs for memory, and it would not have ended within its
time limit, so its runner was stopped at 23:15. Its four longest jobs
ran on and ended by themselves: parts 1 to 3 with completion lines and
every rule in their reports, and the density deck with its completion
line. Three main tables that had just started were stopped. By then
that batch had ended parts 4 to 7 and the ``psd``, ``cont`` and
``pwellblock`` tables. A second batch then ran the other 37 jobs
(``--run-dir run2``, ten cores, 20 GiB, ``--no-density``, ``--only``
every other job). It ended them all at 01:17. The longest jobs were
``maximal_08`` (79.2 min), ``maximal_09`` (75.0 min) and the angle
table (69.9 min, 12.83 GiB), and the second batch's jobs together held
20.55 GiB at their peak.

.. code-block:: text

   rule                  markers  job, cells (markers)
   metal1_pin_Offgrid       2048  main_offgrid, ofdr (2048)
   TM2.c                       1  density, ofdr (1)

   all 48 jobs ended (11 in the first batch, 37 in the second);
   272 extra rules with a result: parts 1 to 7 hold 205, parts 8 to 10 hold 67

The markers are those of releases 2.2 and 2.4 (runs 036 and 044). They
are the SRAM's off-grid pin shapes (``signoff/pending``) and the global
TopMetal2 density, which is left to the chip. So release 2.3's kit DRC
has now run to its end.

Unchecked
---------

``extra_drc.py --batch`` accepts only jobs whose end its runner
recorded. It therefore lists the first batch's four jobs that ran on
after the runner stopped as not ended, although their logs hold
completion lines. They were read one by one with ``extra_drc.py
--report``: parts 1 to 3 gave 0 markers in 19, 27 and 27 rules, and the
density deck gave TM2.c alone.
