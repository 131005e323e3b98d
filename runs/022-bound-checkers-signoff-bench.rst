Run 022: bound checkers in the sign-off bench
=============================================

Commit 83292bd with the two checker modules of ``tb/assert/`` (record
spacing into the transform, no table write or commit while a lane's
commit is pending) and their bind file added to the bench's file list in
``design.json`` (not committed), then ``make test``.

.. code-block:: text

   FAIL  design       13 of 14 items passed, 2 s
           fail bench/inside: 2 places where the bench reaches inside the design:
           tb/assert/ofdr_assertions_bind.sv:3 bind ofdr_fft, tb/assert/ofdr_assertions_bind.sv:10 bind ofdr_lane
   PASS  bench        14 of 14 items passed, 18 s
   PASS  coverage     3 of 3 items passed, 25 s
   PASS  mutants      2 of 2 items passed, 198 s
   SIGNOFF FAIL ofdr (not signed off): 4 passed; failed: design

The sign-off bench must drive and watch the block at its ports only, and
a ``bind`` into a unit counts as reaching inside. The file list change was
dropped. The checkers now run in the unit benches of the transform and
the lane, each with a bad-input run that must fail with the checker's
message (``make units``), and in every four-state top-level run
(``make bench-four-state``), where all ten runs passed with them bound.

Not run: the checkers in the sign-off bench, and so in the mutant and
coverage runs.
