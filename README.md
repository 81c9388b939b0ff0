# Snowfinch-MCE

Snowfinch-MCE is one slice of a coherent receiver's frequency-domain equalizer: a
pilot-aided 2x2 MIMO channel estimator and whitened MMSE combiner for two polarizations.
Every cycle it takes two FFT bins of both polarizations, and it returns the two combined bins
390 cycles later. From pilot blocks it estimates the Jones matrix of each of its 64 bins,
smooths it over pilot periods, tracks the noise covariance and refreshes the combiner's
weights within 310 cycles of the last pilot bin. The slice is the flat hard macro
`snowfinch_mce` in ASAP7 with eight SRAM macros, for a core clock of 1.0625 GHz (941 ps) at
SS, 0.63 V, 100 C, and a 250 MHz configuration clock.

![placement density of run place_09_scan_repair](runs/place.png)

The design plan (the specification, with the floorplan and clocking), the interface
specification, the integration notes and the design review are in `doc/`. Runs and their
records are in `runs/`.

## Status

The slice is **not signed off**. The RTL is frozen (commit 13362f4). The flow has taken it
through scan insertion, placement, clock trees and global routing. Detailed routing was
started on the first global route and stopped after its second pass (run `route_01`), so
there is no routed database, GDS or hand-off view yet, and the full `signoff run` has not
been made. The layout checks of the sign-off command therefore have no figure.

After placement with ideal clocks, setup at SS misses by 27.5 ps, inside the aim of -47 ps for
that stage, on a carry chain in the engines (run `place_09_scan_repair`). After the clock trees
and global routing it misses by about 120 ps, because the tree spreads `clk` over 131 ps
between its clock-gate branches and clocks some capturing flops well before the flops that
launch into them (runs `grt_01` and `grt_02`).

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| throughput | 2 bins per cycle | 2.000 | bench `workload`, 13362f4 |
| data latency | at most 392 cycles | 390 | bench `workload`, 13362f4 |
| new weights live | at most 320 cycles after the last pilot bin | 310 | bench `workload` probe pairs, 13362f4 |
| bit-exact against the reference model | every bench run | 11 of 11 runs | `signoff run --only design,bench` |
| mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 16 of 20 | `signoff run --only mutants`, a742ef5 |
| coverage | 90% of lines and branches | 98.2% lines, 96.9% branches | `signoff run --only coverage`, 13362f4 |
| synthesized cells | at most 150,000 | 118,940 | `signoff run --only size` |
| core clock, placed with scan, SS, func, ideal clocks | setup WNS no worse than -47 ps | -27.5 ps (TNS -435 ps) | `place_09_scan_repair`, flow a6344f6 |
| setup after clock trees, SS | met | -96.5 ps (TNS -2,207 ps) | `cts_01_scan` (from `place_08_scan`), flow 470bc7d |
| setup after global routing, SS | met | -119.9 ps (TNS -4,218 ps) | `grt_02` (from `place_09_scan_repair`), flow a6344f6 |
| hold after global routing, SS and FF | met | +17.4 ps, +5.0 ps | `grt_02` |
| clock arrival spread, `clk` at SS | not specified | 130.6 ps (mean insertion 477 ps) | `grt_02` |
| global route overflow | none | 0 (25.0% of resources) | `grt_02` |
| SLVT share | at most 25% of cells | 9.2% | `place_09_scan_repair` |
| outline | aspect 1.6, 50% starting utilization | 153.90 x 246.24 um, 49.3% | frozen RTL |
| west pin order, sides, layers, keep-outs, scan chains | as specified | all pass | floorplan check, `place_09_scan_repair` and CI |
| scan chains | 8, near-equal, lockup at a domain change | 7 x 1,862 and 1,861 flops, one lockup | floorplan check and scan shift simulation on `place_09_scan_repair` |
| clock-domain crossings and netlist structure | every crossing listed with its scheme | pass (6 of 6, 7 of 7) | `signoff --only crossings,structure` on `place_09_scan_repair` |
| placed cells | about 50,000 (estimate) | 127,578 (142,964 after the clock trees of `cts_01_scan`) | `place_09_scan_repair` |
| four-state simulation, no unknown control output after reset | pass | RTL does not compile in Icarus 13.0; passes on the Yosys form | `make fourstate`, `make fourstate-elaborated` |
| detailed routing, GDS, views, IR drop, DRC, LVS | clean | not reached | |
| signoff, every check | SIGNOFF PASS | not run | |

The placed cell count is about 2.6 times the estimate; the plan ("Size and engine count")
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
| `make place` | synthesis, floorplan, grid, scan, placement, reports and the floorplan check |
| `make final` | clock trees, global and detailed routing, fill, the final database and GDS |
| `make views` | the hand-off views (GDS, LEF, Liberty per corner, netlists, SPEF, SDC per mode, pin list) |
| `make signoff` | all of the above, the full `signoff run`, the project's own checks and the scan shift simulation |
| `make ci` | what continuous integration runs |

The test command is `.ci/run`, which installs what it needs and runs `make ci`: the model
checks, `signoff run signoff/snowfinch_mce.toml --only lock,design,bench,coverage,mutants`,
the flow through global placement with scan stitched and its constraint, supply and macro
checks in both modes, the floorplan check and its runs on a database with two west pins
swapped and on one with a scan chain cut (both must fail), and `signoff run --early` on the
placed database.

`build/` holds every result and is not committed. It can be a link to a folder elsewhere. A
flow stage reruns when the content of its sources and scripts changes.
