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
gives the measured size. The block carries its own fill on Activ and on
Metal1 to TopMetal1, so the chip's fill, Activ and GatPoly included, must
keep out of its outline on those layers; TopMetal2 is left to the chip
(integration notes, Fill).

![routed layout](doc/layout.png)

The picture is the routed layout of release 2.1 (run 031), drawn without
the supply grid and the metal fill, with each lane's logic over its
spectrum memory on the south edge. `doc/placed.png` shows the same layout
after placement.

## Releases

Release 2.1 is commit 084dd00 (tag `v2.1`), described with release 2.0
(commit 415f141, tag `v2.0`) in the release note (`doc/release.rst`).
Its layout comes from the flow of commit e902719 (runs 031 and 032),
unchanged at 084dd00. Its sign-off figures come from `make signoff` on a clean checkout
of 084dd00 (run 032), and `signoff run signoff/ofdr.toml --release` on the
same checkout gave SIGNOFF PASS (31 checks) alone on the machine in 33 min 15 s with
43.5 GB (41.5 GiB) at its peak (run 032). Commits after 084dd00 change only run
records, this README and the documents, none of which a build reads.

| Figure | Release 2.0 | Release 2.1 |
| --- | --- | --- |
| Metal density, drawn and fill (Metal1, Metal2 to Metal5, TopMetal1) | 29.5%, 9.0 to 15.8%, 15.5%, no fill; run 025 at 87e1972 | 47.3%, 38.2 to 52.3%, 44.1%; run 032 at 084dd00 |
| Setup, hold (worst of both modes and three corners) | +0.285 ns, +0.095 ns; run 027 at 6c69d9f | +0.257 ns, +0.048 ns; run 032 at 084dd00 |
| Clock insertion, slow (sign-off mean) | 2.508 ns; run 027 at 6c69d9f | 2.449 ns; run 032 at 084dd00 |
| Static IR drop, VDD and VSS | 0.12%, 0.98%; run 027 at 6c69d9f | 0.11%, 0.10%; run 032 at 084dd00 |
| Power at the workload, typical | 364 mW; run 027 at 6c69d9f | 352 mW; run 032 at 084dd00 |
| Kit DRC with the extra rules | 235 of 272 extra rules ended, 0 markers; density 147 markers; run 025 on run 024's GDS | all 272 extra rules ended; 912 fill-spacing markers (fixed in the flow after the run; the own spacing check finds none on the release GDS), AFil.g (Activ 34.94%), TM2.c (chip), SRAM off-grid pins; run 030 on the layout of cd42dd1 |
| Mutants, all and control (default draw; second draw) | 27 of 30, 17 of 20; 27, 17; run 027 at 6c69d9f and the testbench notes | 27 of 30, 17 of 20; 28, 17; run 032 at 084dd00, second draw at 473247e |
| Sign-off `--release`, time and peak memory, alone | 28 min 37 s, about 41 GB; run 028 at 415f141 | 33 min 15 s, 43.5 GB (41.5 GiB); run 032 at 084dd00 |

## Targets and results

Release 2.1. The limits are the specification's (`signoff/ofdr.limits.toml`).

| Target | Limit | Result | Run, commit |
| --- | --- | --- | --- |
| Results bit-exact to the model | every word | 12 of 12 bench runs pass, every lane carrying gates | sign-off bench, run 032 at 084dd00 |
| Throughput | 1,024 cycles a sweep | 1,024 | bench `workload`, run 032 at 084dd00 |
| Latency, commit to trailer | at most 2,200, equal in every run | 2,160 in every run | sign-off bench, run 032 at 084dd00 |
| Lane hand-over to the stream | at most 5 edges | 2 to 4 edges, all three lanes finishing in one sweep | sign-off bench, run 032 at 084dd00 |
| Coverage | 90% lines and branches | 99.4% lines, 99.5% branches | sign-off coverage, run 032 at 084dd00 |
| Mutants | 26 of 30, 14 of 20 control | 27 of 30, 17 of 20; of the six survivors, 0, 2, 23 and 110 are proved to change no output and 103 and 104 fail the bound checkers of the four-state runs | sign-off mutants, run 032 at 084dd00 |
| Compute clock, slow corner, 5% OCV | 7.692 ns, 0.25 ns uncertainty | setup +0.257 ns, hold +0.048 ns, worst of both modes at slow, typical and fast | sign-off slack, run 032 at 084dd00 |
| The same with the fill taken as grounded metal | no negative slack | setup +0.139 ns (slow), hold +0.043 ns (fast) | own fill check, run 032 at 084dd00 |
| Clock insertion, slow corner | at most 2.7 ns | 2.449 ns mean (sign-off), 2.522 ns mean with the fill bound; latest register 2.593 ns (own check), 2.733 ns with the fill bound | own checks and sign-off, run 032 at 084dd00 |
| Port registers about their mean | 0.3 ns | 0.170 ns (clk), 0.002 ns (hclk) at slow | sign-off clocks, run 032 at 084dd00 |
| Static IR drop | 3% per rail | 0.11% VDD, 0.10% VSS | sign-off ir, run 032 at 084dd00 |
| Power at the workload, typical | none | 352 mW | sign-off power, run 032 at 084dd00 |
| Stage balance, transform and each lane | 1.5 ns | 0.849 ns largest gap | own stage check, run 032 at 084dd00 |
| Datapath fanout, routed | 24 sinks | 8 | own fanout check, run 032 at 084dd00 |
| Global routing | no overflow | 0 at the first route and after every repair | route figures of run 031 at cd42dd1 and of the release build, run 032 at 084dd00 |
| Lanes over their memories | each lane's logic above its memory | median cell of every lane over its memory | floorplan check, run 031 at cd42dd1 (CI rehearsal at b77e93f, same placement) |
| Metal density | kit's rules, Metal1 to TopMetal1 | 38.2 to 52.3% (Metal1 to Metal5), 44.1% (TopMetal1), every 800 um window 32.2 to 58.3%, no fill pair under the filler space; sign-off's density rules pass on every metal layer | own density check and sign-off density configuration, run 032 at 084dd00 |
| DRC, LVS | no marker | 0 DRC markers (main rules, with the fill), LVS clean, 0 router markers | sign-off decks, run 032 at 084dd00 |
| Die | 6,950,000 um2, aspect 1.39 to 1.41 | 3,115.4 x 2,228.6 um, 6,942,954 um2, 1.398 | sign-off goals, run 032 at 084dd00 |
| Starting utilization | 63% | 62.8% | floorplan check, run 031 at cd42dd1 |
| TopMetal2 | empty, TM2.bR | no shape | own TopMetal2 check, run 032 at 084dd00 |
| Hand-off SDC against sign-off | 10 ps | not repeated on the 2.1 layout (release 2.0: 0.6 ps) | views-ports, run 027 at 6c69d9f |
| Liberty views against flat timing | 20 ps (aim) | not repeated on the 2.1 layout (release 2.0: 8.0 ps) | views-arcs, run 027 at 6c69d9f |

## State

Signed off: release 2.1. On a clean checkout of 084dd00, `make signoff`
gave SIGNOFF PASS (31 checks) with every own check passing, and `--release` gave
SIGNOFF PASS (31 checks) (run 032). Its `make signoff` rebuilt and checked every
view. The first `make signoff`, at e902719, failed only sign-off's
record check, because the power and the wire length had moved with the
new layout; the two figures were renewed with `--record` (run 032).
`signoff/pending` holds two rows of the project's own, for the kit's DRC
run outside sign-off (run 030): the global Activ density of 34.94%
against the kit's 35% (the block has no Activ fill), and the off-grid
pin shapes inside the kit's single-port SRAM. `tb/pending` does not
exist. A rehearsal of CI from a fresh clone with an empty HOME (the test
command, the unit benches, the flow through the route check and the
final stage, the equivalence check and the floorplan check) passed at
b77e93f in 26 min; its sign-off slack and early steps were not rehearsed
there, and the slack check passed in both release runs.

Open:

- The kit's extra DRC rules ran to their end on the whole filled layout
  (run 030), but on the GDS before the fill spacing fix: their 912
  MnFil.b and TM1Fil.b markers led to the fix, and on the release GDS
  only the project's own spacing check ran, which counted exactly those
  markers before and none after.
- The global Activ density is 34.94% against 35% (AFil.g). No Activ fill
  was tried.
- TopMetal2 is left to the chip, so the kit's global TopMetal2 rule
  (TM2.c, 25%) can only be met at the chip. Sign-off's own density check
  from the second configuration (`signoff/ofdr_density.toml`): every metal rule passes, and AFil.g and TM2.c fail (run 032).
- The fill's effect on timing is bounded with the fill taken as grounded
  metal, since sign-off's extraction reads no fill: setup +0.139 ns and
  hold +0.043 ns then, and the mean insertion 2.522 ns. The latest
  register's clock is 2.734 ns with that bound, over 2.7 ns, which the
  specification applies to the mean insertion that sign-off reports.
- Mutants 103 and 104 of the default draw fail only the bound checkers of
  the four-state runs, which sign-off's bench may not hold, so sign-off
  still counts them as survivors; 0, 2, 23 and 110 are proved to change
  no output (`tests/formal`). Of the second draw, 7, 30, 91 and 98 survive
  without a proof or a catching run, and 103 is proved except at the first
  edge of a reset.
- The hand-off views' port and arc comparisons with sign-off were not
  repeated on the 2.1 layout.
- Hold buffers rose to 3,261 (release 2.0: 2,178).
- Sign-off's comparison of the synthesized netlist with the RTL rests on
  20,000 random cycles for 3,109 of its 88,256 compare points (among them
  the transform's twiddle multipliers), not on a proof (run 032). The
  routed netlist is proved equal to the RTL by the equivalence check.
- The lanes and the results unit are fenced only during global
  placement, and the floorplan check measures each lane's median cell.

Flat timing across a hierarchy does not apply: the block is one level.
The kit's extra DRC rules are left out of sign-off runs (`[decks]
extra_rules = false`), as a release run leaves them out above 10,000
cells; the main, back-end and well rules run.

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
| `make checks` | the project's own checks of the layout (stage balance, fanout, clock arrival and slew, TopMetal2, four-state reset, scan shift, fill density, fill timing bound) |
| `make checks-demo` | each own check run once on a bad input, to see it fail |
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
