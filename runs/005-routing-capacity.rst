Run 005: global routing capacity
================================

Commit 1668dcf, ``make route``. With the layer adjustments that the
machine notes report for IHP (0.65 on Metal2, 0.5 on Metal3 and 0.15
above), global routing ended with overflow, while detailed routing
finished clean in 10 s:

.. code-block:: text

   [INFO GRT-9010] 576 gcell edges exceed the adjusted capacity by 729 tracks; all have free tracks.
   Metal2          295350        114532           38.78%             0 /  4 / 398
   [INFO GRT-9011] Tightest area (2289.6, 1108.8) (2318.4, 1137.6) um: 103% of what detailed routing can fill

The congestion report put most of the overflow in one block of about
250 x 500 um at x = 1,000 to 1,250 um, y = 1,250 to 1,750 um: the
transform's multipliers between the records and ``u_delay256``. Two
changes followed. Global placement pads every cell by one site, which
spreads that logic, and less capacity is held back (0.45 on Metal2, 0.35
on Metal3, 0.1 above), since the detailed router showed that it needs
less than the stock figures reserve.

================================ ============ ========== ===========
Figure                           Notes' adj.  Eased adj.  + padding
================================ ============ ========== ===========
Global overflow (tracks, edges)  729, 576     247, 227   19, 18
Tightest spot, share of DR fill  103%         103%       104%
Router DRC markers               0            0          0
================================ ============ ========== ===========

Global routing still leaves 19 tracks over on 18 gcell edges, all of
them with free tracks, so the run does not meet the "no overflow" rule.
The detailed router finishes without a marker in every run.
