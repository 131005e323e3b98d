# yaounde-ofdr

The OFDR interrogator DSP of a fibre-sensing SoC, hardened as one macro
(`ofdr`) on IHP SG13G2 at 130 MHz. Each `clk` cycle the ADC macro sends the
beat signal and the auxiliary interferometer's quadrature pair. The block
resamples the beat at every quarter turn of the auxiliary phase, stores
1,024 points a sweep in a ping-pong record, transforms them to range bins,
and lets each gate lane window, inverse-transform and centroid the 32-bin
gate of each grating. One 64-bit result per grating and a trailer per sweep
leave on the result stream, a fixed 2,160 cycles after the sweep's record
commits. Firmware loads gate tables and reads spectra over AHB-Lite.

![placed layout](doc/placed.png)

## Targets and results

Figures name the run (see `runs/`) and the commit they come from.

| Target | Limit | Result | Run, commit |
| --- | --- | --- | --- |
| Bit-exact results against the model | every word | 9 of 10 bench runs pass (random-start run fixed since) | sign-off bench, 7d8c917 |
| Throughput | 1,024 cycles a sweep | 1,024 | bench `workload`, 7d8c917 |
| Fixed latency, commit to trailer | at most 2,200, equal in every run | 2,160 in every run | sign-off bench, 7d8c917 |
| Cells | planned 112,000 | 164,064 at K = 3, so K = 1 (about 100,700) | run 001, 7d8c917 |
| Compute clock, slow corner | 7.692 ns | +0.090 ns placed, ideal clocks, K = 3 | run 002, d4331eb |
| Die area and aspect | 7 mm2, 1.39 to 1.41 | 6.95 mm2, 1.399 at K = 3 | run 002, d4331eb |
| Clock insertion, skew, IR drop, DRC, LVS | see the specification | not yet measured | - |

## State

Open: the clock tree, routing, GDS and the sign-off run of the layout are
not done yet; coverage and mutants are not yet run. The block is not
signed off. `signoff/pending` lists every known miss with its figure.

## Use

The test command is

    make test

which runs the sign-off command's lock, design and bench checks. The
sign-off command `signoff` (installed on the machine) is a required tool:
it is the project's sign-off, and only its `SIGNOFF PASS` counts. The tools
that synthesize, lay out, simulate and check equivalence are named, with
their versions and the steps they run, in `tools/README.rst`.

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

`build/` is never committed; make it a link to a scratch folder if you
like.
