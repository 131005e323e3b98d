Run 029: release sign-off attempt killed for memory
===================================================

The first ``make signoff`` on a clean checkout of 415f141, started at
22:05 before the successful one of run 028, beside the extra-rule DRC of
run 025 (then three KLayout decks, about 10 GB). Synthesis, layout and
views ran, and sign-off passed every check up to ``ir``. During its
routing, RTL, DRC and LVS checks the machine ran out of its 47 GB, and
the kernel ended sign-off's main process:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 1001 s
   make: *** [Makefile:50: signoff] Killed
   Out of memory: Killed process 9491 (python3) ... anon-rss:14763440kB

Its two DRC worker processes were ended by hand afterwards. The run is
failed and counts for nothing. Run 028 repeated ``make signoff`` from a
fresh build folder with the DRC down to one deck, and ran ``--release``
only after the DRC had ended, alone on the machine. At this block's size
sign-off needs about 41 GB, so nothing of size may run beside it.
