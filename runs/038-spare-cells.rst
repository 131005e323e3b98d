Run 038: spare cells and the metal revision
===========================================

Release 2.3 gives the base layers what a metal-only change needs: spare
cell clusters over the whole standard-cell area and a metal revision in
``ID[15:8]`` (specification, Spare cells and metal revision). The layouts
below were built in the working checkout with ``make gds`` on 8 threads,
about 10 minutes each, and judged with ``make checks``, sign-off's
``--only slack,electrical`` and the equivalence check.

Metal revision
--------------

Each revision bit is a tie-high and a tie-low cell behind
``ofdr_revision_bit``. Synthesis keeps both (dont_touch), and a trial
synthesis showed that the bit's net then stays a real input of the read
mux instead of a constant folded into it. The floorplan marks the 16
cells dont_touch before dead-logic removal and the split of tie cells,
and the scan stitching no longer removes a tie cell that is dont_touch.
The spare script places each pair abutting, fixed, next to the bit's
load.

Spare clusters
--------------

The first grid (11 x 8 at 280 um) left one cell 242.8 um from a cluster
at global placement, a cell that global placement had put into a macro's
halo. Cells off the rows are now judged only after legalization, and any
cell beyond reach gets a cluster of its own. The grid was tightened to
12 x 8 (275 um), and clusters keep 30 um clear of the memories' pin
faces. The final placement check reads 94 clusters, 2,726 cells,
34,622 um2 (1.09% of the cell area at global placement), farthest cell
189.9 um from a cluster at global placement.

The first mix had three NAND2 and two XOR a cluster. A trial mapping of
the STATUS change of release 2.4 onto it took 39 NAND2 out of 67 gates
(13 clusters' worth), so the mix now has six NAND2, one XOR and three
AND-OR.

Floorplan check
---------------

With the revision's cells in the netlist, global placement left the
buffer unit's control registers just outside its region (9.1% of its
cells, limit 5%). Those cells are now pulled 15 um inside the region
before legalization, and the unit then has 1.8% outside.

Global routing at the pin gap's mouth
-------------------------------------

The same flow with small changes of the spare cells ended global routing
with 0 to 3 tracks of overflow after repair, always at the mouth of the
pin gap between the top corners of spectrum memories 1 and 2, and always
with free tracks left on the overflowing edges (the global router's
GRT-9010). The detailed router routed every one of these layouts with no
marker. Release 2.2 had ended at 0 as well, after three tracks before
repair. The gap held 584 repair buffers of lane nets against 206 in
release 2.2.

============================================== ==========================
Layout                                         Overflow after repair
============================================== ==========================
first grid, first mix                          1 track
clusters off pin faces (attempt 1)             3 tracks
cell-free band under the mouth (attempt 2)     0, then 3 with the new mix
half-density region over the mouth in global   15 tracks
placement (attempt 3)
release 2.3: clusters off pin faces, new mix   0
============================================== ==========================

A Metal2 adjustment of 0.25 to 0.45 and a rip-up of the nets over the
full edges, tried on the same placement, left 1 to 2 tracks each. The
band and the half-density region were taken out again. The release
layout ends at 0 after its last repair, but the figure moves by up to
three tracks with any small change near the gap, so this target has no
margin. The table reads the figure after repair alone; the route check
also reads the first route and each repair, and on the release layout
those are 4 tracks and 1 track (run 040).

Outline
-------

The 16 revision cells raise the synthesized area, and the derived die
became one site wider (3,115.84 um against 3,115.36). The outline is now
held at release 2.2's die (``FLOOR_DIE``), and the floorplan reports the
derived figure beside it.

Checks on the way
-----------------

The layout with the band under the mouth and the new mix passed every
own check, sign-off's slack and electrical checks (setup +0.215 ns, hold
+0.098 ns) and the equivalence check (EQUIVALENT, the spare flip-flops in
the netlist). The layout that release 2.3 keeps, before its outline was
held, passed sign-off's slack and electrical checks (setup +0.184 ns,
hold +0.098 ns) and its structure, crossings, size and placement checks.
The release figures are those of run 039.
