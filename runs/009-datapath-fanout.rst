Run 009: datapath fanout
========================

Commit 6060c21, ``make gds`` and the project's fanout check
(``make check-fanout``) on the final layout. The first clone script
counted sinks through buffers and took an inverter with its whole tree
as one sink, so it could not split a flip-flop whose value fans out
behind an inverter. The check, which counts through buffers and
inverters, still failed:

.. code-block:: text

   largest datapath fanout: 206 sinks at u_frontend.stage_valid[7]$_DFF_PN0__clone195 (limit 24)
   FAIL: 244 datapath flip-flops drive more than 24 sinks

The clone script now collects the leaf pins through buffers and
inverters with their polarity, takes the tree out, splits the leaves by
location into groups of at most 24, and gives each group its own copy of
the flip-flop and, where some of its leaves saw the inverted value, one
inverter of its own. The host's table registers, which the first script
left out with the whole bridge, are cloned too. Only the bus side of the
bridge and its response words, which the crossing constraints name, keep
single registers.

================================ ============ ========= ===========
Figure                           Buffers only Inverters Host tables
================================ ============ ========= ===========
Flip-flops split                 301          301       313
Copies                           331          457       469
Flip-flops over 24 sinks (check) 244          12        0
Largest datapath fanout          206          33        24
================================ ============ ========= ===========

On the final layout sign-off's slack and electrical groups still pass
(setup +0.096 ns, hold +0.015 ns), the routed netlist proves equal to the
RTL in 8 minutes with 469 clones folded, and the project's clock check
reads the clk registers at 2.036 to 2.365 ns at the slow corner, with the
port registers within 0.132 ns of their mean.
