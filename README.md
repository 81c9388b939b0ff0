# Snowfinch-MCE

Snowfinch-MCE is one slice of a coherent receiver's frequency-domain equalizer: a
pilot-aided 2x2 MIMO channel estimator and whitened MMSE combiner for two polarizations.
Every cycle it takes two FFT bins of both polarizations, and it returns the two combined bins
390 cycles later. From pilot blocks it estimates the Jones matrix of each of its 64 bins,
smooths it over pilot periods, tracks the noise covariance and refreshes the combiner's
weights within 310 cycles of the last pilot bin. The slice is the flat hard macro
`snowfinch_mce` in ASAP7 with eight SRAM macros, for a core clock of 1.0625 GHz (941 ps) at
SS, 0.63 V, 100 C, and a 250 MHz configuration clock.

![routed layout of run route_04 with the ECO of eco_09](runs/route.png)

The design plan (the specification, with the floorplan, clocking and closure), the interface
specification, the integration notes and the design review are in `doc/`. Runs and their
records are in `runs/`, with the table of runs and stage times in `runs/runs.csv`.

## Status

The slice is **not signed off**, and release 1.0 is not cut.

The last full `signoff run` was `signoff_03`, in both modes at SS, TT and FF with the project's
own checks beside it, on the layout of `route_04` (flow scripts up to global routing of commit
8396e9d) with the ECO stage of commit 88b7850 (`eco_05`). It gave **SIGNOFF FAIL**: 24 groups
passed, among them slack (setup and hold in both modes at every corner), ir, lvs, power and
goals; `routing` failed on 12 corner-spacing violations of the technology LEF's rule and `drc`
on one M2.S.6 marker; `electrical` and `clocks` failed only on pending rows with nothing left
under them, since removed. The project's `clock-tree` check missed the plan's 50 ps spread
(91.8 ps, pending after three kinds of tree).

Since then the ECO stage has changed four times (see `runs/eco_09.rst`, `runs/release_01.rst`
and `runs/release_02.rst`): it reads the layout after each routing session with the deck's
corner rules on M2 and M3 and the detailed router's own rule check, and since commit 53cc146 it
also reads the whole routed layout with the router's check. On the layout of `eco_09`, the
`routing` and `drc` groups alone (`signoff_corner_09`) left one corner-spacing violation on M3
and no M2.S.6 marker. The two release runs made from an empty build folder (`release_01` at
53cc146, `release_02` at ac69fe7) each repeated `route_04` to the figure and stopped in the
ECO on one short that its routing sessions could not mend, at one pin cluster of three nets on
M2; commit fb0209a routes the nets of every earlier session's violations together. No layout of
the present flow has been finished or signed off, and the views, the own checks and the
64-slice column check were last run on the layout of `signoff_03`.

## Targets and results

Figures of the layout come from run `signoff_03` and the own checks run beside it (layout of
`route_04` with `eco_05`, flow scripts of commit 88b7850), unless the run column names another.

| target | specification | measured | run |
|---|---|---|---|
| throughput | 2 bins per cycle | 2.000 | `signoff_03` bench (workload) |
| data latency | at most 392 cycles | 390 | `signoff_03` bench (workload) |
| new weights live | at most 320 cycles after the last pilot bin | 310 | `signoff_03` bench (workload) |
| bit-exact against the reference model | every bench run | 15 of 15 on the RTL, 22 of 22 gate-level runs on the synthesized and final netlists | `signoff_03` bench, gatesim |
| mutants caught, coverage | 26 of 30, 14 of 20 in control; 90% of lines and branches | pass (survivors listed by the run) | `signoff_03` mutants, coverage |
| synthesized cells | at most 150,000 | 126,879 | `signoff_03` size |
| netlists equal to the RTL | proved | equiv pass; rtl pass | `signoff_03` equiv, rtl |
| setup, routed and extracted | met in both modes at SS, TT and FF | pass (no failing endpoint); +6.2 ps at SS in the flow's timing | `signoff_03` slack, `eco_05` |
| hold, routed and extracted | met in both modes at SS, TT and FF | pass (no failing endpoint); +5.2 ps at FF, +16.7 ps at SS in the flow's timing | `signoff_03` slack, `eco_05` |
| register-file ports, func, every corner | no negative slack | all 12 ports pass; read 7 +47.5 ps and read 3 +56.2 ps of setup at SS, write 0 +8.0 ps of hold at FF | `make regfile-ports` |
| slew, capacitance, fanout | Liberty's and the SDC's limits | pass: no slew or capacitance miss (the three scan-enable nets split by the ECO); neither Liberty nor the SDC limits fanout | `signoff_03` electrical |
| clock slew at TT | at most 60 ps | pass, port skew too; the own check: 0 of 15,041 clock pins over 60 ps, worst 46.5 ps | `signoff_03` clocks, `make clock-tree` |
| static IR drop per rail | at most 3% | pass: 1.90% on VSS, 2.08% on VDD at TT (from the run's voltage files) | `signoff_03` ir |
| power, workload at TT | not specified | 96.0 mW (the SRAM macros at the limits file's estimate) | `signoff_03` power |
| DRC, LVS | no judged marker; LVS clean | **1 M2.S.6 marker** (corner-to-corner, at 87.00, 26.90 um) in 80 of 400 windows; no M3.S.6; LVS pass | `signoff_03` drc, lvs, pending |
| routing rules of the technology LEF | no violation | **12 corner-spacing violations** (10 M2, 1 M3, 1 M4) | `signoff_03` routing, pending |
| detailed routing | no violation | 0 (eight passes), 0 after the ECO's routing sessions | `route_04`, `eco_05` |
| clock spread, `clk` at SS | 50 ps (the plan's aim) | **91.8 ps** over all register and SRAM clock pins, after three kinds of tree | `make clock-tree`, `cts_03`, `grt_05_clock_layers`, pending |
| hold buffers | an order of magnitude fewer than 12,945 (aim) | 6,577 after the tree, 886 at global route | `cts_03`, `grt_04` |
| utilization, cells and macros over the core | 50% at the start | 49.5% at the start, 59.0% final | `make layout-figures` |
| SLVT share | at most 25% of cells | 19.8% of 133,245 | `make layout-figures` |
| outline | 153.90 x 246.24 um (die-area goal) | 153.90 x 246.24 um | `signoff_03` placement, goals |
| west pin order, east edge empty | as specified | pass | `make layout-figures`, floorplan check in CI |
| scan chains | 8, near-equal, lockup at a domain change | 1,869 and 7 x 1,868 flops; every chain flushed in the final netlist, and the run with a chain cut fails | `make scan-sim` |
| four-state simulation, no unknown control output after reset | pass | pass on the RTL and on the elaborated form (973 samples) | `make fourstate`, `make fourstate-elaborated` |
| hand-off views | every view built and consistent | pass: 224 signal pins in the abstract, the netlist, the pin list and each Liberty view; M7 supply pins | `make views` |
| 64 slices in one column | legal, pins aligned and in order, timing links | pass on the views of this layout; setup at SS +332.8 ps on `clk`, +1,406.6 ps on `cfg_clk` | `make column-check` |
| placed cells | about 50,000 (estimate) | 133,245 | `make layout-figures` |
| sign-off | SIGNOFF PASS | **SIGNOFF FAIL**: routing, drc; electrical and clocks on stale pending rows only | `signoff_03` |

The placed cell count is about 2.8 times the estimate; the plan ("Size and engine count")
explains why. The refresh length of 310 cycles is the design's fixed count, under the limit
of 320.

## Open items

`signoff/pending` holds one row, the clock spread below, with its figure and cause; it is not a
fault of the `signoff` command, and no row is.

- ECO convergence: in both release runs the ECO stopped on one M2 short at (148.7, 36.3) um among
  `_041727_`, `_042026_` and `net7682`, whose pins lie within 0.2 um; each routing session moved
  the short from one pair to another (`runs/release_02.rst`). Whether the present ECO mends it is
  not known until a run reaches it.
- Corner spacing (`routing`): 1 violation of the LEF's corner rule on M3 between `_047588_` and
  `net11270` at (82.035, 201.827) um on the layout of `eco_09` (run `signoff_corner_09`), against
  12 on M2 to M4 and one M2.S.6 marker in `signoff_03`. Since commit 53cc146 the ECO reads the
  whole routed layout with the router's check and routes the nets at its corner markers again;
  no finished layout has been read by sign-off since.
- Clock spread (own check `clock-tree`, the plan's 50 ps aim): 91.8 ps at SS. Three kinds of
  tree were tried: the stock builder (`cts_01`, `cts_02`, 127 to 148 ps), the branch balance
  with a buffer of its own for each SRAM clock pin (`cts_03`, 66.5 ps among the registers), and
  the clock nets routed on M4 to M7 to match the resistance the tree was balanced on
  (`grt_05_clock_layers`, 100.0 against 100.8 ps at global route). The spread lies inside engine
  1's gated clock group, whose subtree has a far level-5 net with leaves 60 ps apart; only a new
  tree and route can change that. The row stands after three attempts.
- Integration: in an abutted column the north and south pins lie on the seams under an
  abstract that obstructs M1 to M7, so the chip cannot reach them without a channel between
  slices (integration notes, "Column").
- Run time. On the present machine (15 cores, 47 GB) the release runs reached the ECO in 94
  and 104 minutes (synthesis 5, placement 5 to 6, tree 8 to 10, global route 9, detailed route
  44 to 45 at 14 threads). With the ECO at about 40 minutes, the finish at about 5 and sign-off
  at about an hour, `make signoff` from an empty build folder is estimated at about three hours;
  no run has yet gone through. `.ci/run` on a clean clone of commit 7a1be8b with an empty home
  folder passed in 1,030 s (17.2 minutes) on this machine, under the 20-minute aim (34 to 37
  minutes on the earlier, slower machine, where nothing in it was cut).
- Release 1.0 is not cut: no `v1.0` tag is set, because the release run, one `make signoff`
  from a clean checkout with an empty build folder, has not been made.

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
| `make checks-bad`, `make scan-sim-bad` | each own check on a bad input, where it must fail |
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
beside it. The release runs (`release_01`, `release_02`) give each stage's wall time, and
`runs/runs.csv` holds them.

`build/` holds every result and is not committed. It can be a link to a folder elsewhere. A
flow stage reruns when the content of its sources and scripts changes.

## Release 1.0

Not cut yet. Release 1.0 is to be the commit at which one `make signoff` from a clean checkout,
with `build/` emptied first, gives SIGNOFF PASS with the own checks passing (or leaves only
pending rows that the requirements allow, said plainly here), tagged `v1.0`. It is to hold the
RTL, constraints, flow and checks of this repository, and the hand-off views that `make views`
builds from the signed-off layout into `build/pnr/views/`: GDS, LEF (outline, every pin on its
layer, obstructions, the M7 supply straps as pins), Liberty at SS, TT and FF (each written in a
session of its own), the final netlist with and without physical cells, SPEF per corner, SDC per
mode and the pin list, together with the integration notes for a column of 64 slices.
