# Snowfinch-MCE

Snowfinch-MCE is one slice of a coherent receiver's frequency-domain equalizer: a
pilot-aided 2x2 MIMO channel estimator and whitened MMSE combiner for two polarizations.
Every cycle it takes two FFT bins of both polarizations, and it returns the two combined bins
390 cycles later. From pilot blocks it estimates the Jones matrix of each of its 64 bins,
smooths it over pilot periods, tracks the noise covariance and refreshes the combiner's
weights within 310 cycles of the last pilot bin. The slice is the flat hard macro
`snowfinch_mce` in ASAP7 with eight SRAM macros, for a core clock of 1.0625 GHz (941 ps) at
SS, 0.63 V, 100 C, and a 250 MHz configuration clock.

![routed layout of run release_03](runs/route.png)

The design plan (the specification, with the floorplan, clocking and closure), the interface
specification, the integration notes and the design review are in `doc/`. Runs and their
records are in `runs/`, with the table of runs and stage times in `runs/runs.csv`.

## Status

**SIGNOFF PASS** from the `signoff` command in both modes at SS, TT and FF, in run `release_03`:
one `make signoff` from a clean checkout of commit 7a1be8b with an empty build folder, 2 hours 57
minutes on one machine of 15 cores and 47 GB (`runs/release_03.rst`). Every group passed (28),
and six had nothing to judge (frozen, antenna, rebuilt, levels, faults, record). The same build,
read again with the release bars (`signoff run --release`), also gave SIGNOFF PASS, its record
group finding every figure of `runs/signoff.csv` again. Beside the release run, the
project's own checks passed on that layout (register-file ports, layout figures, four-state,
views, the 64-slice column and the scan shift simulation) with one exception: the `clk` spread
at SS is 91.8 ps against the plan's aim of 50 ps (`make clock-tree`). That aim was missed by
three different kinds of tree, and it stands in `signoff/pending` with its figure and cause.
The statement of work counts the design as signed off only when those own checks pass as well,
so the slice is **released with that miss listed, and is not signed off in full**. Release 1.0
is the tag `v1.0` on commit 7a1be8b, the commit of `release_03`.

## Targets and results

Every figure comes from run `release_03` (commit 7a1be8b), from the sign-off command's report or
from the own checks run beside it, unless the run column names another.

| target | specification | measured | run |
|---|---|---|---|
| throughput | 2 bins per cycle | 2.000 | `release_03` bench (workload) |
| data latency | at most 392 cycles | 390 | `release_03` bench (workload) |
| new weights live | at most 320 cycles after the last pilot bin | 310 | `release_03` bench (workload) |
| bit-exact against the reference model | every bench run | 11 of 11 runs on the RTL; gate-level runs on the synthesized and final netlists from four start states each | `release_03` bench, gatesim |
| mutants caught, coverage | 85% of all, 70% in control; 90% of lines and branches | 29 of 30 and 16 of 20 (survivors listed by the run); 98.2% of lines, 97.0% of branches | `release_03` mutants, coverage |
| synthesized cells | at most 150,000 | 118,912 without buffers and ties (126,879 in all) | `release_03` size |
| netlists equal to the RTL | proved | equiv and rtl pass (9 of 47,209 compare points of rtl rest on 20,000 random cycles) | `release_03` equiv, rtl |
| setup, routed and extracted | met in both modes at SS, TT and FF | pass; +7.6 ps at SS, +237 ps at TT, +346 ps at FF in func | `release_03` slack |
| hold, routed and extracted | met in both modes at SS, TT and FF | pass; +5.2 ps at FF, +11.0 ps at SS in func | `release_03` slack |
| register-file ports, func, every corner | no negative slack | all 12 ports pass; read 7 +47.5 ps and read 3 +56.2 ps of setup at SS, write 0 +8.0 ps of hold at FF | `release_03` `regfile-ports` |
| slew, capacitance, fanout | Liberty's and the SDC's limits | pass: worst slew 311 ps of 320 at FF, worst load 16.4 fF of 23.0; neither Liberty nor the SDC limits fanout | `release_03` electrical |
| clock slew at TT | at most 60 ps | pass, 46.6 ps; port skew at every corner passes (15.7 ps at SS on `clk`, limit 47.1) | `release_03` clocks, `make clock-tree` |
| static IR drop per rail | at most 3% | pass: 1.90% on VSS, 2.08% on VDD at TT | `release_03` ir |
| power, workload at TT | not specified | 96.0 mW (the SRAM macros at the limits file's estimate) | `release_03` power |
| DRC, LVS | no judged marker; LVS clean | pass: no judged marker in 80 of 400 windows; LVS pass (metal traced to the pins, no device extraction in the kit) | `release_03` drc, lvs |
| routing rules of the technology LEF | no violation | pass: 0 violations, 0 shorts, 0 opens | `release_03` routing |
| detailed routing | no violation | 0 after eight passes; 0 after the ECO's routing sessions | `release_03` |
| clock spread, `clk` at SS | 50 ps (the plan's aim) | **91.8 ps** over all register and SRAM clock pins, after three kinds of tree | `release_03` `make clock-tree`, `cts_03`, `grt_05_clock_layers`, pending |
| hold buffers | an order of magnitude fewer than 12,945 (aim) | 6,577 after the tree, 886 at global route | `cts_03`, `grt_04` (not recounted in `release_03`) |
| utilization, cells and macros over the core | 50% at the start | 51.6% at the start (the outline is fixed, the synthesized area grew slightly), 58.9% final | `release_03` floorplan log, `layout-figures` |
| SLVT share | at most 25% of cells | 19.8% of 133,245 | `release_03` `layout-figures` |
| outline | 153.90 x 246.24 um (die-area goal) | 153.90 x 246.24 um | `release_03` placement, goals |
| west pin order, east edge empty | as specified | pass | `release_03` `layout-figures`; floorplan check in CI |
| scan chains | 8, near-equal, lockup at a domain change | 1,869 and 7 x 1,868 flops; every chain flushed in the final netlist; the netlist with a chain cut fails that chain | `release_03` `scan-sim` |
| four-state simulation, no unknown control output after reset | pass | pass on the RTL and on the elaborated form (973 samples) | `release_03` `fourstate` |
| hand-off views | every view built and consistent | pass: 224 signal pins in the abstract, the netlist, the pin list and each Liberty view; M7 supply pins | `release_03` `make views` |
| 64 slices in one column | legal, pins aligned and in order, timing links | pass; setup at SS +332.8 ps on `clk`, +1,406.6 ps on `cfg_clk` | `release_03` `make column-check` |
| placed cells | about 50,000 (estimate) | 133,245 | `release_03` `layout-figures` |
| sign-off | SIGNOFF PASS | **SIGNOFF PASS** | `release_03` |

The placed cell count is about 2.7 times the estimate; the plan ("Size and engine count")
explains why. The refresh length of 310 cycles is the design's fixed count, under the limit
of 320.

## Open items

`signoff/pending` holds one row, the clock spread below, with its figure and cause. It is not a
fault of the `signoff` command, and no row is. No limit of the specification was found to
misstate the requirements.

- Clock spread (own check `clock-tree`, the plan's 50 ps aim): 91.8 ps at SS on the layouts of
  `signoff_03` and `release_03`. Three kinds of tree were tried: the stock builder (`cts_01`,
  `cts_02`, 127 to 148 ps), the branch balance with a buffer of its own for each SRAM clock pin
  (`cts_03`, 66.5 ps among the registers), and the clock nets routed on M4 to M7 to match the
  resistance the tree was balanced on (`grt_05_clock_layers`, 100.0 against 100.8 ps at global
  route). The spread lies inside engine 1's gated clock group, whose subtree has a far level-5
  net with leaves 60 ps apart; only a new tree and route can change that. Setup, hold, clock
  slew and port skew pass at every corner with this spread.
- Integration: in an abutted column the north and south pins lie on the seams under an
  abstract that obstructs M1 to M7, so the chip cannot reach them without a channel between
  slices (integration notes, "Column").
- DRC coverage: the deck read 80 of the die's 400 windows, the sign-off command's default draw;
  no other draw (`--seed`) was run on the released layout.
- CI takes 17.2 minutes on a clean clone (commit 7a1be8b, empty home folder), under the
  20-minute aim, and took 18.5 minutes at commit 33b0e95 with a sign-off run sharing the machine.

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
| `make signoff` | the finished layout, then the full `signoff run` (`SIGNOFF_JOBS`, 10 by default, and `SIGNOFF_FLAGS=--record` to renew `runs/signoff.csv`) with the views, the project's own checks (`make checks`) and the scan shift simulation beside it |
| `make checks-bad`, `make views-check-dropped-port`, `make views-lef-notch-bad`, `make scan-sim-bad` | each own check on a bad input, where it must fail |
| `make ci` | what continuous integration runs |

The test command is `.ci/run`, which installs what it needs and runs `make ci`: the model
checks, `signoff run signoff/snowfinch_mce.toml --only lock,design,bench,coverage,mutants`,
the flow through global placement with scan stitched and its constraint, supply and macro
checks in both modes, the floorplan check and its runs on a database with two west pins
swapped and on one with a scan chain cut (both must fail), and `signoff run --early` on the
placed database. Its time on this machine is given under Open items.

`make signoff` from an empty build folder runs every stage in turn, on a machine of 15 cores
and 47 GB: synthesis, floorplan, placement, clock tree and global route at 8 threads, detailed
routing alone at 14, the ECO at 8 (its check of the whole routed layout beside it at 6), the
finish, and then `signoff run -j 10` with the views, the own checks and the scan simulation
beside it. In `release_03` it took 177 minutes: synthesis 5, floorplan 1, placement 6, tree 9,
global route 10, detailed route 47, ECO 40, finish 7 and the sign-off command 52, with the
views and own checks done 14 minutes into it. `runs/runs.csv` holds every run's stage times.
The flow is deterministic at these thread counts: the three release runs repeated `route_04`'s
detailed-routing passes to the figure.

`build/` holds every result and is not committed. It can be a link to a folder elsewhere. A
flow stage reruns when the content of its sources and scripts changes.

## Release 1.0

Release 1.0 is the tag `v1.0` on commit 7a1be8b. At that commit, run `release_03` built the
layout with one `make signoff` from a clean checkout with `build/` emptied first, and the
sign-off command gave SIGNOFF PASS. The project's own clock-spread aim is missed and listed
(Open items), so the release goes on with the slice not signed off in full. Later commits on
the main branch add only run records, documents and the wording of the pending row.

The release holds the RTL, constraints, flow and checks of this repository. The hand-off views
are built by `make views` from the final layout into `build/pnr/views/`, and are not committed:
GDS, LEF (outline, every pin on its layer, obstructions, the M7 supply straps as pins), Liberty
at SS, TT and FF (each written in a session of its own), the final netlist with and without
physical cells, SPEF per corner, SDC per mode and the pin list. The integration notes
(`doc/integration.rst`) say how the chip places and joins a column of 64 slices.
