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

The picture is the routed layout of run 011. `doc/placed.png` is the
placed layout of run 002, at three lanes, before the sizing decision.

## Targets and results

Figures come from `make signoff` on a clean checkout of commit 2846571
(run 011 in `runs/`; the layout is that of run 010 at 130a745), and from
the project's own checks on the same layout.

| Target | Limit | Result | Run, commit |
| --- | --- | --- | --- |
| Results bit-exact to the model | every word | 10 of 10 bench runs pass | sign-off bench, run 011, 2846571 |
| Throughput | 1,024 cycles a sweep | 1,024 | bench `workload`, run 011, 2846571 |
| Latency, commit to trailer | at most 2,200, equal in every run | 2,160 in every run | sign-off bench, run 011, 2846571 |
| Coverage | 90% lines and branches | 99.2% lines, 99.0% branches | sign-off coverage, run 011, 2846571 |
| Mutants | 26 of 30, 14 of 20 control | 28 of 30, 18 of 20 | sign-off mutants, run 011, 2846571 |
| Compute clock, slow corner, 5% OCV | 7.692 ns, 0.25 ns uncertainty | setup +0.165 ns, hold +0.040 ns, worst of both modes at slow, typical and fast | sign-off slack, run 011, 2846571 |
| Clock insertion, slow corner | at most 2.7 ns | 2.331 ns (sign-off), 2.512 ns latest register (own check) | run 011, 2846571 |
| Port registers about their mean | 0.3 ns (0.6 ns skew) | 0.051 ns (clk), 0.004 ns (hclk); skew 0.303 ns | own clock check, sign-off clocks, run 011, 2846571 |
| Static IR drop | 3% per rail | 0.46% (5.5 mV) at 236 mW | sign-off ir, run 011, 2846571 |
| Stage balance, transform and lane | 1.5 ns | 1.170 ns largest gap | own stage check, run 011, 2846571 |
| Datapath fanout, routed | 24 sinks | 20 | own fanout check, run 011, 2846571 |
| DRC, LVS | no marker | 0 DRC markers (main rules), LVS clean, 0 router markers | sign-off decks, run 011, 2846571 |
| Die | 7 mm2, aspect 1.39 to 1.41 | 2,533.6 x 1,812.8 um, 4.59 mm2, 1.398 | sign-off, run 011, 2846571 |
| Starting utilization | 63% | 62.9% (65.9% after the tree and repairs) | floorplan check, sign-off, run 011, 2846571 |
| TopMetal2 | empty, TM2.bR | no shape | own TopMetal2 check, run 011, 2846571 |

## State

Signed off: `make signoff` from a clean checkout of commit 2846571 gave
SIGNOFF PASS (30 checks passed, frozen, rebuilt, levels and faults not
applicable) and every own check passed on the same layout (run 011). The
figures above are that run's; run 010 had the same layout.

Open:

- Global routing ends with 1 track over on 1 gcell edge (40 after the
  incremental route of repair), against a reduced capacity reservation;
  detailed routing is clean. Listed in `signoff/pending`.
- The fanout clones are proved by the equivalence run only after a script
  folds each onto its original, having checked that it has the same cell
  and the same sources.
- The kit's extra DRC rules were not run.

Flat timing across a hierarchy does not apply: the block is one level.
The kit's extra DRC rules are left out of sign-off runs (`[decks]
extra_rules = false`), as a release run leaves them out above 10,000
cells; the main, back-end and well rules run.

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
| `make views` | hand-off views: GDS, abstract LEF, netlist, SPEF, Liberty (slow, fast), SDC |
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
| `doc/` | specification, interface, units, design review, integration notes |
| `rtl/` | SystemVerilog of the block, one module a file |
| `model/` | bit-exact reference model and the case generator |
| `tb/`, `tests/` | top-level testbench, its cases, unit benches |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/`, `tools/` | layout flow scripts and settings, tool-specific files |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `runs/` | table and records of the runs |

`build/` is never committed.
