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
gives the measured size.

![routed layout](doc/layout.png)

The picture is the routed layout of release 2.0 (runs 026 and 027), with
each lane's logic over its spectrum memory on the south edge.
`doc/placed.png` shows the same layout after placement.

## Releases

Release 2.0 (three lanes) is commit 415f141 (tag `v2.0`), described with
release 1.0 (one lane, tag `v1.0`, commit 20d15f7) in the release note
(`doc/release.rst`). The 2.0 layout comes from the flow of commits
6c69d9f and afb854d (run 026), unchanged at 415f141. Its figures come
from the sign-off of that layout at 6c69d9f (run 027) and were repeated
exactly by `make signoff`, `make views` and
`signoff run signoff/ofdr.toml --release` on a clean checkout of 415f141
(run 028), all three passing, the last alone on the machine in 28 min
37 s with about 41 GB at its peak. Commits after 415f141 change only run
records, this README and the documents, none of which a build reads.

| Figure | Release 1.0 (one lane) | Release 2.0 (three lanes) |
| --- | --- | --- |
| SRAM macros | 6; run 023 at 20d15f7 | 8; run 023 at a58adfa |
| Cells synthesized (front end, buffer, transform, lanes, results, host, top) | 99,659 (27,347, 999, 36,374, 31,758, 2,032, 925, 224); run 023 at 20d15f7 | 163,575 (27,506, 1,030, 36,326, 31,696 + 31,604 + 31,729, 2,316, 1,121, 247); run 023 at a58adfa |
| Cells routed (same units; added by the flow) | 118,125 (27,196, 1,198, 37,194, 31,357, 1,935, 976; 18,269); run 017 at 20d15f7 | 193,798 (27,192, 1,251, 37,111, 31,318 + 31,238 + 31,331, 2,153, 1,280; 30,924); run 027 at 6c69d9f |
| Die | 2,533.6 x 1,812.8 um, 4.59 mm2; run 016 at 90e7bcf | 3,115.4 x 2,228.6 um, 6.94 mm2; run 027 at 6c69d9f |
| Power at the workload, typical | 238 mW; run 016 at 90e7bcf | 364 mW; run 027 at 6c69d9f |
| Setup, hold (worst of both modes and three corners) | +0.317 ns, +0.109 ns; run 016 at 90e7bcf | +0.285 ns, +0.095 ns; run 027 at 6c69d9f |
| Clock insertion, slow (sign-off mean; latest register) | 2.352 ns; 2.416 ns; run 016 at 90e7bcf, run 017 at 20d15f7 | 2.508 ns; 2.567 ns; run 027 at 6c69d9f |
| Static IR drop, VDD and VSS | 0.38%, 0.04%; run 016 at 90e7bcf | 0.12%, 0.98%; run 027 at 6c69d9f |

## Targets and results

Release 2.0. The limits are the specification's (`signoff/ofdr.limits.toml`).

| Target | Limit | Result | Run, commit |
| --- | --- | --- | --- |
| Results bit-exact to the model | every word | 10 of 10 bench runs pass, every lane carrying gates | sign-off bench, run 027 at 6c69d9f, run 028 at 415f141 |
| Throughput | 1,024 cycles a sweep | 1,024 | bench `workload`, run 027 at 6c69d9f, run 028 at 415f141 |
| Latency, commit to trailer | at most 2,200, equal in every run | 2,160 in every run | sign-off bench, run 027 at 6c69d9f, run 028 at 415f141 |
| Lane hand-over to the stream | at most 5 edges | 4 edges, all three lanes finishing in one sweep | sign-off bench, run 027 at 6c69d9f, run 028 at 415f141 |
| Coverage | 90% lines and branches | 99.4% lines, 99.3% branches | sign-off coverage, run 027 at 6c69d9f, run 028 at 415f141 |
| Mutants | 26 of 30, 14 of 20 control | 27 of 30, 17 of 20 (release 1.0: 28, 19) | sign-off mutants, run 027 at 6c69d9f, run 028 at 415f141 |
| Compute clock, slow corner, 5% OCV | 7.692 ns, 0.25 ns uncertainty | setup +0.285 ns, hold +0.095 ns, worst of both modes at slow, typical and fast | sign-off slack, run 027 at 6c69d9f, run 028 at 415f141 |
| Clock insertion, slow corner | at most 2.7 ns | 2.508 ns mean (sign-off), 2.567 ns latest register (own check) | run 027 at 6c69d9f, run 028 at 415f141 |
| Port registers about their mean | 0.3 ns | 0.065 ns (clk), 0.003 ns (hclk) at slow | sign-off clocks, run 027 at 6c69d9f, run 028 at 415f141 |
| Static IR drop | 3% per rail | 0.12% VDD, 0.98% (11.8 mV) VSS | sign-off ir, run 027 at 6c69d9f, run 028 at 415f141 |
| Power at the workload, typical | none | 364 mW | sign-off power, run 027 at 6c69d9f, run 028 at 415f141 |
| Stage balance, transform and each lane | 1.5 ns | 1.018 ns largest gap | own stage check, run 026 at 6c69d9f, run 028 at 415f141 |
| Datapath fanout, routed | 24 sinks | 16 | own fanout check, run 026 at 6c69d9f, run 028 at 415f141 |
| Global routing | no overflow | 0 at the first route and after every repair | route check, run 026 at 6c69d9f, run 028 at 415f141 |
| Lanes over their memories | each lane's logic above its memory | median cell of every lane over its memory | floorplan check, run 026 at 6c69d9f, run 028 at 415f141 |
| Routed hold target | set from measured correlation | 0.02 ns on sign-off-scaled parasitics, which match sign-off within 0.6 ps; 2,178 hold buffers | run 026 at 6c69d9f, run 027 at 6c69d9f |
| DRC, LVS | no marker | 0 DRC markers (main rules), LVS clean, 0 router markers | sign-off decks, run 027 at 6c69d9f, run 028 at 415f141 |
| Die | 7,000,000 um2, aspect 1.39 to 1.41 | 3,115.4 x 2,228.6 um, 6,942,954 um2, 1.398 | sign-off goals, run 027 at 6c69d9f, run 028 at 415f141 |
| Starting utilization | 63% | 62.8% | floorplan check, run 026 at 6c69d9f, run 028 at 415f141 |
| TopMetal2 | empty, TM2.bR | no shape | own TopMetal2 check, run 027 at 6c69d9f, run 028 at 415f141 |
| Hand-off SDC against sign-off | 10 ps | 0.6 ps largest port-slack difference | views-ports, run 027 at 6c69d9f |
| Liberty views against flat timing | 20 ps (aim) | 8.0 ps largest arc difference | views-arcs, run 027 at 6c69d9f |

## State

Signed off: release 2.0. `make signoff` from a clean checkout of 415f141
gave SIGNOFF PASS (31 checks) with every own check passing, `make views`
rebuilt and checked every view, and `--release` gave SIGNOFF PASS
(run 028). No sign-off check fails. `signoff/pending` holds three rows
of the project's own, for the kit's DRC run outside sign-off (run 025):
the density rules that fail without metal fill, the off-grid pin shapes
inside the kit's single-port SRAM, and the extra rules that did not end
on the whole layout. `tb/pending` does not exist. Every sign-off and own-check figure in the tables above came out
the same in run 028. The views' comparisons of run 027 hold for its
views, which the rebuild of run 028 reproduced unchanged.

Open:

- The mutant run catches one mutant fewer overall and two fewer in
  control logic than release 1.0. The six survivors are argued in
  `tb/README.rst`; one is a real hazard that the kit's SRAM model cannot
  show (the spectrum port's collision hold).
- The kit's extra DRC rules ran once outside sign-off, on the first
  three-lane layout (run 025): 235 of 272 rules ended without a marker
  before the run was stopped at 3 h 30 min; the slit rules and seven
  rules on layers the GDS does not hold did not end on the whole layout.
- The block holds no metal fill, so the kit's density rules fail on
  every metal layer (147 markers in 11 rules, run 025); the chip must
  fill the merged GDS. The kit's single-port SRAM has eight Metal1 pin
  shapes 1 nm off grid inside its own cell (run 025). Sign-off does not
  look inside the SRAMs.
- The fanout clones are proved by the equivalence run only after a script
  folds each onto its original, having checked that it has the same cell
  and the same sources.
- Sign-off's comparison of the synthesized netlist with the RTL rests
  on 20,000 random cycles for 3,112 of its 88,236 compare points (among
  them the transform's twiddle multipliers), not on a proof (run 027).
- The lanes are fenced over their memories only in global placement, and
  the floorplan check measures each lane's median cell.

Flat timing across a hierarchy does not apply: the block is one level.
The kit's extra DRC rules are left out of sign-off runs (`[decks]
extra_rules = false`), as a release run leaves them out above 10,000
cells; the main, back-end and well rules run.

## Hand-off views

`make views` rebuilds, from a clean checkout, the GDS, the abstract LEF,
the netlist, the SPEF and Liberty views at slow and fast, and the plain
SDC of both modes at both corners, and checks the LEF against the routed
layout. The LEF, the Liberty views and the SDC are committed (`views/`,
`constraints/handoff/`), and sign-off holds them to each rebuild. After a
layout change, run `make views views-update` and commit what changed. The
integration notes (`doc/integration.rst`) give the pins, clock arrivals,
supplies, resets and scan chains.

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
| `make checks` | the project's own checks of the layout (stage balance, fanout, clock arrival and slew, TopMetal2, four-state reset, scan shift) |
| `make checks-demo` | each own check run once on a bad input, to see it fail |
| `make signoff` | everything from a clean build, then sign-off and the own checks |
| `make ci-flow` | the layout flow and its checks as CI runs them |
| `make bench-four-state` | every bench run in the four-state simulator |
| `make units` | every unit bench, with its bad-input runs expected to fail |
| `make units-four-state` | the same in the four-state simulator |
| `make cases` | regenerate the bench's cases from the reference model |

| Folder | Contents |
| --- | --- |
| `doc/` | specification, interface, units, design review, integration notes, release note |
| `rtl/` | SystemVerilog of the block, one module a file |
| `model/` | bit-exact reference model and the case generator |
| `tb/`, `tests/` | top-level testbench, its cases, unit benches |
| `constraints/` | SDC by mode (`func`, `shift`), hand-off SDC (`handoff/`) |
| `views/` | committed hand-off views: abstract LEF, Liberty at slow and fast |
| `flow/`, `tools/` | layout flow scripts and settings, tool-specific files |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `runs/` | table and records of the runs |

`build/` is never committed.
