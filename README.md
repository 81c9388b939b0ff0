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
"Release 1.2, in progress" below). Its release run `release_06` (commit 8334bd5) met every clock
target and every own check, but the sign-off command gave **SIGNOFF FAIL** on 11 routing-rule
violations that the ECO stage's corner repair left in the register file (`runs/release_06.rst`), so
release 1.2 is not made and not tagged. Since then the ECO routes its nets on the whole block with the
detailed router's incremental pass, in place of a session that held every other wire as special
wiring; on a development layout sign-off's `routing` group passed with it (`runs/eco_13.rst`). A new
release run of the current commit comes next. The figures of the targets table below are those of
release 1.1.

## Open items

The list of open items is the locked `tb/pending`, which holds the one row `*`; the row for the
clock spread that `signoff/pending` held up to release 1.1 was taken out with that file, and the
project's own items are listed here. None is a fault of the `signoff` command (no `tool:` row).
No limit of the specification was found to misstate the requirements.

- Release 1.2 is not made: its release run `release_06` (commit 8334bd5) gave SIGNOFF FAIL on the
  `routing` group, 11 violations of the technology LEF's corner-spacing and M4 end-of-line rules
  around three nets of the register file's write data near (89 to 99, 41 to 56) um; the DRC draw of
  seed 3 fails on the same M4 place. Detailed routing left none: the ECO stage's corner-repair rounds
  routed those nets again next to each other and did not converge (23, 1, 8, 19, 16 markers), nor did
  routing both nets of a marker together (`eco_11`) or every short net around a marker (`eco_12`).
  The cause: the ECO's routing sessions held every other wire as special wiring, against which the
  router keeps no corner rule. The ECO now routes on the whole block (`eco_13`): on that development
  layout the full sign-off command passed 28 groups, `routing` and `drc` among them, and failed only
  `record`, because `runs/signoff.csv` still holds release 1.1's endpoint counts (the release run
  renews it with `--record`); the views and own checks were not run on it. No release run has been
  made with it yet: that run (about 3 hours), the tag `v1.2` and the renewed `runs/signoff.csv` come
  next. Everything else of `release_06` passed (27 sign-off groups and every own check), and it meets
  the plan's clock targets: `clk` spread at SS 41.29 ps, no clock or tree pin over 60 ps at TT, 3,168
  hold buffers.
- The ECO's own check in tiles (`drt::check_drc`) finds markers that sign-off's `routing` group does
  not: on `eco_13`'s layout one corner spacing and eight end-of-line keep-outs between two nets, where
  sign-off passed. They are reported in `eco_report.txt` and not repaired; where sign-off finds a
  corner marker, a repair round (one net rerouted under an obstruction, in a further routing session
  on the whole block, about 17 minutes) is the next step. That round was tried once and stopped
  before it ended.
- Release 1.2's power is 97.8 mW at TT on the workload against release 1.1's 96.0 mW: the 789 clock
  gate clones take 1.8 mW where release 1.1's 76 gates took 0.03 mW (`runs/release_06.rst`).
- The integration notes' clock table gives release 1.1's figures, the released views; release_06's
  are in its run record (`clk` mean at SS 453.8 ps, `cfg_clk` 480.4 ps).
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
- `make clock-tree-bad` with its new fault (the most loaded clock buffer made the weakest) was run
  on the tree database of `release_06` and failed as it must (49 tree pins over 60 ps at TT).
- CI took 16.0 minutes on a clean clone at commit 4fa5928 (empty home folder, run at low priority
  beside the sign-off command), under the 20-minute aim; later commits change only documents and records.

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
routing alone at 14, the ECO's repair at 8 (its check of the whole routed layout beside it at 6), its
routing on the whole block at 14 and its checks and timing report at 8, the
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
buffered, every clock driver is sized for the 60 ps limit (again at global routing on the router's
parasitics, with a repeater on a top-size buffer's long branch), and the branches are balanced by
delay cells placed as high in the tree as the branches below allow, at the tree stage and again at
global routing. The tree stage repairs hold to the SDC's uncertainty, global routing to 8 ps over
it and setup to 30 ps, and the ECO judges clock sinks at TT against the specification's 60 ps.
`make clock-tree` holds the tree's own pins to 60 ps at TT, and `make clock-report` with
`scripts/reports/power_split.py` gives the clock domains, hold buffers by kind and the power by
instance kind.

| figure | release 1.1 (`release_04`) | `route_05` (routed, no ECO) | release run `release_06` |
|---|---|---|---|
| sign-off | SIGNOFF PASS | not run | **SIGNOFF FAIL** (routing: 11) |
| `clk` spread at SS, `make clock-tree` | 91.84 ps | 42.84 ps | 41.29 ps (pass, limit 50) |
| mean `clk` insertion at SS | 490.2 ps | 451.5 ps | 453.8 ps |
| clock pins over 60 ps at TT | 0 | 0 | 0 |
| tree buffer and clock-gate pins over 60 ps at TT | 84 | 1 | 0 |
| hold buffers (tree, global route, ECO) | 7,476 (6,577, 886, 13) | 3,639 (2,259, 1,380, none) | 3,168 (2,165, 978, 25) |
| clock tree cells, their power | not counted here, 6.65 mW | 4,969, 11.45 mW | 1,612, 6.69 mW |
| power at TT on the workload | 96.0 mW | 102.5 mW | 97.8 mW |
| setup at SS, hold at FF (sign-off) | +7.6, +5.2 ps | not run | +11.6, +5.0 ps |
| placed cells, utilization | 133,245, 58.95% | not recorded | 129,193, 58.07% |
| signal wire | 726,059 um | 730,260 um | 722,060 um |

The attempts are `runs/tree_01.rst` and `runs/tree_02.rst`, the reading of release 1.1's tree is
`runs/clock_cause_01.rst`, the ECO's clock-sink rule is `runs/eco_10.rst`, the release run is
`runs/release_06.rst`, and the ECO's routing on the whole block, which replaces the corner repair that
failed there, is `runs/eco_12.rst` and `runs/eco_13.rst`.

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
