Run 023: synthesis at three lanes for release 2.0
=================================================

Commit a58adfa, ``LANES = 3`` (the number the requirements specify), the
same synthesis script and settings as release 1.0. The netlist is
``build/synth/ofdr.v`` of that commit and ``build/synth/units.txt`` gives
the counts below (``flow/unit_cells.py``).

==================== ========== ============ ===================
Unit                 Cells      Area (um2)   Release 1.0 (cells)
==================== ========== ============ ===================
``u_frontend``       27,506     466,231      27,347
``u_buffer``         1,030      20,647       999
``u_fft``            36,326     594,135      36,374
``u_lane[0]``        31,696     478,577      31,758
``u_lane[1]``        31,604     477,812      \-
``u_lane[2]``        31,729     478,410      \-
``u_results``        2,316      44,641       2,032
``u_host``           1,121      18,822       925
top                  247        4,253        224
total                163,575    2,583,528    99,659
==================== ========== ============ ===================

The release 1.0 column is the same synthesis of the release commit
20d15f7, run again beside this one.
Synthesis took 13 s. Of the cells, 26,317 are flip-flops, 5,937 are
buffers and delay cells, and two are tie cells before the flow splits
them. The eight macros add 1,095,339 um2.

Each lane adds about 31,700 cells, of which the inverse transform, the
peak buffer with its sums and the gate tables are most, as in run 001.
The count is 46% above the requirements' estimate of 112,000. The
estimate assumed about 18,500 cells a lane and a smaller transform; the
specification's Sizing section now gives the measured count.

The floorplan stage sizes the die from this netlist (``make floorplan``,
``flow/floorplan_die.tcl``):

.. code-block:: text

   Floorplan: cells 3137682 um2, macros 1095339 um2, core 3075.4 x 2188.6 um,
              die 3115.4 x 2228.6 um (aspect 1.398)

That is 6,942,954 um2, 57,046 um2 inside the 7 mm2 budget, so no area is
recovered. The floorplan check read a starting utilization of 0.628.
