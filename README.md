# yaounde-ofdr

The OFDR interrogator DSP of a fibre-sensing SoC, hardened as one macro
(`ofdr`) on IHP SG13G2 at 130 MHz. Each `clk` cycle the ADC macro sends the
beat signal and the auxiliary interferometer's quadrature pair. The block
resamples the beat at every quarter turn of the auxiliary phase, stores
1,024 points a sweep in a ping-pong record, transforms them to range bins,
and lets its gate lane window, inverse-transform and centroid the 32-bin
gate of each grating. One 64-bit result per grating and a trailer per sweep
leave on the result stream, exactly 2,160 cycles after the sweep's record
commits. Firmware loads gate tables and reads spectra over AHB-Lite. The
first synthesis sized the block at one lane (`LANES` = 1, see the
specification, Sizing).

![routed layout](doc/layout.png)

The picture is the routed layout of Release 1.0 (run 015).
`doc/placed.png` shows the same layout after placement.

## Release 1.0

Release 1.0 is commit 20d15f7 (tag `v1.0`), described in the release
note (`doc/release.rst`). Its layout was made by the flow of commit 7fac006
(run 015) and its hand-off views at commit 90e7bcf. Later commits up to
the tag change only documents, run records, the recorded sign-off
figures (`runs/signoff.csv`) and `tools/README.rst`, none of which a
build reads. The figures below come from the recorded sign-off
of that layout (run 016) and from `make signoff` and
`signoff run signoff/ofdr.toml --release` on a clean checkout of
2f26516 and again of 20d15f7 (run 017); the project's own checks ran in
the same `make signoff`. Commits after 20d15f7 change only run records,
this README and the release note.

## Targets and results

| Target | Limit | Result | Run, commit |
| --- | --- | --- | --- |
| Results bit-exact to the model | every word | 10 of 10 bench runs pass | sign-off bench, run 016 at 90e7bcf, run 017 at 20d15f7 |
| Throughput | 1,024 cycles a sweep | 1,024 | bench `workload`, run 016 at 90e7bcf, run 017 at 20d15f7 |
| Latency, commit to trailer | at most 2,200, equal in every run | 2,160 in every run | sign-off bench, run 016 at 90e7bcf, run 017 at 20d15f7 |
| Coverage | 90% lines and branches | 99.4% lines, 99.3% branches | sign-off coverage, run 016 at 90e7bcf, run 017 at 20d15f7 |
| Mutants | 26 of 30, 14 of 20 control | 28 of 30, 19 of 20 | sign-off mutants, run 016 at 90e7bcf, run 017 at 20d15f7 |
| Compute clock, slow corner, 5% OCV | 7.692 ns, 0.25 ns uncertainty | setup +0.317 ns, hold +0.109 ns, worst of both modes at slow, typical and fast | sign-off slack, run 016 at 90e7bcf, run 017 at 20d15f7 |
| Clock insertion, slow corner | at most 2.7 ns | 2.352 ns mean (sign-off), 2.416 ns latest register (own check) | run 016 at 90e7bcf, run 017 at 20d15f7 |
| Port registers about their mean | 0.3 ns | 0.073 ns (clk), 0.004 ns (hclk) at slow | sign-off clocks, run 016 at 90e7bcf, run 017 at 20d15f7 |
| Static IR drop | 3% per rail | 0.38% (4.6 mV) VDD, 0.04% VSS | sign-off ir, run 016 at 90e7bcf, run 017 at 20d15f7 |
| Power at the workload, typical | none | 238 mW | sign-off power, run 016 at 90e7bcf, run 017 at 20d15f7 |
| Stage balance, transform and lane | 1.5 ns | 1.279 ns largest gap | own stage check, run 017 at 20d15f7 |
| Datapath fanout, routed | 24 sinks | 20 | own fanout check, run 017 at 20d15f7 |
| Global routing | no overflow | 0 at the first route and after every repair | route check, run 015 at 7fac006 |
| DRC, LVS | no marker | 0 DRC markers (main rules), LVS clean, 0 router markers | sign-off decks, run 016 at 90e7bcf, run 017 at 20d15f7 |
| Die | 4,600,000 um2, aspect 1.39 to 1.41 | 2,533.6 x 1,812.8 um, 4,592,910 um2, 1.398 | sign-off goals, run 016 at 90e7bcf, run 017 at 20d15f7 |
| Starting utilization | 63% | 62.9% | floorplan check, run 015 at 7fac006 |
| TopMetal2 | empty, TM2.bR | no shape | own TopMetal2 check, run 017 at 20d15f7 |
| Hand-off SDC against sign-off | 10 ps | 0.6 ps largest port-slack difference | views-ports, run 016 at 90e7bcf |
| Liberty views against flat timing | 20 ps (aim) | 5.1 ps, except three hold arcs at slow: 31.7 ps, missed (the view the more pessimistic) | views-arcs, run 016 at 90e7bcf |

## State

Signed off: the recorded run on the release layout (run 016) and
`make signoff` from a clean checkout (run 017) gave SIGNOFF PASS, every
own check passed, and the release bars (`--release`) passed (run 017).
No sign-off check fails, so `tb/pending` does not exist and
`signoff/pending` holds one row of the project's own: the Liberty arc
miss below, with its figure.

Open:

- The slow Liberty view's hold arcs of `ahb_hready`, `ahb_hsel` and
  `ahb_htrans` lie 31.7 ps beyond flat timing, over the 20 ps aim. The
  view is the pessimistic side: the layout tool that writes it times two
  inputs of one gate carrying the same net as switching together, and the
  comparison's timer does not (run 016).
- The kit's extra DRC rules, metal density, and the inside of the SRAM
  macros were not checked.
- The fanout clones are proved by the equivalence run only after a script
  folds each onto its original, having checked that it has the same cell
  and the same sources.
- One placement seed in four still left 2 tracks of global-route overflow
  in run 014, so a change to the netlist or placement can bring it back.
  The route check in CI fails on it.
- Sign-off's comparison of the synthesized netlist with the RTL rests
  on 20,000 random cycles for 2,085 of its 57,834 compare points (among them the
  transform's twiddle multipliers), not on a proof (run 017).
- Three mutants survive, each argued in `tb/README.rst` as not visible at
  the ports.
- The project's own checks read the kit's Liberty, whose cells are slower
  than the copy the flow and sign-off read, so their timing figures are a
  little worse than sign-off's.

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
