Run 042: release 2.4 as a metal-only change of release 2.3
==========================================================

This run makes the ECO stage of release 2.4 part of ``main``'s flow
(specification, Metal-only changes). The committed base netlist was
written again by ``make base-netlist`` from the synthesized netlist of
release 2.3's own clean build (32d6fed), and its first line named
that commit. Release 2.3's commit became 5da40e9 afterwards, which
renews only the recorded power (run 043), and the netlist was written
again from the clean build of 5da40e9, with the same body and a first
line that names 5da40e9. For development we copied that build's routed layout (its
final DEF, netlist, GDS, database, constraints and Activ fill list) into
our build's ``build/flow/base`` and ran ``make eco`` and ``make eco-gds``
on it with 4 threads, so that release 2.3 was not laid out twice. The
stage took about 10 minutes.

What stopped the stage
----------------------

The first run found the change as expected (55,181 compare points, 4
changed, 8 added, none differing outside the changed modules) and then
stopped while assigning spares:

.. code-block:: text

   eco: FAIL: every copy of net32694 has 8 loads or more

``net32694`` is one of the read-address literals that the STATUS[27:24]
term reuses. Literals were taken by their own net only, and that net
already had the kit's limit of 8 loads. The layout carries the same
signal on three more nets of a repair buffer tree (``u_host._0072_``
with 4 loads and ``net58764`` with 6 among them), so each literal now
offers every copy that the prover shows to be equal, and the stage picks
one with room.

The second run routed the change and then spent over 20 minutes in the
routing script's check that no cell changed. That check searched a
sorted list of 409,073 strings once a cell. The same search of 400,000
strings took 7.5 minutes in a plain Tcl shell. We stopped the run
and compare by cell name in a dict now, which takes seconds.

Result
------

The third run and a fourth one with the committed stage (d2470b2,
6f4c2cd) gave the same change. The lines of the routing step:

.. code-block:: text

   ECO: 88 nets touched, 88 routed again, 64821 fill boxes taken out of 2083 windows, 1366850 kept
   [INFO DRT-0199]   Number of violations = 3.
   [INFO DRT-0199]   Number of violations = 0.
   ECO: 0 routing markers and 0 wiring faults after the last pass
   ECO: antenna check, 0 nets in violation
   ECO: cells added, moved or resized 0, removed or changed 0

The router cleared its 3 markers in its own passes, so no round of
marker repair ran. The fill step put 56,767 boxes back into the windows
(Metal1 6,640, Metal2 15,483, Metal3 11,681, Metal4 10,385, Metal5
11,840, TopMetal1 738).

Sign-off's frozen and equivalence checks on this layout
(``signoff run signoff/ofdr.toml --only frozen,equiv --out
/var/cache/ofdr/eco-frozen``) passed in 5 min 17 s, with a peak of
8,335,108 kB for the whole process tree (resident memory sampled every
5 s). The earlier run of the same checks on the third run's layout took
4 min 50 s and 8,372,284 kB.

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 276 s
   PASS  equiv        6 of 6 items passed, 309 s

The equivalence check proved 28,852 registers, 99 outputs and 2,432
macro inputs equal to the resynthesized RTL. The project's base layer
check passed on the change's GDS (11 base layers, 409,073 placements,
204 cells), and failed, as it should, on a copy with one Activ box added
and on one with one cell moved by a site. The spare check reads 41
spares used and metal revision 1.

================================== ==================== ====================
Figure                             earlier ECO (run     this run
                                   040, layout of 039)
================================== ==================== ====================
base layout                        8f7b951's netlist    32d6fed's netlist
cells added, removed, resized,     0, 1, 0, 0           0, 0, 0, 0
moved (sign-off)
nets rerouted (sign-off)           1,895                91
nets touched by the edits          73                   88
spare flip-flops                   4                    4
spare gates                        20                   18 (13 NAND2, 4
                                                        AND-OR, 1 NOR2)
spare buffers                      11                   19
rounds of marker repair            2                    0
router markers, wiring faults,     0, not recorded, 0   0, 0, 0
antenna violations
================================== ==================== ====================

Bit 0's tie-low cell, which run 040 left without a connection and which
sign-off then counted as removed, now keeps its own output net with no
load, as the unused tie of every other bit already does in release 2.3.
The buffers went up because the status register's four bits sit on
spare flip-flops next to the nets that load them, at about
(2,180, 1,250) and (2,190, 1,520) um, and their values run 1.6 to 1.9 mm
to the host bridge's read data at the die's south edge, through two or
three spare buffers each.

Sign-off's slack and electrical checks on the same layout passed in
9 min 14 s (42 of 42 and 19 of 19 items, setup +0.196 ns at slow, hold
+0.106 ns at fast). The new paths were not repaired, since a metal-only
change can neither resize nor add a cell, so this margin is what the
spare placement left.

Whole make signoff from a clean clone
-------------------------------------

``make signoff THREADS=4 SIGNOFF_JOBS=4`` in a fresh clone of the commit
that is now c4dced0 (its files then differed only in the recorded power
and the CI script, which came in before the commits of this run were
placed on ``main``) rebuilt release 2.3's
layout from the committed netlist with a DEF byte for byte equal to that
of release 2.3's own build, made the change, wrote the GDS and views and
ran sign-off, in 1 h 23 min (38,585,736 kB at the tree's peak by the same
sampling, 24.6 GB in its largest process). The change's figures were the
same as above (frozen 0, 0, 0, 0 and 91 nets rerouted; setup +0.195 ns,
hold +0.106 ns; DRC and LVS of the router and sign-off's routing check
clean). Sign-off ended with 29 checks passed and three failed:

.. code-block:: text

   FAIL  rebuilt      3 of 7 items passed, 1 s
           fail views/ofdr_fast.lib: 24 entries differ from build/views/ofdr_fast.lib: ofdr/bus/ahb_hwdata[31]/capacitance (0.0129 against 0.0135), ...
   FAIL  drc          3 of 6 items passed, 2410 s
           fail rule/M4Fil.c: 49 of '5.18. M4Fil.c : Min. Metal4:filler space to Metal4 is 0.42 um' at (1722.95, 109.95) in ofdr, ...
   FAIL  record       19 of 20 items passed, 0 s
           fail power_mw: 355.99, recorded as 364.95 (within 7.3)

- ``rebuilt``: the committed views were release 2.3's. The change
  reroutes nets beside the host bridge's ports and moves the fast
  corner's mean clock arrival by 1 ps, so release 2.4's views are now
  committed (2eaa113). They come from the development build, and the LEF
  abstract is unchanged.
- ``drc``: 87 fill spacing faults (M3Fil.c 3, M4Fil.c 49, M5Fil.c 35),
  all beside the change. The router runs wires of rerouted nets up to
  about 5 um beyond their guides, past the windows whose fill came out
  before routing: a Metal4 wire of ``eco_spare_35_buf_4_1_X`` at
  x = 1,701.6 um lay 0.25 um from fill outside its window, whose edge was
  at 1,701.4 um. The fill step now takes out every kept box that
  overlaps the keep-out of the routed metal and fills its place again
  (625db51). On the development layout it took out 16 Metal4 and 19
  Metal5 boxes, and a spacing check of fill against metal round the
  change then found none, against 18 and 21 pairs before.
- ``record``: the recorded power is release 2.3's own build's as well
  (355.97 mW there), so this is not the change's.

The same clean run also showed that the patch was not the same from run
to run (spare_36 against spare_38 for one buffer), because a gate's
inputs and the boundary nets came from Python sets. They are sorted now
(78e7676), two hash seeds gave the same patch, and the router made
byte-identical databases from it twice, which the committed views rely
on. ``make checks`` did not run, because ``make signoff`` stops when
sign-off fails.

With both fixes (ebcd632) the development layout was made again, and
``--only frozen,equiv`` into ``/var/cache/ofdr/eco-frozen`` passed once
more in 5 min 21 s at 8,332,732 kB (frozen 0, 0, 0, 0, 91 nets
rerouted). The base layer check and the spare check (41 spares used,
revision 1) passed on it, and the views written from it equal the
committed ones.

What was not run
----------------

A second ``make signoff`` from a clean clone at the last commit, which
would show ``rebuilt`` and ``drc`` passing, was not run, nor ``make
checks`` on a clean build. ``make ci-flow`` and ``make test`` were not
run on this branch. The kit's DRC with the extra rules was not run.
