# Snowfinch-MCE

Snowfinch-MCE is one slice of a coherent receiver's frequency-domain equalizer: a
pilot-aided 2x2 MIMO channel estimator and whitened MMSE combiner for two polarizations.
Every cycle it takes two FFT bins of both polarizations, and it returns the two combined bins
390 cycles later. From pilot blocks it estimates the Jones matrix of each of its 64 bins,
smooths it over pilot periods, tracks the noise covariance and refreshes the combiner's
weights within 310 cycles of the last pilot bin. The slice is the flat hard macro
`snowfinch_mce` in ASAP7 with eight SRAM macros, for a core clock of 1.0625 GHz (941 ps) at
SS, 0.63 V, 100 C, and a 250 MHz configuration clock.

![routed layout of run release_03, which release_04 repeated](runs/route.png)

The design plan (the specification, with the floorplan, clocking and closure), the interface
specification, the integration notes and the design review are in `doc/`. Runs and their
records are in `runs/`, with the table of runs and stage times in `runs/runs.csv`.

## Status

**SIGNOFF PASS** from the `signoff` command in both modes at SS, TT and FF, in run `release_04`:
one `make signoff` from a clean checkout of commit 2b38901 with an empty build folder, 3 hours 9 minutes
on one machine of 15 cores and 47 GB (`runs/release_04.rst`). Every group passed (28), and six
had nothing to judge (frozen, antenna, rebuilt, levels, faults, record). Every figure of
`runs/signoff.csv` came out as in `release_03`, since the flow and the layout did not change,
and the same build read again with the release bars (`signoff run --release`) also gave SIGNOFF
PASS.
Beside the release run, the project's own checks passed on that layout (register-file ports,
layout figures, four-state, views, the 64-slice column with the chip's channel nets routed, and
the scan shift simulation) with one exception: the `clk` spread at SS is 91.8 ps against the
plan's aim of 50 ps (`make clock-tree`). That aim was missed by three different kinds of tree,
and it stood in `signoff/pending` with its figure and cause (see Open items). The statement of work counts the
design as signed off only when those own checks pass as well, so the slice is **released with
that miss listed, and is not signed off in full**. Release 1.1 is the tag `v1.1` on commit
2b38901, the commit of `release_04`.

Since release 1.1 the main branch holds the clock tree rebuilt by location for release 1.2 (see
"Release 1.2, in progress" below). Its flow differs from the released one from global placement
on, it has not had a release run yet, and the figures of the targets table below are those of
release 1.1, not of the main branch.

## Targets and results

Every figure comes from run `release_04` (commit 2b38901), from the sign-off command's report or
from the own checks run beside it, unless the run column names another. The layout is that of
`release_03` (release 1.0) to the figure.

| target | specification | measured | run |
|---|---|---|---|
| throughput | 2 bins per cycle | 2.000 | `release_04` bench (workload) |
| data latency | at most 392 cycles | 390 | `release_04` bench (workload) |
| new weights live | at most 320 cycles after the last pilot bin | 310 | `release_04` bench (workload) |
| bit-exact against the reference model | every bench run | 11 of 11 runs on the RTL; gate-level runs on the synthesized and final netlists from four start states each | `release_04` bench, gatesim |
| mutants caught, coverage | 85% of all, 70% in control; 90% of lines and branches | 29 of 30 and 16 of 20 (survivors listed by the run); 98.2% of lines, 97.0% of branches | `release_04` mutants, coverage |
| synthesized cells | at most 150,000 | 118,912 without buffers and ties (126,879 in all) | `release_04` size |
| netlists equal to the RTL | proved | equiv and rtl pass (9 of 47,209 compare points of rtl rest on 20,000 random cycles) | `release_04` equiv, rtl |
| setup, routed and extracted | met in both modes at SS, TT and FF | pass; +7.6 ps at SS, +237 ps at TT, +346 ps at FF in func | `release_04` slack |
| hold, routed and extracted | met in both modes at SS, TT and FF | pass; +5.2 ps at FF, +11.0 ps at SS in func | `release_04` slack |
| register-file ports, func, every corner | no negative slack | all 12 ports pass; read 7 +47.5 ps and read 3 +56.2 ps of setup at SS, write 0 +8.0 ps of hold at FF | `release_04` `regfile-ports` |
| slew, capacitance, fanout | Liberty's and the SDC's limits | pass: worst slew 311 ps of 320 at FF, worst load 16.4 fF of 23.0; neither Liberty nor the SDC limits fanout | `release_04` electrical |
| clock slew at TT | at most 60 ps | pass, 46.6 ps; port skew at every corner passes (15.7 ps at SS on `clk`, limit 47.1) | `release_04` clocks, `make clock-tree` |
| static IR drop per rail | at most 3% | pass: 1.90% on VSS, 2.08% on VDD at TT (estimate), which leaves the chip's grid 1.10% and 0.92% | `release_04` ir |
| power, workload at TT | not specified | 96.0 mW (the SRAM macros at the limits file's estimate) | `release_04` power |
| DRC, LVS | no judged marker; LVS clean | pass: no judged marker in 80 of 400 windows, nor in two other draws of 80 on the same layout; LVS pass (metal traced to the pins, no device extraction in the kit) | `release_04` drc, lvs; `drc_seeds_01` |
| routing rules of the technology LEF | no violation | pass: 0 violations, 0 shorts, 0 opens | `release_04` routing |
| detailed routing | no violation | 0 after eight passes; 0 after the ECO's routing sessions | `release_04` |
| clock spread, `clk` at SS | 50 ps (the plan's aim) | **91.8 ps** over all register and SRAM clock pins, after three kinds of tree | `release_04` `make clock-tree`, `cts_03`, `grt_05_clock_layers`, pending |
| hold buffers | an order of magnitude fewer than 12,945 (aim) | 6,577 after the tree, 886 at global route, 13 in the ECO | `release_04` flow logs |
| utilization, cells and macros over the core | 50% at the start | 51.6% at the start (the outline is fixed, the synthesized area grew slightly), 58.9% final | `release_04` floorplan log, `layout-figures` |
| SLVT share | at most 25% of cells | 19.8% of 133,245 | `release_04` `layout-figures` |
| outline | 153.90 x 246.24 um (die-area goal) | 153.90 x 246.24 um | `release_04` placement, goals |
| west pin order, east edge empty | as specified | pass | `release_04` `layout-figures`; floorplan check in CI |
| scan chains | 8, near-equal, lockup at a domain change | 1,869 and 7 x 1,868 flops; every chain flushed in the final netlist; the netlist with a chain cut fails that chain | `release_04` `scan-sim` |
| four-state simulation, no unknown control output after reset | pass | pass on the RTL and on the elaborated form (973 samples) | `release_04` `fourstate` |
| hand-off views | every view built and consistent | pass: 224 signal pins in the abstract, the netlist, the pin list and each Liberty view; M7 supply pins; the M4 and M5 obstructions open at all 224 edge pins, each opening free of other shapes | `release_04` `make views` |
| 64 slices in one column | legal, pins aligned and in order, timing links, every north and south pin wired by the chip's router | pass at a pitch of 259.20 um (12.96 um channel): 5,760 nets routed, no overflow, violation or open, every pin reached (798 s); setup at SS +332.8 ps on `clk`, +1,406.6 ps on `cfg_clk`; the abutted column of release 1.0 fails | `release_04` `make column-check`; `column_01` |
| placed cells | about 50,000 (estimate) | 133,245 | `release_04` `layout-figures` |
| sign-off | SIGNOFF PASS | **SIGNOFF PASS** | `release_04` |

The placed cell count is about 2.7 times the estimate; the plan ("Size and engine count")
explains why. The refresh length of 310 cycles is the design's fixed count, under the limit
of 320.

## Open items

The list of open items is the locked `tb/pending`, which holds the one row `*`; the row for the
clock spread that `signoff/pending` held up to release 1.1 was taken out with that file, and the
project's own items are listed here. None is a fault of the `signoff` command (no `tool:` row).
No limit of the specification was found to misstate the requirements.

- Release 1.2 is not made: no release run of the rebuilt tree has been made, and the first
  attempt (`release_05`, commit 8d7d7f6) stopped at global routing (EST-0104), fixed in commit
  65f1ad4. The development run `route_05` (below) is the only routed layout of the new tree, and
  it was not taken through the ECO or the sign-off command.
- Release 1.2's tree, still to do before its release run: the power (102.5 against 96.0 mW in
  `route_05`: fewer balance delay cells and smaller clone sizes, since the balance now runs twice
  and the clones are sized to 58 ps at SS), the ECO's clock-sink rule of 55 ps at SS, which the
  clones' nets exceed while meeting 60 ps at TT, the one tree pin at 62.0 ps, the input hold path
  from `cfg_data` on `cfg_clk` (-58.9 ps with the scan controls free, with `cfg_clk`'s insertion at
  SS up from 358 to 476 ps), and the integration notes' latency table, which still gives release
  1.1's figures.
- Clock spread of the released layout (own check `clock-tree`, the plan's 50 ps aim): 91.8 ps at SS on the layouts of
  `signoff_03`, `release_03` and `release_04`. Three kinds of tree were tried: the stock builder
  (`cts_01`, `cts_02`, 127 to 148 ps), the branch balance with a buffer of its own for each SRAM
  clock pin (`cts_03`, 66.5 ps among the registers), and the clock nets routed on M4 to M7 to
  match the resistance the tree was balanced on (`grt_05_clock_layers`, 100.0 against 100.8 ps
  at global route). The spread lies inside engine 1's gated clock group, whose subtree has a far
  level-5 net with leaves 60 ps apart; only a new tree and route can change that. Setup, hold,
  clock slew and port skew pass at every corner with this spread.
- Integration: the column needs the chip's routing channel of 12.96 um below every slice and
  above the last (a pitch of 259.20 um), fed from the east side; an abutted column cannot be
  wired (integration notes, "Column"). The column check routes the channels in eight windows of
  eight channels, because one router run over the whole 16.6 mm column needs more memory than
  the machine has, and it reads the abstract, so the layout across the channel is left to the
  chip's DRC. The opened abstract relies on `DESIGNRULEWIDTH`; a router that ignores it needs
  the wide spacing (0.072 um) and finds no room in the openings.
- IR drop: the chip's grid may drop at most 1.10% on VSS and 0.92% on VDD from its supply to the
  block's feed points, since the block takes 1.90% and 2.08% of the specification's 3%. The
  block's figures are estimates (typical-only SRAM views), and the limits file does not hold the
  split.
- DRC coverage: the deck read 80 of the die's 400 windows in each of three draws on the released
  layout (default, seeds 2 and 3, `drc_seeds_01`), with no judged marker; how far the draws
  overlap is not reported, so at most 240 windows have been read.
- CI takes 14.2 minutes on a clean clone (commit 65f1ad4, empty home folder), under the 20-minute
  aim.
- Not yet run: `make clock-tree-bad` with its new fault (the most loaded clock buffer made the
  weakest), so the tree-pin item of `make clock-tree` has not been seen to fail on a bad input; it
  did report its one miss on `route_05`.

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
beside it. In `release_04` it took 189 minutes: synthesis 5, floorplan 1, placement 6, tree 9,
global route 10, detailed route 50, ECO 51, finish 5 and the sign-off command 52, with the
views and own checks done 25 minutes into it (the column check's routing 13 of them). `runs/runs.csv` holds every run's stage times.
The flow is deterministic at these thread counts: the four release runs repeated `route_04`'s
detailed-routing passes to the figure, and `release_04` wrote the final DEF of `release_03` byte
for byte.

`build/` holds every result and is not committed. It can be a link to a folder elsewhere. A
flow stage reruns when the content of its sources and scripts changes.

## Release 1.2, in progress

The clock tree is rebuilt at its cause (Snowfinch-MCE design plan, "Configuration and clocking"):
the clock gates are cloned by location into 789 clusters of at most 24 registers within 20 um,
each clone drives its cluster itself, scan is stitched cluster by cluster, the ports and trunk are
buffered, every clock driver is sized for the 60 ps limit, and the branches are balanced by delay
at the tree stage and again on the global router's parasitics. The tree stage repairs hold to the
SDC's uncertainty and global routing to 8 ps over it. `make clock-tree` now holds the tree's own
pins to 60 ps at TT, and `make clock-report` with `scripts/reports/power_split.py` gives the
clock domains, hold buffers by kind and the power by instance kind.

Figures so far, none from a release run:

| figure | release 1.1 (`release_04`) | rebuilt tree, `route_05` (routed, no ECO) |
|---|---|---|
| `clk` spread at SS, `make clock-tree` | 91.84 ps | 42.84 ps (pass, limit 50) |
| mean `clk` insertion at SS | 490 ps | 451.5 ps |
| clock pins over 60 ps at TT | 0 | 0 (worst 57.8 ps) |
| tree buffer and clock-gate pins over 60 ps at TT | 84 | **1** (62.0 ps, now judged: miss) |
| hold buffers, all stages | 7,476 | 3,639 (tree 2,259, global route 1,380; no ECO run) |
| power at TT on the workload | 96.0 mW | **102.5 mW** (miss) |
| of it: clock tree buffers, clock gates | 6.65, 0.03 mW | 11.45, 1.82 mW |
| of it: registers, other logic, hold buffers | 8.51, 11.23, 0.41 mW | 8.62, 11.22, 0.26 mW |
| SRAMs (Liberty plus the specification's estimate) | 69.18 mW | 69.18 mW |
| signal wire | 726,059 um | 730,260 um |

The rebuilt tree meets the spread and halves the hold buffers, but on this layout it costs 6.5 mW
more than release 1.1: 4,969 tree cells (about 1,900 of them balance delay cells) and 789 clock gate
clones sized up to `ICGx5`. One tree pin is 2 ps over the limit, setup and hold miss by a few ps
before the ECO (-17.5 ps and -4.8 ps at SS), and the ECO stage, which buffers every clock sink over
55 ps at SS, found 8,455 of them on the clones' nets and was stopped (`runs/route_05.rst`).

The reading of release 1.1's tree that set these changes is `runs/clock_cause_01.rst`, and the
attempts at the tree and global routing are `runs/tree_01.rst`.

## Release 1.1

Release 1.1 is the tag `v1.1` on commit 2b38901. At that commit, run `release_04` built the
layout with one `make signoff` from a clean checkout with `build/` emptied first, and the
sign-off command gave SIGNOFF PASS with every figure of release 1.0. The layout is that of
release 1.0 (the final DEF is identical); what changed is the column the chip builds from it
and the abstract. The slices stand at a pitch of 259.20 um with a routing channel of 12.96 um,
twelve periods of the chip's M8 grid, so the feed points of `signoff/power_sources.toml` hold in
every slice. The abstract opens its M4 and M5 obstructions at the 224 edge pins, each opening
proven free of other shapes in the layout. `make column-check` routes all 5,760 north and south
pins of the 64 slices to the chip's ports in the channels with OpenROAD's global and detailed
routers, with no overflow, violation or open. The integration notes give the pitch, the
channel's derivation, the west pins in the column's frame, the chip's M8 pattern and the split
of the IR drop per rail. The clock-spread aim stays missed and listed (Open items), so as with
release 1.0 the slice is released with that miss and is not signed off in full. Later commits on
the main branch add only run records and documents.

## Release 1.0

Release 1.0 is the tag `v1.0` on commit 7a1be8b. At that commit, run `release_03` built the
layout with one `make signoff` from a clean checkout with `build/` emptied first, and the
sign-off command gave SIGNOFF PASS. The project's own clock-spread aim is missed and listed
(Open items), so the release goes on with the slice not signed off in full. The commits up to
release 1.1 changed run records, documents, the wording of the pending row, the abstract and
the column check, and left the layout as it was.

The release holds the RTL, constraints, flow and checks of this repository. The hand-off views
are built by `make views` from the final layout into `build/pnr/views/`, and are not committed:
GDS, LEF (outline, every pin on its layer, obstructions, the M7 supply straps as pins), Liberty
at SS, TT and FF (each written in a session of its own), the final netlist with and without
physical cells, SPEF per corner, SDC per mode and the pin list. The integration notes
(`doc/integration.rst`) say how the chip places and joins a column of 64 slices.
