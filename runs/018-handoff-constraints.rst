Run 018: hand-off constraints against sign-off's port slacks
============================================================

Layout: the base layout of b644aec. Views from ``make views-write`` at
1710ed6, compared by ``make views-ports`` with a sign-off run of the slack
check alone on the same layout.

The functional SDC counts every port budget from the mean clock arrival at
the registers, through a procedure that the sign-off command's own SDC
file defines, which no integrator has. The hand-off SDC of each mode is now plain SDC, written per
corner with the arrivals as figures. For the budgets to mean what sign-off
means by them, an input's ``-max`` delay is its budget after the late mean
arrival, an output's is its budget less the late mean arrival, and the
``-min`` delays use the early one. The timer applies the reference register's
arrival that way round, which we found from the first comparison below.

The first comparison failed. Its SPEF came from the layout tool's own
extraction, and the outputs were counted from the early arrival. Output
slacks were off by the whole spread between early and late arrival, and the
inputs by up to 30 ps, because that extraction puts the clock tree later
than OpenROAD's (the clock at ``u_frontend.sample_aux_i[7]`` arrived 8.7 ps
later, and at ``u_results.res_data[28]`` 25.7 ps later). We now extract with
OpenROAD on the final DEF, with the kit's rules, and scale capacitance by
1.12 at slow and 0.88 at fast as sign-off does. The SPEF is then the same as
sign-off's, byte for byte apart from its date.

.. code-block:: text

   func-slow: output setup res_data        largest difference   -256.0 ps at max output setup res_data[28] (2.3694 against 2.6254)
   func-slow: setup scan_in                largest difference    +30.5 ps at max setup scan_in[6] (4.0082 against 3.9777)
   ...
   func-slow: hold adc_aux_i               largest difference     +0.6 ps at min hold adc_aux_i[11] (0.4553 against 0.4547)
   PASS: func-slow within 10 ps

Each session reads only the Liberty of its corner, the hand-off netlist, the
SDC and the SPEF, in ``sta``, and its log holds no warning. Port slack is the
worst slack of the endpoints whose worst path starts or ends at a port,
taken the same way from sign-off's tables.

============ =================================== ==================================
Mode, corner Largest difference, first attempt   Largest difference, now
============ =================================== ==================================
func, slow   256.0 ps (``res_data[28]`` setup)   0.6 ps (``adc_aux_i[11]`` hold)
func, fast   not run                             0.2 ps (``adc_aux_i[13]`` hold)
shift, slow  not run                             0.6 ps
shift, fast  not run                             0.2 ps
============ =================================== ==================================

The remaining fraction of a picosecond is the distance between the mean and
the register that sign-off picks as its reference, and the rounding of the
figures to 1 ps.

Mean clock arrival over the edge-triggered registers (macros aside), in ns:

========= ============ ============ ============ ============
Corner    clk early    clk late     hclk early   hclk late
========= ============ ============ ============ ============
slow      2.215        2.448        0.338        0.374
typical   1.437        1.588        0.215        0.237
fast      0.988        1.092        0.144        0.159
========= ============ ============ ============ ============

The typical figures come from ``flow/views.tcl`` run by hand at the typical
corner. No typical SDC or Liberty view is handed off.

Not checked: the SDC in any timer other than OpenSTA, and the shift mode's
figures against a mode where they differ from the functional ones (both
modes give the same arrivals on this layout).
