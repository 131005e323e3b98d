Runs
====

Each run that decided something has a record beside this table. Slacks
are at the slow corner unless stated, in ns; areas are the standard-cell
area in mm2.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
   * - 001 first synthesis, three lanes
     - 7d8c917
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 2.593
   * - 002 first placement, three lanes
     - d4331eb
     - detailed placement
     - +0.090
     - 0
     - -0.642 (unrepaired)
     - \-
     - \-
     - 3.15
