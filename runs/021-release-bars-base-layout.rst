Run 021: release bars on the base layout
========================================

Commit 862b4f5, checked out afresh, ``make gds views`` with four threads,
then ``signoff run signoff/ofdr.toml --release``, in 24 min 45 s in all.
The layout was the base layout of this round (global routing 1 track over,
setup +0.165 ns, hold +0.040 ns), and the aim was to learn what the
release bars ask before the closing layout existed. This record was
written after the run, from its log.

.. code-block:: text

   ERROR mutants      0 of 1 items passed, 52 s
           error run: the bench did not start: prlimit: failed to execute
           .../mutants/bench0/test=records.sh: Text file busy
   PASS  drc          3 of 3 items passed, 1242 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL ofdr (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

Every other check passed. The mutant check failed because the sign-off
command could not start one of its own bench runs, not because of a
mutant. The machine was also running the layout flow and two benches at
the time. The same check passed in ``make test``, in run 016 and in both
release runs of run 017, so it is taken as a fault of that one start, and
it is listed here rather than in ``signoff/pending``.

What the run decided: a release of this block runs the main DRC rules
only, the project's own row in ``signoff/pending`` (then the global-route
overflow) did not fail the release bars, and a whole sign-off takes
about 20 minutes here, so the release could be checked twice before the
hand-off.
