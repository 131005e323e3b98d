Run 033: Activ fill in the fill stage
======================================

The release 2.1 layout failed one of the kit's density rules, ``AFil.g``,
with 34.94% of Activ over the die against at least 35% (runs 030 and
032). We now fill Activ in the scripted fill stage, beside the metal
fill, and aim for at least 35.5% so that a small change of the layout
cannot flip the rule. The layout is the release 2.1 build (its flow and
synthesis folders copied), taken through ``make gds`` on 4 threads with
the fill of commit 8c23b10. No sign-off ran in this run.

Fill
----

The fill is one generated cell, ``ofdr_activ_fill``, a 5 x 5 um square
on the kit's Activ filler layer (1/22), placed where no cell row and no
macro stands: the 20 um ring between core and die edge and the macros'
20 um halos. ``flow/activ_fill.py`` reads the streamed unfilled layout,
removes every cell outline and macro with 1.51 um around it and every
front-end shape with its filler space plus 10 nm, and lays the squares
on a 5.43 um pitch aligned to each free polygon. It then checks the kept
squares against the same rules without the 10 nm and fails if one is too
close. A copy of the script with the margin set to -0.6 um failed as it
should:

.. code-block:: text

   Activ fill: fill box near a cell or macro, fill box near the die edge, fill box within 1.1 um
   of GatPoly, fill box within 1.1 um of Cont, fill box within 1.1 um of pSD, fill box within
   1.0 um of NWell

The flow's technology LEF has no Activ layer, so a DEF ``FILLS`` entry on
Activ cannot be read back: OpenROAD's ``read_def`` stopped with a
segmentation fault on such an entry in a small test DEF. The fill is
therefore held as fixed instances of the fill cell. Its LEF (class
``COVER``, no pins, no obstruction) is read into the routed database by
``flow/metal_fill.tcl``, the DEF lists the instances as components, and
the final merge takes the cell's GDS with the SRAMs'. The final netlist
(``6_final.v``) leaves the instances out, since the cell has no pins and
no Liberty view.

GatPoly needs no fill: the block has 20.73% against the kit's 15%
(``GFil.g``), the only GatPoly density rule, so no GatPoly fill was drawn.

Results
-------

================== ============== ================ =================
Layer              Release 2.1    With Activ fill  Kit's limits
================== ============== ================ =================
Activ, die         34.93%         38.88%           35 to 55%
Activ, windows     32.3 to 37.8%  36.1 to 41.2%    25 to 65%
GatPoly, die       20.73%         20.73%           at least 15%
GatPoly, windows   17.0 to 24.8%  17.0 to 24.8%    none
================== ============== ================ =================

The figures are ``scripts/fill_density.py`` on the release GDS and on the
new GDS. The Activ fill has 10,967 squares, 274,175 um2 or 3.95% of the
die, 5,446 of them in the ring and 5,521 in the halos, and none was
dropped for its spacing. The DEF components, the GDS shapes on 1/22 and
the fill script's sites are the same 10,967 positions. The metal fill
and every metal density are unchanged.

The fill stage took about 5 minutes on 4 threads. The Activ script ran
for 72 s beside the six metal layers, of which Metal2 took longest
(4 min 23 s), so it does not lengthen the stage. It peaked at 3.8 GB when
run alone. The whole ``make gds`` took 5 min 51 s, because every stage
before the fill kept its database.

Kit rules
---------

On the new GDS, with the kit's decks run from its own folder:

.. code-block:: text

   run_drc.py --path=ofdr.gds --topcell=ofdr --table=activfiller --table=gatpolyfiller \
     --no_density --disable_extra_rules --mp=1
   KLayout DRC Check Passed: No DRC violations detected in the layout.   (3 min 48 s, 7.9 GB)

   klayout -b -r filler_subset.drc -rd input=ofdr.gds -rd topcell=ofdr -rd threads=2 ...
   Rule AFil.a: 0 error(s)       Rule GFil.a: 0 error(s)
   Rule AFil.a1: 0 error(s)      Rule GFil.b: 0 error(s)
   Rule AFil.b: 0 error(s)       Rule GFil.c: 0 error(s)
   Rule AFil.i: 0 error(s)       Rule GFil.f: 0 error(s)
                                 Rule GFil.j: 0 error(s)   (38 s)

   run_drc.py --path=ofdr.gds --topcell=ofdr --density_only --density_thr=2
   Activ      Density % = 38.89%  [Min = 35.00%,  Max = 55.00%]
   GatPoly    Density % = 20.73%  [Min = 15.00%]
   Violated rules are : {'TM2.c'}                                     (25 min 35 s, 2.6 GB)

The density deck passes ``AFil.g``, ``g1``, ``g2``, ``g3`` and ``GFil.g``
and fails only ``TM2.c``, the TopMetal2 density that is left to the
chip, as on the release GDS. Its metal figures are those of release 2.1.
The first run covers the main deck's filler tables (``AFil.c``, ``c1``,
``d``, ``e``, ``j`` and ``GFil.d``, ``e``, ``i``), and both decks logged
10,967 ``activ_filler`` polygons. ``filler_subset.drc`` is the maximal
deck's layer set-up and its two filler blocks, cut out of the installed
deck at run time into the build folder. On a small GDS with one fault of
each kind it reported ``AFil.a``, ``a1``, ``b``, ``i`` and ``GFil.b``,
``c``, and the main deck's tables reported ``AFil.c1``.

Own checks
----------

``make check-fill-density`` passes on the new GDS (1 min 4 s). On the
release GDS the same script fails on Activ alone, and
``make demo-fill-density`` still fails on the unfilled layout, now on
Activ as well as on every metal layer. ``make check-fill-effect`` reads
the final DEF with the fill cell's LEF and gives the figures of the
release layout (run 031) to the picosecond, for example setup at the slow
corner +0.256 ns without and +0.139 ns with the grounded metal fill, and
a mean clock insertion of 2.522 ns with it, because the Activ fill has no
pins and lies under every wire. The flow's picture script, given the fill
cell's LEF, drew the layout. At that scale the squares show only as a
grey band, so a plot of the fill sites was drawn as well. It shows a band
along every die edge and one around every macro, widest between the two
records and between the north memories, and nothing in the pin gap,
where rows stand.
The final netlist is the same file as that of release 2.1. The clock
check, which reads the same DEF, gives the release layout's latest
register at the slow corner with the fill bound, 2.733 ns, and so still
fails its 2.7 ns limit there, as it does on release 2.1.

Stage stamps
------------

``tools/tools.mk`` is an input of the netlist stage, so any change to it,
the fill recipe included, makes ``make gds`` redo the whole layout from
the netlist. Every stage command that ``make -n gds`` prints before the
fill was the same with the old and the new file, and the stamps of the
copied build matched the old file. Those stamps were renewed for the new
file by recomputing them as ``flow/stage.sh`` does, and ``make gds`` then
kept every database up to the filler cells. Synthesis ran again because
the new worktree's sources are newer than the copied netlist, and gave
the same netlist, which the netlist stage confirmed.

Not run
-------

- Sign-off, its density configuration and LVS, which are to run on the
  integrated layout.
- The kit's whole main deck and its extra rules other than the filler
  rules.
- The equivalence check. ``tools/write_netlist.tcl`` keeps the fill
  instances in its netlist (10,967 of them), so it needs to drop masters
  of type ``COVER`` as it drops the filler cells, and ``flow/views.tcl``
  likewise. A copy of the script with that test wrote none.
- ``make views`` and ``make picture``, which read the final DEF without
  the fill cell's LEF and would stop at the first fill instance. The
  picture above was drawn with the LEF added by hand.
