# Snowfinch-MCE

Snowfinch-MCE is one slice of a coherent receiver's frequency-domain equalizer: a
pilot-aided 2x2 MIMO channel estimator and whitened MMSE combiner for two polarizations.
Every cycle it takes two FFT bins of both polarizations, and it returns the two combined bins
390 cycles later. From pilot blocks it estimates the Jones matrix of each of its 64 bins,
smooths it over pilot periods, tracks the noise covariance and refreshes the combiner's
weights within 310 cycles of the last pilot bin. The slice is the flat hard macro
`snowfinch_mce` in ASAP7 with eight SRAM macros, for a core clock of 1.0625 GHz (941 ps) at
SS, 0.63 V, 100 C, and a 250 MHz configuration clock.

![placement density of run place_06](runs/place.png)

The specification is in `doc/plan.rst` (units, arithmetic, floorplan and clocking) and
`doc/interface.rst` (ports, packets, registers, resets), and the review of the plan in
`doc/design_review.rst`. Runs and their records are in `runs/`.

## Targets and results

The slice is **not signed off**. It has been taken through synthesis and placement only.
Scan stitching, clock trees, routing, GDS, the hand-off views and the full `signoff` run are
not done, so no target that needs them has a figure yet.

| target | specification | measured | run, commit |
|---|---|---|---|
| throughput | 2 bins per cycle | 2.000 | bench `workload`, 1bbf3d6 |
| data latency | at most 392 cycles | 390 | bench `workload`, 1bbf3d6 |
| new weights live | at most 320 cycles after the last pilot bin | 310 | bench `workload` probe pairs, 1bbf3d6 |
| bit-exact against the reference model | every bench run | 11 of 11 runs | `signoff run --only design,bench` |
| mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 16 of 20 | `signoff run --only mutants`, da84200 |
| coverage | 90% of lines and branches | 98.8% lines, 97.7% branches | `signoff run --only coverage`, 41723b2 |
| core clock, placed, SS, func, ideal clocks | setup WNS no worse than -47 ps at this stage | -20.7 ps (TNS -161 ps) | `place_06`, flow eb9f89f, RTL 13362f4 |
| hold, placed, ideal clocks | met | +11.8 ps | `place_06` |
| slew, capacitance and fanout, placed | none | 0 violations | `place_06` |
| SLVT share | at most 25% of cells | 10.0% | `place_06` |
| outline | aspect 1.6, 50% starting utilization | 153.90 x 246.24 um | `place_06` |
| west pin order, sides, layers, keep-outs | as specified | all pass | floorplan check, `place_06` and CI |
| global route overflow | none | 0 (20.4% of resources) | `place_06` |
| placed cells | about 50,000 (estimate) | 128,789 | `place_06` |
| signoff, every check | SIGNOFF PASS | not run | |

The placed cell count is about 2.6 times the estimate; `doc/plan.rst` ("Size and engine count")
explains why. The refresh length of 310 cycles is the design's fixed count, under the limit
of 320.

## Building

Tools the project needs, used where they are installed: the `signoff` command (the project's
sign-off; only its SIGNOFF PASS signs the design off), OpenROAD and OpenROAD-flow-scripts
(`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and Python 3.11.

| command | what it does |
|---|---|
| `make model-test` | checks of the reference model's arithmetic |
| `make cases` | regenerates `tests/cases/` from the model |
| `make bench` | lock, design and bench checks of `signoff` |
| `make mutants` | the mutant check of `signoff` |
| `make place` | synthesis, floorplan, grid and placement, with reports, the picture and the floorplan check |
| `make ci` | what continuous integration runs |

The test command is `.ci/run`, which installs what it needs and runs `make ci`: the model
checks, `signoff run signoff/snowfinch_mce.toml --only lock,design,bench,mutants`, the flow
through global placement with its constraint, supply and macro checks in both modes, the
floorplan check and its run on a database with two west pins swapped (which must fail), and
`signoff run --early` on the placed database.

`build/` holds every result and is not committed. It can be a link to a folder elsewhere. A
flow stage reruns when the content of its sources and scripts changes.
