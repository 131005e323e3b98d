Run 047: when the bridge raises a request after a transfer that ended with ERROR
================================================================================

The interface document counted the wait for the previous handshake from
the edge where the previous transfer completed. The bus side drops its
request level at the edge where it samples the acknowledge. For an OKAY
that edge is one before the completing edge, but for an ERROR it is one
before the first ERROR cycle, two before the completing edge. After an
ERROR the next request could therefore rise one edge earlier than the
document allowed.

We checked the figures on the RTL of b1d124a (``ofdr_host`` with its
synchronizers, three lanes, the lane side tied off) with a directed
Verilator bench kept outside the repository. It issues back-to-back
transfers, each address phase in the last cycle of the one before, and
notes the hclk edge of every request rise. clk is 7.692 ns, hclk exactly
twice that or 1% slower, and the start moves through 24 phases (8 start
offsets across a clk period, each at three start times). Edges are
counted from the first transfer's address phase. F is the edge that
samples the first ERROR cycle, and C the completing edge.

.. code-block:: text

   transfers                                   hclk      rise of the last request
   CONTROL write (OKAY C=6), CONTROL read      2:1       C+3 at 24 of 24
                                               1% slow   C+3 at 22, C+2 at 2
   same with a CONTROL write second            both      as above
   COMMIT 0x08000000 (ERROR F=6 C=7), read     2:1       C+2 = F+3 at 24 of 24
                                               1% slow   F+3 at 22, F+2 at 2
   same with a CONTROL write second            both      as above
   CONTROL write (OKAY C=6), address error     2:1       9 = C+3, one edge after
     (C=8), CONTROL read                                 the address error ends
   CONTROL write, two address errors, read     2:1       10, at its own address
                                                         phase

The last two rows show a second fault in the old sentence. A transfer
refused in the address phase raises no request, so the wait is counted
from the last transfer that did, not from the transfer just before.

The Bridge timing section now counts from the last transfer that raised
a request, from its first ERROR cycle when it ended with ERROR, and says
that a transfer refused before its request rises makes no handshake. The
boundary figures for FREEZE and COMMIT writes hold as before, since a
write at least three hclk cycles after the previous transfer is later
than either count.

Not run: the bench is not kept and no test was added. A transfer ended
by a compute reset drops its request at the same edge as one ended by an
ERROR response. The next request then rises only after the reset flag
falls, long after F + 3 for a reset of the minimum length. That case was
worked out from the reset timing in the same document and not simulated.
No gate-level simulation and no layout run were made, since the RTL did
not change.

Continuous integration
----------------------

``.ci/run`` ran whole from a fresh clone of c5b0961, which holds the new
sentence and this record, with ``build/`` linked to an empty folder and
an empty HOME. It ended with status 0 in 72 min 20 s of wall time (210
min of user time):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 4 s
   PASS  bench        16 of 16 items passed, 46 s
   PASS  coverage     3 of 3 items passed, 60 s
   PASS  mutants      2 of 2 items passed, 343 s
   ...
   ok   signal layers                                Metal2 Metal3 Metal4 Metal5
   ok   grid layers                                  Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1
   0 failed

That is 9 minutes longer than run 045's 63 min 23 s, which had the kit's
DRC beside it, and it stays above the 30 minutes aimed at. No other run
of the project was going. The log was not broken down by stage, so where
the extra time went is not known.

