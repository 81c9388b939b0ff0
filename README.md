# Snowfinch-MCE

Snowfinch-MCE is one slice of a coherent receiver's frequency-domain equalizer: a
pilot-aided 2x2 MIMO channel estimator and whitened MMSE combiner for two polarizations.
Every cycle it takes two FFT bins of both polarizations, and it returns the two combined bins
390 cycles later. From pilot blocks it estimates the Jones matrix of each of its 64 bins,
smooths it over pilot periods, tracks the noise covariance and refreshes the combiner's
weights within 310 cycles of the last pilot bin. The slice is the flat hard macro
`snowfinch_mce` in ASAP7 with eight SRAM macros, for a core clock of 1.0625 GHz (941 ps) at
SS, 0.63 V, 100 C, and a 250 MHz configuration clock.

![routed layout of run release_10, release 1.3](runs/route.png)

The design plan (the specification, with the floorplan, clocking and closure), the interface
specification, the integration notes and the design review are in `doc/`. Runs and their
records are in `runs/`, with the table of runs and stage times in `runs/runs.csv`.

## Status

Release 1.3 (tag `v1.3`, commit 85c5538) is the signed-off release, and the figures below are its own.
It carries three mends of release 1.2: a `clear_status` written while the core is in reset no longer
acts (interface specification, "Registers"; bench case `reset_clear`), every routing stage sets clock
layers M4 to M7, and a miss of any own check fails `make signoff`. With them came two changes of the
ECO: the far sinks of a clock gate get a copy of the gate, and a split group far from its net's driver
gets its buffer half-way to the driver.

**SIGNOFF PASS** from the `signoff` command in both modes at SS, TT and FF, in run `release_10`:
one `make signoff SIGNOFF_FLAGS=--record` from a clean checkout of commit 85c5538 with an empty build
folder, 4 hours 57 minutes on one machine of 15 cores and 47 GB (`runs/release_10.rst`), which exited 0. Every
group passed (28), and six had nothing to judge (frozen, antenna, rebuilt, levels, faults, and
record, which with `--record` renewed `runs/signoff.csv` instead of comparing).

Beside the release run, every own check passed on that layout: the twelve register-file ports at
every corner, the layout figures (SLVT 20.97%, west pin order, east edge empty), four-state, the
views, the 64-slice column with the chip's channel nets routed, the scan shift simulation, and the
clock tree (`clk` spread at SS 41.52 ps against the plan's 50 ps, no clock pin and no pin of the
tree's buffers and clock gates over 60 ps at TT). **The slice is signed off.** Two aims are missed
and listed under Open items: power at TT on the workload is 97.42 mW against release 1.1's 96.0 mW,
and the 2,941 hold buffers meet the bound of half of release 1.1's 7,476 but not the aim of about
1,300.

## Targets and results

Every figure comes from run `release_10` (commit 85c5538, tag `v1.3`), from the sign-off command's
report or from the own checks run beside it, unless the run column names another.

| target | specification | measured | run |
|---|---|---|---|
| throughput | 2 bins per cycle | 2.000 | `release_10` bench (workload) |
| data latency | at most 392 cycles | 390 | `release_10` bench (workload) |
| new weights live | at most 320 cycles after the last pilot bin | 310 | `release_10` bench (workload) |
| bit-exact against the reference model | every bench run | 12 of 12 runs on the RTL, `reset_clear` among them; gate-level runs on the synthesized and final netlists (24 of 24) | `release_10` bench, gatesim |
| mutants caught, coverage | 85% of all, 70% in control; 90% of lines and branches | 29 of 30 and 16 of 20 (survivors listed by the run); 98.2% of lines, 97.0% of branches | `release_10` mutants, coverage |
| synthesized cells | at most 150,000 | 118,258 without buffers and ties (126,175 in all) | `release_10` size |
| netlists equal to the RTL | proved | equiv and rtl pass (9 of 47,209 compare points of rtl rest on 64 random runs of 20,000 cycles) | `release_10` equiv, rtl |
| setup, routed and extracted | met in both modes at SS, TT and FF | pass; +26.6 ps at SS, +264.6 ps at TT, +341.5 ps at FF in func | `release_10` slack |
| hold, routed and extracted | met in both modes at SS, TT and FF | pass; +5.1 ps at FF, +6.5 ps at SS in func | `release_10` slack |
| register-file ports, func, every corner | no negative slack | all 12 ports pass; read 7 +67.9 ps and read 3 +95.9 ps of setup at SS, read 0 +8.6 ps of hold at FF | `release_10` `regfile-ports` |
| slew, capacitance, fanout | Liberty's and the SDC's limits | pass: worst slew 314.2 ps of 320 at SS (a clock gate's enable), worst load 12.8 fF of 23.0 at FF; neither Liberty nor the SDC limits fanout | `release_10` electrical |
| clock slew at TT | at most 60 ps | pass, 59.1 ps at a clock pin, 53.1 ps at a pin of the tree's buffers and clock gates; port skew at every corner passes (8.1 ps at SS and 17.9 ps at FF on `clk`, limit 47.1) | `release_10` clocks, `make clock-tree` |
| clock spread, `clk` at SS | at most 50 ps (the plan) | 41.52 ps over all 14,288 register and SRAM clock pins (91.84 ps in release 1.1); mean insertion 467.2 ps (490.2) | `release_10` `make clock-tree` |
| static IR drop per rail | at most 3% | pass: 1.90% on VSS, 2.09% on VDD at TT (estimate), which leaves the chip's grid 1.09% and 0.91% | `release_10` ir |
| power, workload at TT | below release 1.1's 96.0 mW (release 1.2 aim) | **97.42 mW**, missed (the SRAM macros at the limits file's estimate) | `release_10` power |
| hold buffers, all stages | at most 3,738 (half of release 1.1's 7,476), aim about 1,300 | 2,941: 1,955 at the tree, 949 at global route, 37 in the ECO | `release_10` flow logs |
| DRC, LVS | no judged marker; LVS clean | pass: no judged marker in 80 of 400 windows; LVS pass (metal traced to the pins, no device extraction in the kit). The draws of seeds 2 and 3 found none on release 1.2's layout and were not run on this one | `release_10` drc, lvs; `release_07` seeds 2 and 3 |
| routing rules of the technology LEF | no violation | pass: 0 violations, 0 shorts, 0 opens | `release_10` routing |
| detailed routing | no violation | 0 after the detailed router's passes; 0 after the ECO's routing of 114 nets | `release_10` |
| utilization, cells and macros over the core | 50% at the start | 51.4% at the start (the outline is fixed, the synthesized area grew slightly), 57.79% final | floorplan log, `release_10` `layout-figures` |
| SLVT share | at most 25% of cells | 20.97% of 128,273 | `release_10` `layout-figures` |
| outline | 153.90 x 246.24 um (die-area goal) | 153.90 x 246.24 um | `release_10` placement, goals |
| west pin order, east edge empty | as specified | pass | `release_10` `layout-figures`; floorplan check in CI |
| scan chains | 8, near-equal, lockup at a domain change | 1,869 and 7 x 1,868 flops; every chain flushed in the final netlist; the netlist with a chain cut fails that chain | `release_10` `scan-sim` |
| four-state simulation, no unknown control output after reset | pass | pass on the RTL and on the elaborated form (973 samples) | `release_10` `fourstate` |
| hand-off views | every view built and consistent | pass: 224 signal pins in the abstract, the netlist, the pin list and each Liberty view; M7 supply pins; the M4 and M5 obstructions open at all 224 edge pins, each opening free of other shapes | `release_10` `make views` |
| 64 slices in one column | legal, pins aligned and in order, timing links, every north and south pin wired by the chip's router | pass at a pitch of 259.20 um (12.96 um channel): 5,760 nets routed, no overflow, violation or open, every pin reached; setup at SS +243.3 ps on `clk`, +1,412.6 ps on `cfg_clk` | `release_10` `make column-check` |
| placed cells | about 50,000 (estimate) | 128,273 | `release_10` `layout-figures` |
| sign-off | SIGNOFF PASS | **SIGNOFF PASS** | `release_10` |

The placed cell count is about 2.6 times the estimate; the plan ("Size and engine count")
explains why. The refresh length of 310 cycles is the design's fixed count, under the limit
of 320.

## Open items

The list of open items is the locked `tb/pending`, which holds the one row `*`, so the project's
own items are listed here. None is a fault of the `signoff` command (no `tool:` row). No limit of
the specification was found to misstate the requirements.

- No flow stage stops on the ECO's own electrical report of the final layout (`final_electrical.txt`),
  which listed the slew miss of `release_09` before the sign-off command did. In `release_10` it is
  empty; the sign-off command's `electrical` group is what judges it.
- Power at TT on the workload is 97.42 mW in release 1.3 (97.8 mW in release 1.2) against release
  1.1's 96.0 mW, so the aim of less power is missed. The SRAMs take 69.1 to 69.2 mW in each release; in release 1.2 the clock network costs more: the 789
  clock-gate clones take 1.82 mW (release 1.1's 76 gates took 0.03 mW) and the balance's 1,208 delay
  cells 2.27 mW (`runs/release_07.rst`). Three trees were tried for the clock network's power (a
  builder's subtree below every clone, no subtree, and the delay cells hoisted up the tree; plan,
  "Configuration and clocking"). Fewer clones (a coarser cluster bound) and fewer delay cells
  (branches equal by construction) are the untried next steps.
- Hold buffers: 2,941 in release 1.3 (3,168 in release 1.2) against the aim of about 1,300 (7,476 in
  release 1.1). By what they feed and by stage they are given in `runs/release_10.rst` and
  `runs/release_07.rst`.
- The ECO's own check in tiles (`drt::check_drc`) finds markers that sign-off's `routing` group does
  not: 19 between two nets on release 1.3's layout (`release_10`: corner spacings on M4 twice and on
  M5 once, 16 end-of-line keep-outs), where sign-off passed. They are reported in the ECO's
  `eco_report.txt` and not repaired. Where sign-off finds a corner marker, the repair is one net
  rerouted under an obstruction in a further routing session on the whole block (about 17 minutes);
  the flow has no such step.
- Clock wire by layer: every routing stage sets clock layers M4 to M7, but the global router applies
  them only to the tree's own nets (925 nets that drive no flop, latch, clock gate or SRAM clock pin).
  The 1,503 register nets are routed on M2 to M7 like signal nets, with 73.4% of their guide length on
  M2 and M3 (`make clock-guides`, `release_09`), so 62.0% of the routed clock wire lies on M2 and M3
  (`make wire-report`, `release_10`).
  The spread and transitions are measured on the extracted final layout and include it; holding the
  register nets to M4 and above has not been tried.
- Signal wire by layer: release 1.3's routed layout carries 677,256 um of signal wire, 44.1% of it on
  M3 and 2.5% on M6 and M7 (`make wire-report`, `runs/release_10.rst`; release 1.2: 686,444 um, 43.3%
  and 2.2%). Release 1.1's split by layer
  is not on record (its layout is not on this machine and its sign-off report kept the total, 726,059
  um); detailed routing of releases 1.2 and 1.3 left no violation, so the layer use was not changed.
- Integration: the column needs the chip's routing channel of 12.96 um below every slice and
  above the last (a pitch of 259.20 um), fed from the east side; an abutted column cannot be
  wired (integration notes, "Column"). The column check routes the channels in eight windows of
  eight channels, because one router run over the whole 16.6 mm column needs more memory than
  the machine has, and it reads the abstract, so the layout across the channel is left to the
  chip's DRC. The opened abstract relies on `DESIGNRULEWIDTH`; a router that ignores it needs
  the wide spacing (0.072 um) and finds no room in the openings.
- Integration: release 1.3's mean `clk` insertion at SS is 12.8 ps more and its mean `cfg_clk`
  insertion 70.8 ps less than release 1.2's (`make clock-tree`), so a chip tree balanced to release
  1.2's timing models must be balanced again (integration notes, "Clocks"). Why the `cfg_clk`
  insertion fell has not been read out of the tree.
- IR drop: the chip's grid may drop at most 1.09% on VSS and 0.91% on VDD from its supply to the
  block's feed points, since the block takes 1.90% and 2.09% of the specification's 3% in release
  1.3 (1.91% and 2.08% in release 1.2, which left 0.92% on VDD). The
  block's figures are estimates (typical-only SRAM views), and the limits file does not hold the
  split.
- DRC coverage: the deck read 80 of the die's 400 windows on release 1.3's layout, in the default
  draw only, with no judged marker. On release 1.2's layout it read 80 in each of three draws
  (default, seeds 2 and 3), with no judged marker; how far those draws overlap is not reported. The
  draws of seeds 2 and 3 were not run on release 1.3's layout.
- Not run on release 1.3's layout: `make checks-bad`, `make own-checks-bad`, `make clock-tree-bad`,
  `make views-lef-notch-bad` and `make views-check-dropped-port`. `make scan-sim-bad` ran with the own
  checks and failed on the cut chain as it must. `make own-checks-bad` failed as it must on the layout
  of `release_09`, and `make clock-tree-bad`, `make views-lef-notch-bad` and
  `make views-check-dropped-port` on release 1.2's; the check scripts have not changed since
  `release_09`. The bad inputs of the register-file port, layout-figure and column checks in
  `make checks-bad` were last run in `release_04`, where each failed.
- CI took 24.2 minutes on a clean clone at commit a728ec4 (empty home folder, at low priority, with no
  other run; 22.6 minutes at commit c01704b, up to 30.0 beside a release run), over the 20-minute aim.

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
| `make own-checks` | the views, every own check of `make checks` and the scan shift simulation; a miss of any check fails it |
| `make signoff` | the finished layout, then the full `signoff run` (`SIGNOFF_JOBS`, 10 by default, and `SIGNOFF_FLAGS=--record` to renew `runs/signoff.csv`) with `make own-checks` beside it; it fails if the command does not pass or any own check misses |
| `make checks-bad`, `make own-checks-bad`, `make views-check-dropped-port`, `make views-lef-notch-bad`, `make scan-sim-bad` | each own check on a bad input, where it must fail |
| `make wire-report`, `make clock-guides`, `make clock-report` | for the run records: routed wire by layer, the clock nets' global-routing guides by layer (register and tree nets apart), the clock tree and hold buffers |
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
beside it. In `release_10` it took 297 minutes: synthesis 11, floorplan and placement 11, tree 32,
global route 24, detailed route 62, ECO 60 (repair 15, routing 32, checks and report 13), finish 8
and the sign-off command 89, with the views and own checks done 46 minutes into it (a CI run shared
the machine in the first half hour). In `release_07` it took 190 minutes. `runs/runs.csv` holds every run's stage times.
The flow is deterministic at these thread counts: `release_04` wrote the final DEF of `release_03`
byte for byte, and `release_07` wrote the placed and routed databases and the final DEF of the development runs
`route_06` and `eco_13` byte for byte (MD5). `release_10` wrote the ECO's repaired database with the
same MD5 as two earlier starts of the same commit that machine restarts stopped.

`build/` holds every result and is not committed. It can be a link to a folder elsewhere. A
flow stage reruns when the content of its sources and scripts changes.

## Release 1.3

Release 1.3 is the tag `v1.3` on commit 85c5538. At that commit, run `release_10` built the layout
with one `make signoff SIGNOFF_FLAGS=--record` from a clean checkout with `build/` linked to an empty
folder, and the sign-off command gave SIGNOFF PASS with every own check passing and `make signoff`
exiting 0 (`runs/release_10.rst`). Later commits on the main branch change run records, documents,
comments and the reference model's assumed running-flag hold (now the specification's 32 cycles; the
case generator writes every committed case unchanged). The one change to the RTL rewords a two-line
comment in the configuration crossing; synthesis of it gives `release_10`'s netlist to the byte (`runs/synth_compare_01.rst`), so
the layout of release 1.3 stands for it. The interface specification ("Registers", "Where requests
meet") now states what the design does after a core reset: a status change made while the core holds
its running flag low counts from 34 `clk` cycles after the first `clk` edge that sees `rst_n` high,
and a `clear_status` written before the configuration side sees the core running again (at the latest
34 `clk` and three `cfg_clk` cycles after that edge) is dropped, so a break sampled after the release
stays set.

Release 1.3 mends three faults of release 1.2:

- A `clear_status` written while the core is in reset acted about 45 cycles after the core's release
  and erased every break recorded since. The configuration side now drops a pending clear while it
  does not see the core running (interface specification, "Registers"); a `restart` written during a
  core reset is still sent after the release and acts at the first X window, where the pair count is
  already zero (interface specification, "Configuration crossing"). The reference model and case generator follow it, and the
  bench case `reset_clear` writes the clear during a core reset, breaks the protocol at the first
  sampling edge after the release and expects `valid_outside_block` in `STATUS`; it fails on release
  1.2's RTL and passes on release 1.3's.
- Every stage that routes clock nets (detailed routing, the ECO's incremental global route and its
  routing session, and the route report's global route) sets the clock layers M4 to M7 of the
  global-routing stage, where release 1.2's allowed others (Snowfinch-MCE design plan, "Configuration
  and clocking"). The global router applies them to the tree's own nets only; the register nets stay
  on M2 to M7 (see Open items).
- A miss of any own check fails `make signoff`, and `make own-checks-bad` shows it: on `release_09`'s
  layout, with two west pins swapped, `make own-checks` exited 2 with `west_pin_order` as its only miss.

Two changes of the ECO came with the release runs. In `release_08` a `BUFx12` behind a clock gate made
18 sinks late and the `clk` spread at SS 68.47 ps; the ECO now gives such a group a copy of the gate.
In `release_09` a split buffer placed 104 um from a scan flop's `QN` read 325.1 ps of slew at SS
against 320 and failed sign-off's `electrical` group; the ECO now puts a far group's buffer half-way
to the driver, 52 um from it in `release_10`.

| figure | release 1.2 (`release_07`) | `release_09` (failed) | release 1.3 (`release_10`) |
|---|---|---|---|
| sign-off | SIGNOFF PASS | SIGNOFF FAIL (electrical: 1 pin) | **SIGNOFF PASS** |
| `make signoff` | exit 0 | exit 2 | exit 0 |
| worst slew at SS (sign-off) | 318 ps | 325.1 ps (limit 320) | 314.2 ps |
| `clk` spread at SS, `make clock-tree` | 40.39 ps | 42.38 ps | 41.52 ps (limit 50) |
| mean `clk` insertion at SS | 454.4 ps | 467.2 ps | 467.2 ps |
| setup at SS, hold at FF (sign-off) | +11.6, +5.1 ps | +26.5, +5.1 ps | +26.6, +5.1 ps |
| hold buffers (tree, global route, ECO) | 3,168 (2,165, 978, 25) | 2,941 (1,955, 949, 37) | 2,941 (1,955, 949, 37) |
| power at TT on the workload | 97.8 mW | 97.42 mW | 97.42 mW |
| placed cells, SLVT share | 129,193, 20.58% | 128,276, 20.98% | 128,273, 20.97% |
| routed wire (sign-off) | 722,063 um | 712,088 um | 712,087 um |
| release run | 190 min | 306 min | 297 min |

The failed runs are `runs/release_08.rst` (clock-tree miss) and `runs/release_09.rst` (slew miss), and
the release run is `runs/release_10.rst`.

## Release 1.2

Release 1.2 is the tag `v1.2` on commit 4e19975. At that commit, run `release_07` built the layout
with one `make signoff SIGNOFF_FLAGS=--record` from a clean checkout with `build/` emptied first, and
the sign-off command gave SIGNOFF PASS with every own check passing (`runs/release_07.rst`). Later
commits on the main branch add the wire report by layer (`make wire-report`), the changes of release
1.3 (see Status), run records and documents.

The clock tree is rebuilt at its cause (Snowfinch-MCE design plan, "Configuration and clocking"):
the clock gates are cloned by location into 789 clusters of at most 24 registers within 20 um,
each clone drives its cluster itself, scan is stitched cluster by cluster, the ports and trunk are
buffered, every clock driver is sized for the 60 ps limit (again at global routing on the router's
parasitics, with a repeater on a top-size buffer's long branch), and the branches are balanced by
delay cells placed as high in the tree as the branches below allow, at the tree stage and again at
global routing. The tree stage repairs hold to the SDC's uncertainty, global routing to 8 ps over
it and setup to 30 ps, and the ECO judges clock sinks at TT against the specification's 60 ps and
routes its nets on the whole block with the detailed router's incremental pass.
`make clock-tree` holds the tree's own pins to 60 ps at TT, and `make clock-report` with
`scripts/reports/power_split.py` gives the clock domains, hold buffers by kind and the power by
instance kind.

| figure | release 1.1 (`release_04`) | `release_06` (failed) | release 1.2 (`release_07`) |
|---|---|---|---|
| sign-off | SIGNOFF PASS | SIGNOFF FAIL (routing: 11) | **SIGNOFF PASS** |
| `clk` spread at SS, `make clock-tree` | 91.84 ps (miss) | 41.29 ps | 40.39 ps (pass, limit 50) |
| mean `clk` insertion at SS | 490.2 ps | 453.8 ps | 454.4 ps |
| clock pins over 60 ps at TT | 0 | 0 | 0 |
| tree buffer and clock-gate pins over 60 ps at TT | 84 | 0 | 0 |
| hold buffers (tree, global route, ECO) | 7,476 (6,577, 886, 13) | 3,168 (2,165, 978, 25) | 3,168 (2,165, 978, 25) |
| power at TT on the workload | 96.0 mW | 97.8 mW | 97.8 mW (miss) |
| setup at SS, hold at FF (sign-off) | +7.6, +5.2 ps | +11.6, +5.0 ps | +11.6, +5.1 ps |
| placed cells, cell area, utilization | 133,245, 18,334 um2, 58.95% | 129,193, 18,010 um2, 58.07% | 129,193, 18,010 um2, 58.07% |
| routed wire (sign-off) | 726,059 um | 722,060 um | 722,063 um |
| release run | 189 min | 184 min | 190 min |

The attempts are `runs/tree_01.rst` and `runs/tree_02.rst`, the reading of release 1.1's tree is
`runs/clock_cause_01.rst`, the ECO's clock-sink rule is `runs/eco_10.rst`, the failed release run
is `runs/release_06.rst`, the ECO's routing on the whole block, which replaced the corner repair that
failed there, is `runs/eco_12.rst` and `runs/eco_13.rst`, and the release run is
`runs/release_07.rst`, with the power by instance kind and the hold buffers by kind for both releases.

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
release 1.0 the slice is released with that miss and is not signed off in full. The commits from
release 1.1 to release 1.2 rebuilt the clock tree and the ECO's routing.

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
