# yaounde-ofdr

The OFDR interrogator DSP of a fibre-sensing SoC, hardened as one macro
(`ofdr`) on IHP SG13G2 at 130 MHz. Each `clk` cycle the ADC macro sends the
beat signal and the auxiliary interferometer's quadrature pair. The block
resamples the beat at every quarter turn of the auxiliary phase, stores
1,024 points a sweep in a ping-pong record, transforms them to range bins,
and lets each of its three gate lanes window, inverse-transform and
centroid the 32-bin gate of each of its gratings. One 64-bit result per
grating and a trailer per sweep leave on the result stream, exactly 2,160
cycles after the sweep's record commits. Firmware loads gate tables and
reads spectra over AHB-Lite. The block has the specified three lanes
(`LANES` = 3) and eight SRAM macros; the specification's Sizing section
gives the measured size. Its base layers carry 94 clusters of spare cells
and a metal revision in `ID[15:8]`, so that a late change of function
can be made in the metal layers alone (specification, Spare cells and
metal revision). The block carries its own fill on Activ and on
Metal1 to TopMetal1, so the chip's fill, Activ and GatPoly included, must
keep out of its outline on those layers; TopMetal2 is left to the chip
(integration notes, Fill).

![routed layout](doc/layout.png)

The picture is the routed layout of release 2.3 (run 039), drawn without
the supply grid and the metal fill, with each lane's logic over its
spectrum memory on the south edge. `doc/placed.png` shows the same layout
after placement.

## Releases

Release 2.2 is commit e91abad (tag `v2.2`) and is the signed-off release,
described with release 2.1 in the release note (`doc/release.rst`). Its
figures come from `make signoff` and `--release` on a clean checkout of
e91abad (run 037) and the kit's DRC with its extra rules (run 036).

Release 2.3 gives the base layers spare cells and a metal revision (run
038). Its layout is not yet signed off as a release. On a clean checkout
of 6fc2fcd, `make signoff` gave SIGNOFF PASS (31 checks), but one own
check failed: with the fill taken as grounded metal, the compute reset's
recovery check to the buffer unit read -0.064 ns (run 039). Commit
8f7b951 raises the hold ECO's recovery margin to 1.0 ns for that chain;
its clean `make signoff` (run 040) passed sign-off again, and its fill
check now fails on a setup path instead (see State). `--release`, `make
views` on the release checkout and the kit's DRC with the extra rules
were not run on a release 2.3 layout.

Release 2.4, the STATUS[27:24] change made in metal only on release 2.3's
layout, is on the branch `release-2.4` and not on `main` (see State).

| Figure | Release 2.2 (e91abad) | Release 2.3 candidate (6fc2fcd) | `main` layout (8f7b951) |
| --- | --- | --- | --- |
| Cells, synthesis | 163,575; run 023 | 163,584 with the 16 revision tie cells; run 039 | 163,584; run 040 |
| Spare cells | none | 94 clusters, 2,726 cells, 34,622 um2, 1.09% of the cell area; run 038 | the same; run 040 |
| Placed cells, cell area, utilization | 190,032; 3.387 mm2; run 037 | 192,788; 3.384 mm2; 66.7%; run 039 | 192,855; 3.387 mm2; 66.7%; run 040 |
| Setup, hold (sign-off) | +0.294 ns, +0.085 ns; run 037 | +0.171 ns, +0.106 ns; run 039 | +0.171 ns, +0.106 ns; run 040 |
| Setup (slow), hold (fast), fill as grounded metal | +0.210 ns, +0.089 ns; run 037 | -0.064 ns (recovery), +0.107 ns; run 039 | -0.064 ns (interpolator setup; recovery +0.946 ns), +0.107 ns; run 040 |
| Insertion at slow, mean and latest register, no fill | 2.266 ns, 2.424 ns; run 037 | 2.311 ns (sign-off), 2.479 ns; run 039 | 2.311 ns, 2.479 ns; run 040 |
| Insertion at slow, latest register, fill bound | 2.474 ns; run 037 | 2.550 ns; run 039 | 2.550 ns; run 040 |
| Static IR drop, VDD and VSS | 0.103%, 0.089%; run 037 | 0.136%, 0.094%; run 039 | 0.136%, 0.094%; run 040 |
| Power at the workload, typical | 365 mW; run 037 | 363 mW; run 039 | 363 mW; run 040 |
| Routed wire | 8.97 m; run 037 | 9.16 m; run 039 | 9.16 m; run 040 |
| DRC, LVS (sign-off decks) | 0 markers, clean; run 037 | 0 markers, clean (405,929 instances); run 039 | 0 markers, clean; run 040 |
| Global-route overflow, first route and after each repair | 0 at every route; run 037 | 4 tracks at the first route, 1 after repair_design, 0 after the later repairs (pending); run 039 | the same; run 040 |
| Kit DRC with the extra rules | TM2.c and the SRAM's off-grid pins; run 036 | not run (3 of 10 extra-rule parts ended with no marker before it was stopped); run 039 | not run |
| Mutants | 27 of 30, 17 of 20; run 037 | 27 of 30, 17 of 20; run 039 | 27 of 30, 17 of 20; run 040 |
| `make signoff`, time and peak of the sign-off tree | 51 min 34 s, 44.65 GB; run 037 | 1 h 2 min 47 s, 45.67 GB; run 039 | 45.02 GB; run 040 |

The peak of run 039 passed 45 GB: at that moment the sign-off command's
own process held 18.3 GB, the tiled DRC deck's KLayout jobs 16.4 GB
together, a routing tile check 6.9 GB and the LVS extraction 4.1 GB.

## Targets and results

Release 2.2, the signed-off release; release 2.3's figures are in the
table above. The limits are the specification's (`signoff/ofdr.limits.toml`).

| Target | Limit | Result | Run, commit |
| --- | --- | --- | --- |
| Results bit-exact to the model | every word | 12 of 12 bench runs pass, every lane carrying gates | sign-off bench, run 037 at e91abad |
| Throughput | 1,024 cycles a sweep | 1,024 | bench `workload`, run 037 at e91abad |
| Latency, commit to trailer | at most 2,200, equal in every run | 2,160 in every run | sign-off bench, run 037 at e91abad |
| Lane hand-over to the stream | at most 5 edges | 2 to 4 edges | sign-off bench, run 037 at e91abad |
| Coverage | 90% lines and branches | 99.4% lines, 99.5% branches | sign-off coverage, run 037 at e91abad |
| Mutants | 26 of 30, 14 of 20 control | 27 of 30, 17 of 20 (default draw); 28 of 30, 18 of 20 (second draw, `--seed 2`, mutant 98 now caught by `reset_overlap`) | sign-off mutants, run 037 at e91abad |
| Compute clock, slow corner, 5% OCV | 7.692 ns, 0.25 ns uncertainty | setup +0.294 ns, hold +0.085 ns, worst of both modes at slow, typical and fast | sign-off slack, run 037 at e91abad |
| The same with the fill taken as grounded metal | no negative slack | setup +0.210 ns (slow), hold +0.089 ns (fast) | own fill check, run 037 at e91abad |
| Clock of every `clk` register, slow corner | at most 2.7 ns | latest register 2.424 ns on sign-off's parasitics, 2.474 ns with the fill bound; mean 2.266 ns (sign-off) | own clock check and sign-off, run 037 at e91abad |
| Port registers about their mean | 0.3 ns | 0.153 ns (clk), 0.003 ns (hclk) at slow | sign-off clocks, run 037 at e91abad |
| Static IR drop | 3% per rail | 0.103% VDD, 0.089% VSS | sign-off ir, run 037 at e91abad |
| Power at the workload, typical | none | 365 mW | sign-off power, run 037 at e91abad |
| Stage balance, transform and each lane | 1.5 ns | 1.099 ns largest gap | own stage check, run 037 at e91abad |
| Datapath fanout, routed | 24 sinks | 20 sinks (direct fanout of a flip-flop 8) | own fanout check, run 037 at e91abad |
| Global routing | no overflow | 0 after every repair | route figures of run 037 at e91abad |
| Every unit in its floorplan region | at most 5% of a unit's cells outside | at most 0.4% of a unit's cells outside | floorplan check, run 037 at e91abad |
| Density | kit's rules, Activ, GatPoly, Metal1 to TopMetal1; Activ at least 35.5% | Activ 38.96%, GatPoly 20.76%, Metal1 to Metal5 38.3 to 52.1%, TopMetal1 44.0%, every 800 um window within its limits, no fill pair under the filler space; sign-off's density configuration passes every rule but TM2.c (AFil.g included) | own density check and sign-off density configuration, run 037 at e91abad |
| DRC, LVS | no marker | 0 DRC markers (main rules, with the fill), LVS clean (404,848 instances), 0 router markers | sign-off decks, run 037 at e91abad |
| Kit DRC with the extra rules | only TM2.c and the SRAM's off-grid pins | all 272 extra rules, the main tables and the density deck ended; markers only TM2.c (chip) and the 2,048 off-grid pins inside the kit's SRAM | run 036 on the GDS of e91abad |
| Activ fill in the database, DEF and GDS | the same squares in all three | GDS only: 10,967 squares in the GDS, none in the database or DEF (tool limit, see Open and `signoff/pending`) | run 035 at e91abad |
| Die | 6,950,000 um2, aspect 1.39 to 1.41 | 3,115.4 x 2,228.6 um, 6,942,954 um2, 1.398 | sign-off goals, run 037 at e91abad |
| TopMetal2 | empty, TM2.bR | no shape | own TopMetal2 check, run 037 at e91abad |
| Hand-off SDC against sign-off | 10 ps | 0.9 ps largest difference, both modes at slow and fast | views-ports, run 037 at e91abad |
| Liberty views against flat timing | 20 ps (aim) | 6.9 ps largest difference (setup at `ahb_htrans[1]`, slow) | views-arcs, run 037 at e91abad |

## State

Signed off: release 2.2 (e91abad, runs 036 and 037). On `main` since
then: the metal revision in `ID[15:8]` (RTL, interface, model, benches),
the spare cell clusters and revision pairs of the layout, the outline
held at release 2.2's die, the spare check (`make check-spares`), the
renewed wire-length record and the recovery margin of 1.0 ns (8f7b951).
A clean `make signoff` at 8f7b951 gave SIGNOFF PASS (31 checks, 45.02 GB
at its peak), and every own check passed but the fill bound, which now
fails on a setup path of the front end's interpolator: -0.064 ns with
the fill taken as grounded metal, 0.17 ns without (run 040). Release 2.3
is therefore not released.

Release 2.4 is on the branch `release-2.4` (7c2180d), built in a
separate checkout and not merged: the STATUS[27:24] field (interface,
specification, model, the `records` run, RTL), the ECO stage that makes
it on the spare cells of release 2.3's layout, rebuilt in the same build
from release 2.3's committed netlist, the frozen section of the sign-off
configuration and the base layer check. On the layout before the
recovery margin changed, the ECO took 4 spare flip-flops, 20 spare gates
and 11 spare buffers, flipped one revision pair, added, moved and
resized no cell, and routed 73 nets again with no marker. Sign-off's
frozen, equivalence, gate-level, electrical and slack checks passed on
that layout (1,895 nets rerouted by sign-off's count), as did the base
layer check and the spare check (run 040). `signoff/pending`
holds rows of the project's own: the off-grid pin shapes inside the
kit's single-port SRAM, the Activ fill that lives in the GDS only
(tool limit, run 035; not retried this time), the fill-bound setup
miss of the current layout (-0.064 ns, run 040) and its global-route
overflow (4 tracks at the first route, run 040). `tb/pending` does not
exist.
`.ci/run` passed from a fresh clone of 0df0ac1 with an empty HOME and a
bare environment in 36 min 5 s (run 040).

Open:

- Release 2.3 is not released: the fill bound fails by 0.064 ns on the
  interpolator's setup path (run 040), so the layout needs more setup
  margin; then `make signoff` with every own check, the views,
  `--release` and the kit's DRC with the extra rules must run on one
  clean checkout, and the tag `v2.3` is not set.
- Release 2.4 is on a branch; its make signoff with the frozen section,
  views, `--release`, kit DRC and tag are not done.
- Global routing of the release 2.3 layout overflows by 4 tracks at the
  first route and 1 after repair_design, 0 after the later repairs, at
  the pin gap's mouth and always with free tracks left and a clean
  detailed route; the route check of a CI rehearsal failed on it, and
  `signoff/pending` lists it (`global_route_overflow`). The figure after
  repair moved between 0 and 3 tracks with small changes near the mouth,
  and three changes aimed at the mouth did not make it robust (run 038).
- The database and the DEF hold no Activ fill: the flow's technology LEF
  has no Activ layer, and the fill as fixed cells (database, DEF and GDS
  in agreement) stopped sign-off's LVS, since its extraction empties a
  cell that holds only filler shapes and then finds no extraction file
  for it (run 035). The GDS step draws the squares from the fill stage's
  list, and the own density check reads them in the GDS.
- TopMetal2 is left to the chip, so the kit's global TopMetal2 rule
  (TM2.c, 25%) can only be met at the chip.
- The fill's effect on timing is bounded with the fill taken as grounded
  metal, since sign-off's extraction reads no fill; floating fill was not
  extracted.
- Mutants 103 and 104 of the default draw fail only the bound checkers of
  the four-state runs; 0, 2, 23 and 110 are proved to change no output.
  Of the second draw, 98 is now caught by `reset_overlap`; 7 is proved
  confined to transform stage 6 but not at the transform's outputs; the
  lane proofs for 30 and 91 ended undecided after 20 minutes of pdr;
  103 is proved except at the first edge of a reset (`tests/formal`).
  `make -C tests/formal all` therefore ends with an error on the two
  undecided lane proofs.
- The `spectrum_reads` run, which fails on mutant 98 on its own, is not a
  sign-off run, because sign-off takes at most 12 bench runs; it runs in
  the four-state bench.
- Sign-off's comparison of the synthesized netlist with the RTL rests on
  random cycles for part of its compare points, not on a proof. The
  routed netlist is proved equal to the RTL by the equivalence check.
- The port registers spread over 0.135 ns at slow (release 2.1: 0.030 ns),
  within the 0.3 ns limit about their mean, because the balance leaves the
  ADC and result trees at different points of its 0.1 ns step.
- Power at the workload rose from 352 to 365 mW with the new trunk and
  chains (runs 035, 037); the specification sets no limit.
- The floorplan check judges the transform's stages by the cells that
  carry their names, since synthesis flattens the transform below them.

Flat timing across a hierarchy does not apply: the block is one level.
The kit's extra DRC rules are left out of sign-off runs (`[decks]
extra_rules = false`), as a release run leaves them out above 10,000
cells; they ran to their end outside sign-off (run 036).

## Hand-off views

`make views` rebuilds, from a clean checkout, the GDS with its fill, the
abstract LEF, the netlist, the SPEF and Liberty views at slow and fast,
and the plain SDC of both modes at both corners, and checks the LEF
against the routed layout. The LEF, the Liberty views and the SDC are
committed (`views/`, `constraints/handoff/`), and sign-off holds them to
each rebuild. After a layout change, run `make views views-update` and
commit what changed. The integration notes (`doc/integration.rst`) give
the pins, clock arrivals, supplies, fill, resets and scan chains.

## Use

The test command is

    make test

which runs the sign-off command's lock, design, bench, coverage and mutant
checks (about five minutes). The sign-off command `signoff`, installed on
the machine, is a required tool: it is the project's sign-off, and only
its `SIGNOFF PASS` counts. The tools that synthesize, lay out, simulate
and check equivalence are named, with their versions and the steps they
run, in `tools/README.rst`.

| Command | What it does |
| --- | --- |
| `make gds` | synthesis, floorplan, placement, clock tree, routing and GDS |
| `make views` | hand-off views: GDS, abstract LEF, netlist, SPEF, Liberty (slow, fast), SDC per mode and corner, and the LEF check |
| `make views-update` | copy the rebuilt LEF, Liberty and SDC over the committed ones |
| `make checks` | the project's own checks of the layout (stage balance, fanout, clock arrival with and without the fill bound, clock slew, TopMetal2, four-state reset, scan shift, fill density with Activ and GatPoly, fill timing bound, spare clusters and revision pairs) |
| `make checks-demo` | each own check run once on a bad input, to see it fail |
| `make report-hold-buffers` | every hold buffer traced to its capture pin, launch register and both clock trees |
| `make signoff` | everything from a clean build, then sign-off and the own checks |
| `make ci-flow` | the layout flow and its checks as CI runs them |
| `make bench-four-state` | every bench run in the four-state simulator |
| `make units` | every unit bench, with its bad-input runs expected to fail |
| `make units-four-state` | the same in the four-state simulator |
| `make cases` | regenerate the bench's cases from the reference model |
| `make -C tests/formal all` | the proofs of mutants that no bench run can show (`tests/formal/README.rst`) |

| Folder | Contents |
| --- | --- |
| `doc/` | specification, interface, units, design review, integration notes, release note |
| `rtl/` | SystemVerilog of the block, one module a file |
| `model/` | bit-exact reference model and the case generator |
| `tb/`, `tests/` | top-level testbench and bound checkers, its cases, unit benches, mutant proofs |
| `constraints/` | SDC by mode (`func`, `shift`), hand-off SDC (`handoff/`) |
| `views/` | committed hand-off views: abstract LEF, Liberty at slow and fast |
| `flow/`, `tools/` | layout flow scripts and settings, tool-specific files |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `runs/` | table and records of the runs |

`build/` is never committed.
