Run 019: corner parasitics and Liberty views against flat timing
================================================================

Layout: the base layout of b644aec. Views from ``make views-write`` at
1710ed6, compared by ``make views-arcs``.

Each corner's SPEF is extracted as in run 018 (OpenROAD, the kit's rules,
capacitance scaled by 1.12 at slow and 0.88 at fast). Each Liberty view is
then written by the layout tool in a session of its own, with only that
corner's Liberty and SPEF loaded and the functional hand-off SDC without its
driving cells.

To compare a view with the block, we time the ports twice in ``sta``, with
port delays of 0 against the clock edge at the block's pins and 20 fF on
every output. The flat session reads the netlist, the corner's SPEF and the
constraints that the view was written from. The other reads the view as one
cell under a wrapper, with propagated clocks and no derates, because the
view's arcs already carry the derated tree and paths. The difference of each
slack or output arrival is the view's own error.

The first views failed by up to 197 ps. The model writer carries the 5%
derates into the setup, hold and clock tree arcs, but leaves the
clock-to-output arcs underated, so ``res_valid`` came out at 3.0108 ns
against 3.1597 flat, which is the ratio 1.05. OpenROAD's own model writer was
tried on the same layout and leaves every arc underated, so the inputs were
then off by 158 ps as well. We keep the layout tool's view and scale its
clock-to-output delay tables by 1.05 (late) and 0.95 (early, the groups with
an ``sdf_cond``) when the view is written.

.. code-block:: text

   slow: late res_data                largest difference   -197.3 ps at late res_data[60] (3.9681 against 4.1654)
   slow: late res_data                largest difference     +3.8 ps at late res_data[39] (3.4730 against 3.4693)
   PASS: slow within 20 ps

Largest difference, view against flat, in ps (negative is a pessimistic view):

=============================== ============= ============ ============
Arcs                            Ports         Slow         Fast
=============================== ============= ============ ============
clk to ``res_*``, first views   65            -197.3       not run
clk to ``res_*``                65            +3.8         +0.8
hclk to ``ahb_hrdata``          32            +1.2         +0.5
setup at ``adc_*``              58            +0.6         +0.2
hold at ``adc_*``               58            -0.7         -0.2
setup at the other AHB inputs   55            -6.3         -3.7
hold at the other AHB inputs    55            -6.4         -5.2
=============================== ============= ============ ============

The AHB address and control inputs reach several response and decode
registers through logic, and the view keeps one constraint a pin. Their few
picoseconds are on the safe side in both checks, and we did not trace them
further.

Integrators must time the block's instance without derates of their own
and with propagated clocks. With the top's derates on the instance the
view's arcs would be derated twice, and with an ideal clock the view's
clock-to-output arcs lose the tree.

Not checked: the reset inputs. The model writer leaves out the ``-to``
exceptions (a warning in every session), so the view's ``rst_n`` arcs are
tighter than the block's, and the ``hresetn`` arcs were not compared.
