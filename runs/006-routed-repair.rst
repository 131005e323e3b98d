Run 006: hold after extraction
==============================

Commit e741a95, ``make route-check``. Hold repair at global routing aimed
at 0.1 ns, yet the extracted layout missed hold on four scan inputs at
the fast corner:

.. code-block:: text

   u_buffer.u_record[1].read_data[17]$_DFF_P_/SCD   1.02   0.96   -0.06 (VIOLATED)
   u_frontend.u_divider.divisor[6][15]$_DFF_P_/SCD  1.00   0.96   -0.04 (VIOLATED)

These are shift paths between neighbouring flip-flops of a chain, whose
short wires the global-route estimate prices higher than extraction
does. The detailed-routing stage now ends with the layout tool's routed
repair on extracted parasitics (hold margin 0.03 ns), which added 428
hold buffers and rerouted them.

================================ ======== =========
Figure (extracted, both corners) Before   After
================================ ======== =========
Setup WNS                        +0.11 ns +0.114 ns
Hold WNS                         -0.06 ns +0.086 ns
Unrouted nets                    0        0
Router DRC markers               0        0
================================ ======== =========

The route check of CI passes on this layout: every net routed, no router
marker, supplies connected, legal placement, no unconstrained endpoint.
