# Snowfinch-MCE

Snowfinch-MCE is one slice of a coherent receiver's frequency-domain equalizer: a
pilot-aided 2x2 MIMO channel estimator and whitened MMSE combiner for two polarizations.
Every cycle it takes two FFT bins of both polarizations, and it returns the two combined bins
390 cycles later. From pilot blocks it estimates the Jones matrix of each of its 64 bins,
smooths it over pilot periods, tracks the noise covariance and refreshes the combiner's
weights within 310 cycles of the last pilot bin. The slice is the flat hard macro
`snowfinch_mce` in ASAP7 with eight SRAM macros, for a core clock of 1.0625 GHz (941 ps) at
SS, 0.63 V, 100 C, and a 250 MHz configuration clock.

![routed layout of run route_04 with the ECO of eco_03](runs/route.png)

The design plan (the specification, with the floorplan, clocking and closure), the interface
specification, the integration notes and the design review are in `doc/`. Runs and their
records are in `runs/`, with the table of runs and stage times in `runs/runs.csv`.

## Status

The slice is **not signed off**. The layout was rebuilt from an empty build folder at commit
8396e9d (flow scripts up to global routing) with the ECO stage of commit ee6407a, and the full
`signoff run` was made on it in both modes at SS, TT and FF (`signoff_02`). The run was
stopped after 115 minutes, before its `routing`, `goals` and `record` groups had ended, so it
gave no verdict and did not write its figures file. Of the groups that ended, 24 pass or have
nothing to judge, `drc` fails, `electrical` and `clocks` are open, and `slack` and `ir` fail only
because their rows in `signoff/pending` had nothing left under them (those rows are removed).
Setup and hold now pass at every corner in both modes (+7.6 ps setup at SS after the ECO in the
flow's own timing, and no failing endpoint in sign-off), and every register-file port is
positive in func at every corner. What still fails:

- 40 to 42 pins over the 320 ps slew limit, all on one scan-enable net of engine 0
  (`net11350`, a `BUFx24` driving 68 `SE` pins and a buffer over a long wire, 376 ps at SS);
- three M3 corner-to-corner spacing markers (M3.S.6) in the 80 DRC windows that sign-off
  sampled, left by the detailed router, which reported no violation;
- clock transition at TT on 14 of 14,950 clock pins, the worst the lockup latch of chain 7
  (107.8 ps against 60 ps);
- the project's `clock-tree` check: the `clk` spread at SS is 91.8 ps over all register and
  SRAM clock pins, against the plan's 50 ps.

Each stands in `signoff/pending` with its figure and cause, and is listed under Open items.

## Targets and results

Figures of the layout come from the build at commit ee6407a (runs `grt_04`, `route_04`,
`eco_03` and the sign-off run `signoff_02`), unless the run column names another.

| target | specification | measured | run |
|---|---|---|---|
| throughput | 2 bins per cycle | 2.000 | `signoff_02` bench (workload) |
| data latency | at most 392 cycles | 390 | `signoff_02` bench (workload) |
| new weights live | at most 320 cycles after the last pilot bin | 310 | `signoff_02` bench (workload) |
| bit-exact against the reference model | every bench run | 15 of 15 on the RTL, 22 of 22 gate-level runs on the synthesized and final netlists | `signoff_02` bench, gatesim |
| mutants caught, coverage | 26 of 30, 14 of 20 in control; 90% of lines and branches | pass (survivors listed by the run) | `signoff_02` mutants, coverage |
| synthesized cells | at most 150,000 | 126,879 | `signoff_02` size |
| netlists equal to the RTL | proved | equiv pass; rtl pass, 9 of 47,209 points on random runs | `signoff_02` equiv, rtl |
| setup, routed and extracted | met in both modes at SS, TT and FF | pass; +7.6 ps at SS in the flow's timing | `signoff_02` slack, `eco_03` |
| hold, routed and extracted | met in both modes at SS, TT and FF | pass; +5.2 ps at FF, +16.9 ps at SS in the flow's timing | `signoff_02` slack, `eco_03` |
| register-file ports, func, every corner | no negative slack | all 12 ports pass; read 3 +56.2 ps and read 7 +47.6 ps at SS | `make regfile-ports` |
| slew | 320 ps | **40 pins over at SS and TT, 42 at FF** (one scan-enable net, 376 ps at SS) | `signoff_02` electrical, pending |
| clock slew at TT | at most 60 ps | **107.8 ps on 14 of 14,950 clock pins**, the worst the lockup latch of chain 7; port skew passes | `signoff_02` clocks, pending |
| static IR drop per rail | at most 3% | 1.90% on VSS, 2.08% on VDD at TT (from the run's voltage files) | `signoff_02` ir |
| power, workload at TT | not specified | not read (the power group passed; the run ended before it wrote its figures) | `signoff_02` power |
| DRC, LVS | no judged marker; LVS clean | **3 M3.S.6 markers** in 80 of 400 windows; LVS pass | `signoff_02` drc, lvs, pending |
| detailed routing | no violation | 0 (eight passes), 0 after the ECO's two routing sessions | `route_04`, `eco_03` |
| clock spread, `clk` at SS | 50 ps (the plan's aim) | **91.8 ps** over all register and SRAM clock pins (66.5 ps among the registers after the balance) | `make clock-tree`, `cts_03`, pending |
| hold buffers | an order of magnitude fewer than 12,945 (aim) | 6,577 after the tree, 886 at global route | `cts_03`, `grt_04` |
| utilization, cells and macros over the core | 50% at the start | 49.5% at the start, 58.9% final | `make layout-figures` |
| SLVT share | at most 25% of cells | 19.8% of 133,209 | `make layout-figures` |
| outline | 153.90 x 246.24 um (die-area goal) | 153.90 x 246.24 um | `signoff_02` placement |
| west pin order, east edge empty | as specified | pass | `make layout-figures`, floorplan check in CI |
| scan chains | 8, near-equal, lockup at a domain change | 1,869 and 7 x 1,868 flops; every chain flushed in the final netlist | `make scan-sim` |
| four-state simulation, no unknown control output after reset | pass | pass on the RTL and on the elaborated form (973 samples) | `make fourstate`, `make fourstate-elaborated` |
| hand-off views | every view built and consistent | pass; the run with a pin dropped from the abstract fails as it must | `make views`, `make views-check-dropped-port` |
| 64 slices in one column | legal, pins aligned and in order, timing links | pass on the views of this layout | `make column-check` |
| placed cells | about 50,000 (estimate) | 133,209 | `make layout-figures` |
| sign-off | SIGNOFF PASS | **no verdict** (run stopped before `routing` ended); `drc` fails, `electrical` and `clocks` are open | `signoff_02` |

The placed cell count is about 2.8 times the estimate; the plan ("Size and engine count")
explains why. The refresh length of 310 cycles is the design's fixed count, under the limit
of 320.

## Open items

Each row of `signoff/pending` is a target missed on the layout of `signoff_02`, with its
figure and cause. None is a fault of the `signoff` command, and none has had three attempts, so
the requirements do not yet let any of them stand.

- Slew on `net11350` (scan enable, engine 0). The design repair at global route ran with
  `scan_en` held constant and skipped the net; the ECO's repair ran with the scan controls free
  but judged nets by wire-load models (EST-0027) and found only five. Next: split the net on
  real parasitics, or limit the scan-enable tree's wire length at placement.
- DRC M3.S.6 (corner-to-corner spacing, 20 nm) at three points the router reported clean. Next:
  an ECO that routes the nets at the markers again, and a DRC run over every window.
- Clock transition at TT on 14 pins, the worst the lockup latch of chain 7 (107.8 ps). The
  other 13 pins were not read, and the project's `clock-tree` check counted none over 60 ps, so
  that check does not see them.
- Clock spread. Two kinds of tree were built: the stock builder (`cts_01` and `cts_02`, 127 to
  148 ps) and the branch balance with a buffer of its own for each SRAM clock pin (`cts_03`,
  66.5 ps among the registers, 91.8 ps with the SRAM pins on the final layout). The branches of the largest
  clock-gate groups spread by up to 45 ps inside themselves and the SRAM branches arrive late,
  so the next step is balancing the leaves inside those groups and a second move for the SRAM
  branches.
- Integration: in an abutted column the north and south pins lie on the seams under an
  abstract that obstructs M1 to M7, so the chip cannot reach them without a channel between
  slices (integration notes, "Column").
- The ECO stage took 38 minutes, a third of the full route, because each routing session
  spends about 7 minutes on one repair pass.
- Issued as release 1.0 it is not: no `v1.0` tag is set, because the release run must pass.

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
| `make final` | clock trees, global and detailed routing, the ECO stage (`make eco`; `FLOW_ECO=0` leaves it out), fill, the final database and GDS |
| `make views` | the hand-off views (GDS, LEF, Liberty per corner, netlists, SPEF, SDC per mode, pin list) and their check |
| `make signoff` | all of the above, the full `signoff run` (`SIGNOFF_JOBS`, and `SIGNOFF_FLAGS=--record` to renew `runs/signoff.csv`), the project's own checks (`make checks`) and the scan shift simulation |
| `make checks-bad`, `make scan-sim-bad` | each own check on a bad input, where it must fail |
| `make ci` | what continuous integration runs |

The test command is `.ci/run`, which installs what it needs and runs `make ci`: the model
checks, `signoff run signoff/snowfinch_mce.toml --only lock,design,bench,coverage,mutants`,
the flow through global placement with scan stitched and its constraint, supply and macro
checks in both modes, the floorplan check and its runs on a database with two west pins
swapped and on one with a scan chain cut (both must fail), and `signoff run --early` on the
placed database. On a clean clone with an empty home folder it took 37.6 minutes, over the
20-minute aim. Synthesis takes about 13 minutes, most of it ABC on the flat top after the
kept adders and multipliers, and timing-driven global placement about 12. Both decide the
placed timing that CI's early sign-off judges, so neither was cut.

The layout of `signoff_02` was made in parts from an empty build folder on one machine
(15 cores, 47 GB), each stage's wall time in `runs/runs.csv`: `make route` (synthesis 13 min,
placement 16, tree 17, global route 17, detailed route 109 at 14 threads), `make -j3 final
views` (ECO 38 min, finish 5, views 7), then `signoff run signoff/snowfinch_mce.toml -j 8
--record` (stopped after 115 minutes) beside `make -k -j2 checks CHECKS_REPORT_ONLY=1` (15 min),
`make scan-sim scan-sim-bad` (4 min), `make -k checks-bad` (2 min) and
`make views-check-dropped-port`. That is about 5 hours of wall time; `make signoff` as one
command runs the same steps one after another.

`build/` holds every result and is not committed. It can be a link to a folder elsewhere. A
flow stage reruns when the content of its sources and scripts changes.
