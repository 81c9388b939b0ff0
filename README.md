# Snowfinch-MCE

Snowfinch-MCE is one slice of a coherent receiver's frequency-domain equalizer: a
pilot-aided 2x2 MIMO channel estimator and whitened MMSE combiner for two polarizations.
Every cycle it takes two FFT bins of both polarizations, and it returns the two combined bins
390 cycles later. From pilot blocks it estimates the Jones matrix of each of its 64 bins,
smooths it over pilot periods, tracks the noise covariance and refreshes the combiner's
weights within 310 cycles of the last pilot bin. The slice is the flat hard macro
`snowfinch_mce` in ASAP7 with eight SRAM macros, for a core clock of 1.0625 GHz (941 ps) at
SS, 0.63 V, 100 C, and a 250 MHz configuration clock.

![placement](runs/place.png)

The specification is in `doc/plan.rst` (units, arithmetic, floorplan and clocking) and
`doc/interface.rst` (ports, packets, registers, resets), and the review of the plan in
`doc/design_review.rst`.

## Targets and results

The slice is **not signed off**. The placed design still misses the clock, and clock tree,
routing and the full sign-off run are not done. Figures name the run that made them.

| target | specification | measured | run |
|---|---|---|---|
| throughput | 2 bins per cycle | 2.000 | bench `workload` |
| data latency | at most 392 cycles | 390 | bench `workload` |
| new weights live | at most 320 cycles after the last pilot bin | 310 | bench `workload` probe pairs |
| bit-exact against the model | every run | 11 of 11 runs | `signoff run --only design,bench` |
| mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 16 of 20 | `signoff run --only mutants` |
| coverage | 90% of lines and branches | 98.9% lines, 97.6% branches | `signoff run --only coverage` |
| core clock at SS, placed | 941 ps, setup WNS no worse than -47 ps | see `runs/` | placement |

## Building

Tools the project needs, used where they are installed: the `signoff` command (the project's
sign-off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout and Python 3.11.

| command | what it does |
|---|---|
| `make model-test` | checks of the reference model's arithmetic |
| `make cases` | regenerates `tests/cases/` from the model |
| `make bench` | lock, design and bench checks of `signoff` |
| `make place` | synthesis, floorplan, grid and placement, with reports and the layout picture |
| `make ci` | what continuous integration runs |

The test command is `.ci/run`, which installs what it needs and runs `make ci`: the model
checks, `signoff run signoff/snowfinch_mce.toml --only lock,design,bench,mutants`, the flow
through global placement with its constraint and floorplan checks, and
`signoff run --early` on the placed database.

`build/` holds every result and is not committed. It can be a link to a folder elsewhere.
