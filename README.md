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
reads spectra and status over AHB-Lite. The block has the specified three
lanes (`LANES` = 3) and eight SRAM macros; the specification's Sizing
section gives the measured size. Its base layers carry 94 clusters of
spare cells and a metal revision in `ID[15:8]`, so that a late change of
function can be made in the metal layers alone (specification, Spare
cells and metal revision). Release 2.4 is such a change: STATUS[27:24]
reads the record-drop count of the last accepted record, and the metal
revision reads 1 (specification, Metal-only changes). The block carries
its own fill on Activ and on Metal1 to TopMetal1, so the chip's fill,
Activ and GatPoly included, must keep out of its outline on those layers;
TopMetal2 is left to the chip (integration notes, Fill).

![routed layout](doc/layout.png)

The picture is the routed layout of release 2.4 (run 044), drawn without
the supply grid and the metal fill, with each lane's logic over its
spectrum memory on the south edge. `doc/placed.png` shows release 2.3's
layout after placement (run 043), which release 2.4 keeps.

## Releases

| Release | Commit | What it holds |
| --- | --- | --- |
| 2.2 | e91abad | the specified block (runs 036, 037) |
| 2.3 | 5da40e9 | release 2.2's RTL, 94 spare cell clusters and a metal revision in the base layers, no net over 300 um after placement (runs 041, 043) |
| 2.4 | 7761104 | STATUS[27:24] and metal revision 1, made in the metal layers of release 2.3's layout on its spare cells (runs 042, 044) |

Each release was built by `make signoff` on a clean checkout of its
commit, with the release bars in the same sign-off run, and gave SIGNOFF
PASS with every own check passing. The kit's whole DRC with its extra
rules ran to its end on each release's GDS, for release 2.3 on a
rebuild of its commit (run 046). The release note
(`doc/release.rst`) lists what each release holds and its known limits.

| Figure | Release 2.2 (e91abad) | Release 2.3 (5da40e9) | Release 2.4 (7761104) |
| --- | --- | --- | --- |
| Cells, synthesis | 163,575; run 037 | 163,584 with the 16 revision tie cells; run 043 | 163,952 from the new RTL, which sign-off compares with the layout; run 044 |
| Placed cells, spares apart | 190,032; run 037 | 191,986 and 2,726 spare cells in 94 clusters; run 043 | release 2.3's cells, 41 spares now used; run 044 |
| Cell area, utilization | 3.387 mm2, not recorded; run 037 | 3.385 mm2, 66.7%; run 043 | 3.385 mm2, 66.7% (release 2.3's cells); run 044 |
| Setup, hold (sign-off, worst mode and corner) | +0.294 ns, +0.085 ns; run 037 | +0.195 ns, +0.106 ns; run 043 | +0.196 ns, +0.106 ns; run 044 |
| Setup (slow), hold (fast), fill as grounded metal | +0.210 ns, +0.089 ns; run 037 | +0.011 ns, +0.107 ns; run 043 | +0.012 ns, +0.107 ns; run 044 |
| Insertion at slow, mean and latest register | 2.266 ns, 2.424 ns; run 037 | 2.300 ns, 2.481 ns; run 043 | 2.300 ns, 2.481 ns; run 044 |
| The same with the fill bound | 2.327 ns, 2.474 ns; run 037 | 2.368 ns, 2.532 ns; run 043 | 2.367 ns, 2.531 ns; run 044 |
| Static IR drop, VDD and VSS | 0.103%, 0.089%; run 037 | 0.182%, 0.096%; run 043 | 0.182%, 0.096%; run 044 |
| Power at the workload, typical | 365 mW; run 037 | 356.0 mW; run 043 | 356.0 mW; run 044 |
| DRC, LVS (sign-off decks) | 0 markers, clean (404,848 instances); run 037 | 0 markers, clean (409,073 instances); run 043 | 0 markers, clean (409,073 instances); run 044 |
| Kit DRC with the extra rules | TM2.c and the SRAM's off-grid pins only; run 036 | all 48 jobs and 272 extra rules ended: only TM2.c and the SRAM's 2,048 off-grid pins, on the GDS of a rebuild of 5da40e9; run 046 (run 043 ended 43 of the 48 jobs) | all 48 jobs and 272 extra rules ended: only TM2.c and the SRAM's 2,048 off-grid pins; run 044 |
| Global-route overflow: first route, after repair_design, after the later repairs | 0, 0, 0 tracks; run 037 | 2, 2, 1 tracks (pending); runs 041, 043 | release 2.3's routes; the change's incremental route left 10 tracks after its first pass and stored no congestion after its rerouting passes; run 044 |
| Frozen against release 2.3: cells added, removed, resized, moved; nets rerouted | does not apply | does not apply | 0, 0, 0, 0; 91 nets rerouted; run 044 |
| Equivalence of the final netlist | with the RTL; run 037 | with the RTL; run 043 | with the resynthesized new RTL, passed (28,852 registers, 99 outputs, 2,432 macro inputs); run 044 |
| Coverage, lines and branches | 99.4%, 99.5%; run 037 | 99.43%, 99.52%; run 043 | 99.43%, 99.52%; run 044 |
| Mutants, default draw | 27 of 30, 17 of 20; run 037 | 27 of 30, 17 of 20; run 043 | 27 of 30, 17 of 20; run 044 |
| `make signoff`: time | 51 min 34 s; run 037 | 67 min 24 s, held 62 min 37 s more before sign-off; run 043 | 1 h 31 min 41 s, held 36 min 31 s more before sign-off; run 044 |
| `make signoff`: peak of the sign-off tree, cores given to sign-off | 44.65 GB (41.6 GiB), sign-off's default; run 037 | 37.15 GB (34.6 GiB), `-j 6`; run 043 | 38.47 GB (35.8 GiB), `-j 4`; run 044 |

The peaks are the summed resident memory of the sign-off command's
process tree, sampled every 5 s. `make signoff` gives sign-off 4 cores:
a whole release 2.4 run on its development layout reached 38.59 GB
(35.9 GiB) with 4 (run 042), and release 2.3's reached 37.15 GB with 6,
without the frozen check's second layout. Sign-off's `--only
frozen,equiv` alone took 5 min 21 s and reached 8.3 GB (run 042).

## Targets and results

Release 2.4, the current release, at 7761104. The
limits are the specification's (`signoff/ofdr.limits.toml`).

| Target | Limit | Result | Run |
| --- | --- | --- | --- |
| Results bit-exact to the model | every word | 12 of 12 bench runs pass on the RTL and on the routed netlist, every lane carrying gates | sign-off bench and gate-level runs, run 044 at 7761104 |
| STATUS[27:24] after dropped records | the interface's value | the `records` run passes; it fails on release 2.3's RTL, and on each of four listed faults | sign-off bench, `make bench-faults`, run 044 at 7761104 |
| Throughput | 1,024 cycles a sweep | 1,024 | bench `workload`, run 044 at 7761104 |
| Latency, commit to trailer | at most 2,200, equal in every run | 2,160 in every run | sign-off bench, run 044 at 7761104 |
| Lane hand-over to the stream | at most 5 edges | 2 to 4 edges | sign-off bench, run 044 at 7761104 |
| Coverage | 90% lines and branches | 99.43%, 99.52% | sign-off coverage, run 044 at 7761104 |
| Mutants | 26 of 30, 14 of 20 control | 27 of 30, 17 of 20 | sign-off mutants, run 044 at 7761104 |
| Compute clock, slow corner, 5% OCV | 7.692 ns, 0.25 ns uncertainty | setup +0.196 ns, hold +0.106 ns, worst of both modes at slow, typical and fast | sign-off slack, run 044 at 7761104 |
| The same with the fill taken as grounded metal | no negative slack | setup +0.012 ns (slow), hold +0.107 ns (fast) | own fill check, run 044 at 7761104 |
| Clock of every `clk` register, slow corner | at most 2.7 ns | latest register 2.481 ns on sign-off's parasitics, 2.531 ns with the fill bound; mean 2.300 ns (sign-off) | own clock check and sign-off, run 044 at 7761104 |
| Port registers about their mean | 0.3 ns | 0.150 ns (clk), 0.003 ns (hclk) at slow | sign-off clocks, run 044 at 7761104 |
| Static IR drop | 3% per rail | 0.182%, 0.096% | sign-off ir, run 044 at 7761104 |
| Power at the workload, typical | none | 356.0 mW | sign-off power, run 044 at 7761104 |
| Stage balance, transform and each lane | 1.5 ns | 0.900 ns largest gap | own stage check, run 044 at 7761104 |
| Datapath fanout, routed | 24 sinks | 16 sinks (direct fanout of a flip-flop 8) | own fanout check, run 044 at 7761104 |
| Global routing | no overflow | release 2.3's routes: 2 tracks at the first route and after repair_design, 1 after the later repairs, at the pin gap's mouth (pending, and the route check fails on any route above these figures) | route check, run 045 at 097417d |
| Every unit in its floorplan region | at most 5% of a unit's cells outside | checked in CI on release 2.3's placement | floorplan check, run 044 at 7761104 |
| Density | kit's rules, Activ, GatPoly, Metal1 to TopMetal1; Activ at least 35.5% | every rule of the own density check passes, the fill refilled round the change | own density check, run 044 at 7761104 |
| DRC, LVS | no marker | 0 markers, clean (409,073 instances), 0 router markers | sign-off decks, run 044 at 7761104 |
| Kit DRC with the extra rules | only TM2.c and the SRAM's off-grid pins | all 48 jobs and 272 extra rules ended: only TM2.c and the SRAM's 2,048 off-grid pins | kit DRC on the GDS of 7761104, run 044 at 7761104 |
| Metal-only change | no cell added, removed, resized or moved | 0, 0, 0, 0; 91 nets rerouted | sign-off frozen, own base layer check, run 044 at 7761104 |
| Activ fill in the database, DEF and GDS | the same squares in all three | GDS only: 10,967 squares in the GDS, none in the database or DEF (tool limit, see Open and `signoff/pending`); the cell form, tried again with sign-off 1.6d, still stops its LVS | run 035 at e91abad, run 043 at 5da40e9, run 045 (scratch clone of ab26569) |
| Die | 6,950,000 um2, aspect 1.39 to 1.41 | 3,115.4 x 2,228.6 um, 6,942,954 um2, 1.398 | sign-off goals, run 044 at 7761104 |
| TopMetal2 | empty, TM2.bR | no shape | own TopMetal2 check, run 044 at 7761104 |
| Hand-off SDC against sign-off | 10 ps | 0.7 ps largest difference, both modes at slow and fast | views-ports, run 044 at 7761104 |
| Liberty views against flat timing | 20 ps (aim) | 8.9 ps largest difference (setup at `ahb_htrans[1]`, slow) | views-arcs, run 044 at 7761104 |

## State

Signed off: release 2.3 at 5da40e9 (run 043) and release 2.4 at 7761104
(run 044), each by `make signoff` on a clean checkout with the release
bars, SIGNOFF PASS and every own check passing, and release 2.2 at
e91abad (runs 036, 037). The kit's whole DRC with its extra rules ran
to its end on the GDS of release 2.4 (run 044) and of a rebuild of
release 2.3 (run 046), with markers only of TM2.c and the SRAM's
off-grid pins.
`.ci/run` passed from a fresh clone of 7761104 with an empty HOME in
47 min 46 s (run 044). Commit c551868 then let `.ci/run` install xz, git and z3 where they
are missing; of that version only the package steps and the test
command were run again, from a fresh clone with an empty HOME.
Later commits change no RTL, constraint or layout script. The route
check now holds each global route to the figures of its pending row,
and it passed on release 2.4's layout rebuilt at 097417d, whose views
equal the committed ones. The integration notes give the figures of
that rebuild and of run 044 (run 045). `.ci/run` passed whole from a
fresh clone of 8e9b46d with an empty HOME in 63 min 23 s, while the
kit's DRC ran on the same machine (run 045), and from a fresh clone of
c5b0961 in 72 min 20 s (run 047). The commits after 8e9b46d change only
documents and the reasons of pending rows, and those after c5b0961 only
run records and this file.

Release 2.4 is made from release 2.3's layout in the same build: the
layout stages run on release 2.3's committed synthesized netlist, and
the metal-only change then takes 41 of the spare cells (4 flip-flops, 13
NAND2, 4 AND-OR, 1 NOR2, 19 buffers), moves the revision's bit 0 to its
tie-high cell, and routes 88 nets again (specification, Metal-only
changes; run 042). Sign-off's frozen check holds it to release 2.3's
base layers, placement, pins, outline and ports, and the project's base
layer check compares the two GDS files below Metal1.

`signoff/pending` holds rows of the project's own: the off-grid pin
shapes inside the kit's single-port SRAM, the Activ fill that lives in
the GDS only (tool limit, run 035) and the global-route overflow at the
pin gap's mouth. `tb/pending` does not exist.

Open:

- The fill-bound setup of release 2.3's layout is +0.011 ns (run 043),
  positive but short of release 2.2's +0.210 ns, which was the aim. Three
  attempts at the cause (run 041) reached +0.011, +0.013 and -0.389 ns.
  Two things limit it: the routed setup repair stops at memory read paths
  whose only driver is the memory's pin (0.169 ns before the fix, 0.198
  ns after), and global placement splits the interpolator's sum across
  the die, leaving datapath nets of 250 to 1,036 um that the fill slows.
  Release 2.4's change keeps these paths as they are (fill-bound setup
  +0.012 ns, run 044).
- The metal-only change is not yet in the form that the requirements
  give an ECO. They keep the frozen design's RTL and scripts as they are,
  carry any RTL or test change as a patch in `eco/` that make applies to
  a copy, give the ECO its own sign-off configuration with the same
  limits, a `[frozen]` table and its own targets, and leave netlists out
  of the repository. Here `rtl/` and the testbench hold release 2.4, the
  base layout is rebuilt from a committed synthesized netlist of release
  2.3 (`flow/base/ofdr_release_2_3.v.xz`), and `[frozen]` stands in the
  block's one sign-off configuration.
- Global routing of release 2.3's layout, which release 2.4 keeps,
  overflows by 2 tracks at the first route and after repair_design and
  by 1 after the later repairs, at the pin gap's mouth, with free tracks
  left and a clean detailed route (`signoff/pending`,
  `global_route_overflow`, whose figures the route check holds each
  route to). Release 2.2 had none. Three changes aimed at
  the mouth did not make it robust (run 038), and the long-wire repair
  of run 041 moved it from 4, 1 and 0 tracks to 2, 2 and 1.
- The database and the DEF hold no Activ fill: the flow's technology LEF
  has no Activ layer, and the fill as fixed cells stopped sign-off's LVS,
  since its extraction empties a cell that holds only filler shapes and
  then finds no extraction file for it (run 035). The GDS step draws the
  squares from the fill stage's list, and the own density check reads
  them in the GDS. Tried again with sign-off 1.6d, the cell form
  stopped its LVS the same way (run 045).
- `.ci/run` takes 47 to 72 minutes (runs 044, 045, 047), well inside
  the 180-minute limit but above the 30 minutes aimed at. Its time was
  not broken down by step.
- TopMetal2 is left to the chip, so the kit's global TopMetal2 rule
  (TM2.c, 25%) can only be met at the chip.
- The fill's effect on timing is bounded with the fill taken as grounded
  metal, since sign-off's extraction reads no fill; floating fill was not
  extracted.
- Mutants 103 and 104 of the default draw fail only the bound checkers of
  the four-state runs; 0, 2, 23 and 110 are proved to change no output.
  Of the second draw, 98 is caught by `reset_overlap`; 7 is proved
  confined to transform stage 6 but not at the transform's outputs; the
  lane proofs for 30 and 91 ended undecided after 20 minutes of pdr;
  103 is proved except at the first edge of a reset (`tests/formal`).
  `make -C tests/formal all` therefore ends with an error on the two
  undecided lane proofs.
- No mutant of sign-off's draw lands on the STATUS[27:24] logic. Four
  listed faults of it (`make bench-faults`, run in CI) each fail the
  `records` run at a STATUS read. A lost reset of `status_rdrop` is
  caught only where the bench starts from a random state.
- The `spectrum_reads` run, which fails on mutant 98 on its own, is not a
  sign-off run, because sign-off takes at most 12 bench runs; it runs in
  the four-state bench.
- Sign-off's comparison of the synthesized netlist with the RTL rests on
  random cycles for part of its compare points, not on a proof. The
  routed netlist is proved equal to the RTL by the equivalence check.
- The floorplan check judges the transform's stages by the cells that
  carry their names, since synthesis flattens the transform below them.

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
| `make gds` | release 2.3's layout from the committed base netlist (floorplan, placement, clock tree, routing, fill), then release 2.4's metal-only change on it, and both GDS files |
| `make base-netlist` | write `flow/base/ofdr_release_2_3.v.xz` from a named build of the release 2.3 commit (`BASE_BUILD`, `BASE_COMMIT`) |
| `make views` | hand-off views: GDS, abstract LEF, netlist, SPEF, Liberty (slow, fast), SDC per mode and corner, and the LEF check |
| `make views-update` | copy the rebuilt LEF, Liberty and SDC over the committed ones |
| `make checks` | the project's own checks of the layout (stage balance, fanout, clock arrival with and without the fill bound, clock slew, TopMetal2, four-state reset, scan shift, fill density with Activ and GatPoly, fill timing bound, spare clusters and revision pairs, base layers of the change against release 2.3's GDS) |
| `make checks-demo` | each own check run once on a bad input, to see it fail |
| `make report-hold-buffers` | every hold buffer traced to its capture pin, launch register and both clock trees |
| `make signoff` | everything from a clean build, then sign-off (4 cores, `SIGNOFF_JOBS`; `SIGNOFF_FLAGS=--release` adds the release bars) and the own checks |
| `make ci-flow` | the layout flow and its checks as CI runs them |
| `make bench-four-state` | every bench run in the four-state simulator |
| `make bench-faults` | four listed faults of STATUS[27:24], each of which must fail the `records` run |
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
