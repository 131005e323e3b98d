Run 010: first full sign-off
============================

The first whole sign-off run read the routed layout of 10:50 (commit
e741a95 and its successors, before 6060c21). The checks of timing,
placement, routing, grid, antenna, macros and LVS passed, and the main
DRC rules found no marker, but the netlist could not be read:

.. code-block:: text

   ERROR rtl  yosys exited with 1: final.v:122360: ERROR: Cannot add cell
   `\clock_registers_north_east' because a signal with the same name was
   already created at final.v:3468

The trunk buffers of the clock tree and the fanout clones gave their
output nets the names of their cells, which a Verilog netlist forbids. So
``rtl``, ``structure``, ``equiv``, ``crossings``, the netlist's ``gatesim``,
``power`` and ``ir`` could not run, and ``parasitics`` missed 340 nets.
The kit's extra DRC rules ran for over an hour on one core each and the
run was stopped.

Fixes, each from the report that called for it:

- Nets of trunk buffers, clones and clone inverters take names of their
  own (commit c7aecb0).
- ``crossings`` listed 120 unlisted crossings; the configuration now names
  the bridge's two level synchronizers, the reset release, the two reset
  indications and the held request and response words. ``structure``
  found ``ahb_htrans[0]`` unread, which AHB-Lite allows; it is listed.
- The own four-state check found 14, then 1, scan outputs unknown after
  reset, because chain 12 holds only flip-flops without reset. Every scan
  output is now an AND of its chain's end and ``scan_mode``, with a buffer
  at the pin for the electrical check's port rule.
- The 469 fanout clones were loaded in shift but on no chain. They now
  join their chain behind the original, and the equivalence fold accepts
  that.
- Sign-off's slow-corner setup check then missed by 0.133 ns on the last
  twiddle multiplier's table read, a path the flow's own timing put 0.15
  ns on the right side. The RTL reads the table from a look-ahead
  register (commit 206efd9).
- The fanout check found clones at 25 sinks: copies of the transform's
  input flip-flops added D pins to an already split net, and timing
  repair remapped gates behind others. The split repeats until nothing is
  wide and groups hold at most 16 sinks.
- ``[decks] extra_rules = false``, as a release run has it above 10,000
  cells.
- CI from a fresh clone failed twice on the way. At commit 9384060 its
  slack step stopped on the same twiddle path (before commit 206efd9).
  At commit 130a745 the equivalence step stopped because the clone fold
  refused a clone whose D came from another clone
  (``u_frontend.stage_valid[7]$_DFF_PN0__clone686``, D from
  ``stage_valid[6]``'s clone 1281); the fold now counts a pin fed by a
  clone as fed by its original (commit cc830f1) and still refuses a clone
  whose D comes from elsewhere.

The run on the layout of commit 130a745 then gave:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 22 s
   PASS  bench        14 of 14 items passed, 45 s
   PASS  structure    7 of 7 items passed, 89 s
   PASS  placement    3 of 3 items passed, 127 s
   PASS  antenna      1 of 1 items passed, 146 s
   PASS  grid         7 of 7 items passed, 181 s
   PASS  coverage     3 of 3 items passed, 204 s
   PASS  crossings    7 of 7 items passed, 206 s
   PASS  parasitics   3 of 3 items passed, 300 s
   PASS  electrical   19 of 19 items passed, 300 s
   PASS  corners      12 of 12 items passed, 303 s
   PASS  slack        42 of 42 items passed, 305 s
   PASS  power        4 of 4 items passed, 579 s
   PASS  exceptions   3 of 3 items passed, 615 s
   PASS  constrained  19 of 19 items passed, 616 s
   PASS  clocks       16 of 16 items passed, 617 s
   PASS  sdc          21 of 21 items passed, 650 s
   PASS  gatesim      20 of 20 items passed, 699 s
   PASS  macros       15 of 15 items passed, 734 s
   PASS  routing      6 of 6 items passed, 777 s
   PASS  ir           2 of 2 items passed, 878 s
   PASS  equiv        6 of 6 items passed, 879 s
   PASS  lvs          12 of 12 items passed, 1189 s
   PASS  mutants      2 of 2 items passed, 1206 s
   PASS  drc          3 of 3 items passed, 1261 s
   PASS  rtl          7 of 7 items passed, 1322 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   ERROR record       0 of 1 items passed, 0 s

``record`` failed only because ``runs/signoff.csv`` did not exist yet. A
second run on the same layout with ``--record`` wrote it and ended:

.. code-block:: text

   PASS  lvs          12 of 12 items passed, 1234 s
   PASS  drc          3 of 3 items passed, 1277 s
   PASS  rtl          7 of 7 items passed, 1293 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ofdr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The figures of the first run:

=============================== ==================
Figure                          Value
=============================== ==================
Setup slack, worst mode/corner  +0.165 ns (func, slow)
Hold slack, worst mode/corner   +0.040 ns (func, fast)
Clock latency, slow             2.331 ns
Clock skew, port skew           0.303 ns, 0.148 ns
Power (workload)                236.0 mW
Static IR drop                  0.46% (5.5 mV)
Die                             2,533.6 x 1,812.8 um, aspect 1.398
Utilization (final)             65.9%
Synthesized cells               99,659
Router and DRC markers          0, 0
=============================== ==================

Not run: the kit's extra DRC rules. Not judged by sign-off: DRC inside the
kit's SRAM macros, which LVS takes as black boxes.
