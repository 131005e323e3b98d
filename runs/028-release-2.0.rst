Run 028: release 2.0 from a clean checkout
==========================================

A clean checkout of commit 415f141 in a new folder, beside the
specification's lock. Three runs, one after the other.

``make signoff``
----------------

Synthesis, layout, views, sign-off and the project's own checks in
36 min 13 s of wall time (8 threads for the flow). The routed DEF is the
one of runs 026 and 027 byte for byte (sha256 f34fbbc4...). Sign-off:

.. code-block:: text

   SIGNOFF PASS ofdr: 31 passed; not applicable: frozen, levels, faults
   figures: bench_handover_cycles=4 bench_latency_cycles=2160 bench_sweep_cycles=1024
            synth_cells=1.6358e+05 die_area_um2=6.943e+06 ... power_mw=364.04
            setup_slack_ns=0.28483 hold_slack_ns=0.095061 ... latency_spread_cycles=0

Every own check passed with run 027's figures: stage balance (largest
gap 1.018 ns), datapath fanout (16), clock arrival (latest register
2.567 ns at slow) and clock slew in both modes at three corners,
TopMetal2, the four-state reset run and the scan shift (28,407
flip-flops on 16 chains). The floorplan check placed every lane's median
cell over its memory, and global routing had no overflow at any step.

The extra-rule DRC of run 025 was still running beside it, with 7.4 to
9.6 GB. Memory sampled every 5 s over the process tree of ``make
signoff`` peaked at 40.5 GB (a sum of resident sets, so shared pages
count more than once), and the machine's used memory reached its whole
47 GB during sign-off's DRC and LVS. An earlier attempt at the same commit was killed for memory (run 029).

``make views``
--------------

Run after ``make signoff`` in the same folder (2 min 15 s): every view
rebuilt from the layout, and the LEF check passed (251 signal pins, 62
VSS and 61 VDD straps on TopMetal1). The rebuilt LEF, Liberty views and
hand-off SDC equal the committed ones (no change in ``git status``).

``signoff run signoff/ofdr.toml --release``
-------------------------------------------

Run last, in the same folder, alone on the machine (no other run beside
it; 0.9 GB of the machine's memory in use when it began):

.. code-block:: text

   SIGNOFF PASS ofdr: 31 passed; not applicable: frozen, levels, faults
   PASS  record       20 of 20 items passed
   note: the kit's extra rules were not run: this is a release of over 10,000 cells

It took 28 min 37 s of wall time. Memory sampled every 5 s peaked at
42.2 GB in use on the machine, about 41 GB of it sign-off's (the largest
single process 17.1 GB, the rest its DRC, LVS and extraction processes,
together at the DRC and LVS checks). The machine has 47 GB, so nothing
else of size should run beside sign-off at this block's size.

Commit 415f141 is release 2.0.
