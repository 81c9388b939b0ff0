# Snowfinch-MCE

Snowfinch-MCE is one slice of a coherent receiver's frequency-domain equalizer: a
pilot-aided 2x2 MIMO channel estimator and whitened MMSE combiner for two polarizations.
Every cycle it takes two FFT bins of both polarizations, and it returns the two combined bins
390 cycles later. From pilot blocks it estimates the Jones matrix of each of its 64 bins,
smooths it over pilot periods, tracks the noise covariance and refreshes the combiner's
weights within 310 cycles of the last pilot bin. The slice is the flat hard macro
`snowfinch_mce` in ASAP7 with eight SRAM macros, for a core clock of 1.0625 GHz (941 ps) at
SS, 0.63 V, 100 C, and a 250 MHz configuration clock.

![routed layout of run route_02](runs/route.png)

The design plan (the specification, with the floorplan and clocking), the interface
specification, the integration notes and the design review are in `doc/`. Runs and their
records are in `runs/`.

## Status

The slice is **not signed off**. The RTL is frozen (commit 13362f4). The flow has taken it to a
routed, filled layout with GDS and every hand-off view (run `route_02`), and the full
`signoff run` has been made on it in both modes at SS, TT and FF (run `signoff_01`). The
verdict was SIGNOFF FAIL: 24 groups pass, among them bench, gatesim, equiv, rtl, crossings,
routing, DRC, LVS and power, and four fail. Each failure stands in `signoff/pending` with its
figure and cause, and a second run with those rows gave SIGNOFF OPEN:

- setup misses by 90.1 ps at SS on the engines' 27-bit trace add, which synthesis maps as a
  ripple carry of about 985 ps in one stage;
- hold misses by up to 3.4 ps at FF on three endpoints, and 29 pins break the slew limit;
- 36 clock pins see 122 ps of clock slew at TT against 60 ps;
- the IR drop at the SRAM columns is 3.08% (VSS) and 3.01% (VDD) against 3%.

The layout was finished from the routed database without the ECO stage (`FLOW_ECO=0`, the
default). The stage's first full-size run (`eco_01`) took setup to -68.0 ps and repaired hold
before routing, but its incremental route grew into a full routing pass and was stopped, so
hold, slew and clock slew are not yet repaired on the routed parasitics. The project's own
checks add two misses, read ports 3 and 7 of the register file (-75.5 and -34.4 ps at SS),
and the four-state run of the RTL, which Icarus cannot compile.

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| throughput | 2 bins per cycle | 2.000 | `signoff_01` goals, bench `workload`, 3988282 |
| data latency | at most 392 cycles | 390 | `signoff_01` goals, 3988282 |
| new weights live | at most 320 cycles after the last pilot bin | 310 | `signoff_01` goals, 3988282 |
| bit-exact against the reference model | every bench run | 11 of 11 runs, RTL and both netlists | `signoff_01` bench and gatesim |
| mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 16 of 20 | `signoff_01` |
| coverage | 90% of lines and branches | 98.2% lines, 96.9% branches | `signoff run --only coverage`, 13362f4; `signoff_01` pass |
| synthesized cells | at most 150,000 | 118,935 | `signoff_01` size |
| final netlist equal to synthesis and RTL | proved | equiv pass; rtl pass, 9 of 47,210 points on random runs | `signoff_01` |
| core clock, placed with scan, SS, func, ideal clocks | setup WNS no worse than -47 ps | -27.5 ps (TNS -435 ps) | `place_09_scan_repair`, flow a6344f6 |
| setup after global routing, SS | met | -119.9 ps (TNS -4,218 ps) | `grt_02`, flow a6344f6 |
| setup, routed and extracted, SS | met | **-90.1 ps** (52 endpoints, TNS -2,551 ps) | `signoff_01` slack, pending |
| hold, routed and extracted | met | **-3.4 ps** at FF (3 endpoints), -1.0 ps at SS | `signoff_01` slack, pending |
| slew, capacitance | Liberty and SDC limits | **29 pins over the slew limit** | `signoff_01` electrical, pending |
| clock slew, port skew | 60 ps; port registers within the window | **121.8 ps at TT on 36 pins**; port skew passes | `signoff_01` clocks, pending |
| register-file ports, func, every corner | no negative slack | **read 3 -75.5 ps, read 7 -34.4 ps at SS**; the rest pass | `make regfile-ports` on `route_02`, pending |
| clock arrival, `clk` at SS | not specified | spread 127.1 ps, mean insertion 411.7 ps | `make clock-tree` on `route_02` |
| static IR drop per rail | at most 3% | **3.08% VSS, 3.01% VDD** | `signoff_01` ir, pending |
| power, workload at TT | not specified | 95.2 mW (69.2 mW SRAM macros) | `signoff_01` power |
| detailed routing | no violation | 0 after 7 passes; routing, DRC and LVS pass | `route_02`, `signoff_01` |
| utilization, cells and macros over the core | 50% at the start | 49.3% at the start, 59.3% routed | `signoff_01` placement |
| SLVT share | at most 25% of cells | 12.2% | `make layout-figures` on `route_02` |
| outline | aspect 1.6, 50% starting utilization | 153.90 x 246.24 um | frozen RTL |
| west pin order, east edge empty | as specified | pass | `make layout-figures` on `route_02`, floorplan check in CI |
| scan chains | 8, near-equal, lockup at a domain change | 7 x 1,862 and 1,861 flops, one lockup; shift simulation of the final netlist passes | `make scan-sim` on `route_02` |
| clock-domain crossings and netlist structure | every crossing listed with its scheme | pass | `signoff_01` |
| placed cells | about 50,000 (estimate) | 137,675 | `signoff_01` placement |
| four-state simulation, no unknown control output after reset | pass | **RTL does not compile in Icarus 13.0**; passes on the Yosys form | `make fourstate`, `make fourstate-elaborated`, pending |
| signoff, every check | SIGNOFF PASS | **SIGNOFF FAIL**; SIGNOFF OPEN with the four failing groups on the pending list | `signoff_01`, 3988282 and 1ffe016 |

The placed cell count is about 2.8 times the estimate; the plan ("Size and engine count")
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
| `make final` | clock trees, global and detailed routing, fill, the final database and GDS; `FLOW_ECO=1` puts the ECO stage (`make eco`) between routing and the finish |
| `make views` | the hand-off views (GDS, LEF, Liberty per corner, netlists, SPEF, SDC per mode, pin list) |
| `make signoff` | all of the above, the full `signoff run` (`SIGNOFF_JOBS`, and `SIGNOFF_FLAGS=--record` to renew `runs/signoff.csv`), the project's own checks (`make checks`) and the scan shift simulation; `make checks-bad` runs each own check on a bad input, where it must fail |
| `make ci` | what continuous integration runs |

The test command is `.ci/run`, which installs what it needs and runs `make ci`: the model
checks, `signoff run signoff/snowfinch_mce.toml --only lock,design,bench,coverage,mutants`,
the flow through global placement with scan stitched and its constraint, supply and macro
checks in both modes, the floorplan check and its runs on a database with two west pins
swapped and on one with a scan chain cut (both must fail), and `signoff run --early` on the
placed database.

The results of `signoff_01` were made by the parts of `make signoff` run one by one: `make
final`, `make -j2 views`, `signoff run signoff/snowfinch_mce.toml -j 10 --record`, `make -j3
checks CHECKS_REPORT_ONLY=1` (which stopped after the four-state run failed, so its
`clock-tree` and `regfile-ports` targets were run again with `-k`, and `clock-tree` once more
after a fix to its tree detection) and `make scan-sim scan-sim-bad`. The whole `make signoff` from a
clean checkout takes about seven hours on 15 cores (detailed routing alone about 2.5 hours) and
has not been run as one command.

`build/` holds every result and is not committed. It can be a link to a folder elsewhere. A
flow stage reruns when the content of its sources and scripts changes.
