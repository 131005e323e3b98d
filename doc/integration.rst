Integration notes
=================

The ofdr macro has one instance in the SoC. It sits between the receiver
and ADC macro to the west and the controller and DMA to the east, with the
fabric's AHB-Lite and the test and clock pins on the south edge.

Views
-----

``make views`` builds the hand-off views from a clean checkout:

============================ ==============================================
View                         File
============================ ==============================================
Layout                       ``build/views/ofdr.gds``
Abstract                     ``build/views/ofdr.lef``
Netlist                      ``build/views/ofdr.v``
Parasitics (slow, fast)      ``build/views/ofdr_slow.spef``, ``ofdr_fast.spef``
Timing (slow, fast)          ``build/views/ofdr_slow.lib``, ``ofdr_fast.lib``
Constraints                  ``build/views/ofdr.sdc`` (functional, without the
                             driving cells), ``constraints/func.sdc``, ``shift.sdc``
============================ ==============================================

Each Liberty view is written in a session with only its own corner
loaded, so the fast view carries the fast clock-to-output delays.

Clocks and resets
-----------------

``clk`` (130 MHz) and ``hclk`` (65 MHz) are asynchronous to each other.
The clock tree inside the macro is built to an insertion of at most
2.7 ns at the slow corner, and the port registers lie within 0.3 ns of
their mean arrival, so the ADC macro's and the DMA's port registers can be
balanced against that mean. Port budgets (3.1 ns in on the ADC bus, 3.8 ns
out on the results, 7.0 ns both ways on AHB-Lite) count from it.

``rst_n`` may be asserted at any time and must stay low for at least 16
``clk`` cycles. ``hresetn`` must be released synchronously to ``hclk``
and stay low for at least 8 ``hclk`` cycles. Either reset may be applied
alone.

Power
-----

The supplies are ``VDD`` and ``VSS`` on TopMetal1 straps. TopMetal2 is
left empty for the chip's grid, which joins the straps with its own vias.
The macro's own static IR drop is budgeted at 3% per rail, so the chip's
share comes on top of it.

Firmware
--------

Results are matched to sweeps by a fixed offset. The trailer of a sweep
leaves exactly ``LATENCY`` clk cycles after the record's commit, which is
``LATENCY`` plus the front end's latency after the ADC sample of the
sweep's last point (see the interface document, Records). Every gate
result carries its sweep number as well.
