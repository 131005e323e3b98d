Run 015: closing layout
=======================

Commit 7fac006 (the flow of cde2063, with the route check and its hook),
``make gds`` in 1 min 49 s from the synthesized netlist (99,659 cells) on
8 threads, then ``make route-check`` and
``signoff run signoff/ofdr.toml --only slack,electrical`` on the final
DEF (3 min). A second ``make gds`` in a fresh clone (commit 67bb5c9,
synthesis included, 2 min 45 s) gave the same databases, DEF and
netlist.

Global routing ends without overflow at the first route and after every
incremental route, and the route check passes:

.. code-block:: text

   first_route              0 tracks over
   post_repair_design       0 tracks over
   post_repair_timing       0 tracks over
   post_recover_power       0 tracks over
   after_repair             0 tracks over
   PASS: no global routing overflow

Sign-off's slack and electrical groups pass in both modes at all three
corners:

.. code-block:: text

   setup/func/slow_1p08V_125C  0.31664 ns, u_fft.u_delay512.u_macro/B_DOUT[4] to u_fft.u_delay512.read_data[4]$_DFF_P_/D
   hold/func/fast_1p32V_m40C   0.10857 ns, u_fft.u_stage[8].g_feedback.u_feedback.out_im[10]$_DFF_P_/Q
                               to u_fft.u_stage[5].g_flops.u_delay.taps[17][6]$_DFF_P_/SCD
   setup/shift/slow_1p08V_125C 5.9914 ns, u_host.u_registers.response_error$_DFFE_PP_/Q to u_host.u_bus.ahb_hrdata[1]$_DFFE_PN0P_/D
   PASS  electrical   19 of 19 items passed
   PASS  slack        42 of 42 items passed

Hold rose because the routed repair now aims at 0.08 ns instead of
0.03 ns. It added 1,484 hold buffers for that, and setup did not move.
The flow inserted 2,629 hold buffers in all (822 after the clock tree,
323 at global routing and 1,484 after detailed routing), against 1,319 in
the base layout. Sign-off's worst setup path is now an SRAM read.

Worst paths by group
--------------------

From ``make report-paths`` (``scripts/path_groups.tcl``) on the final
database with the flow's own parasitics and the Liberty that the flow
reads. The SRAM read is 26 ps below sign-off's figure. Launch and capture
are the clock arrivals at the two registers, late and early with the 5%
derates, which alone open about 0.23 ns between them.

========================== ====== ======= ======= ========= ========= ===========================
Group                      Check  Corner  Slack   Launch /  Data path Limited by
                                          (ns)    capture   (ns)
========================== ====== ======= ======= ========= ========= ===========================
SRAM read (``u_delay512``) setup  slow    +0.291  2.06 /    6.91      SRAM clock to output
                                                  2.09
Transform multiplier       setup  slow    +0.377  2.24 /    0.36 +    cells (adder of
(``u_twiddle[3]``)                                2.02      6.30      ``full_re``)
Front end (interpolator)   setup  slow    +0.325  2.26 /    0.39 +    cells (sum ``total``)
                                                  2.05      6.35
Lane (inverse twiddle 2)   setup  slow    +0.365  2.32 /    0.40 +    cells (``product_re``)
                                                  2.08      6.25
Bridge, ``hclk`` to        setup  slow    +6.631  max delay 0.36      cells, bound 7.692 ns
``clk``                                           bound               without clock latency
Bridge, ``clk`` to         setup  slow    +6.004  max delay 0.99      cells, bound 7.692 ns
``hclk``                                          bound               without clock latency
Shift mode                 setup  slow    +5.991  sign-off            the bridge's bound
Transform stage 6 shift    hold   fast    +0.139  0.94 /    0.14      short path, chain
                                                  1.06                neighbours
Spectrum write enable      hold   fast    +0.152  0.92 /    0.26      short path into the macro
                                                  0.85
Whole block, both modes    hold   fast    +0.109  sign-off            short scan shift path
========================== ====== ======= ======= ========= ========= ===========================

The data path column gives the clock to output of the first register,
then the cells that follow; wires add under 10 ps on every path listed.
The twiddle read itself (``lookahead`` to ``weight``) is no longer the
worst path of its group. The bridge crossings have no hold check
(``set_false_path -hold`` under their bound).

================================= =============== ===============
Figure                            Before          Run 015
================================= =============== ===============
Global route, first route         1 track         0
Global route, incremental         40 tracks       0
Setup, sign-off                   +0.165 ns [1]_  +0.317 ns
Hold, sign-off                    +0.040 ns [1]_  +0.109 ns
Hold buffers                      1,319           2,629
Cells after routing               118,182         118,125
Standard-cell area                2.112 mm2       2.115 mm2
Routed wire                       4.99 m          5.03 m
Router DRC markers                0               0
================================= =============== ===============

.. [1] Run 011 (commit 2846571), whose flow the base layout of commit
   b644aec shares. The other figures of that column are from the base
   layout.

The early sign-off checks pass on the placed DEF, and the project's own
checks pass on the final database: stage balance (largest gap 1.279 ns,
1.170 ns in run 011), datapath fanout (at most 20 sinks), clock arrival
(``clk`` registers at 2.228 to 2.416 ns at the slow corner, port
registers within 0.021 ns of their mean), clock-path slew (no limit
set), TopMetal2 (no shape), scan shift through all 16 chains (18,473
flip-flops) and the four-state reset (no output unknown).

Not run: the whole sign-off (DRC, LVS, IR drop, clocks, power, gate-level
simulation, equivalence) and ``make ci-flow``. The project's own timing
checks read the kit's Liberty from ``libs.ref``, whose cells are slower
than those of the copy that the flow reads. With it the path report puts
the front end and the lane at -0.016 and -0.021 ns of setup at the slow
corner, against +0.325 and +0.365 ns with the flow's copy. Sign-off reads
+0.317 ns worst, which agrees with the flow's copy.
