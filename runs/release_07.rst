Seventh release run (release 1.2, SIGNOFF PASS)
===============================================

``make signoff SIGNOFF_FLAGS=--record`` as one command at commit 4e19975, in a clean clone with ``build/``
linked to an empty folder, on a machine of 15 cores and 47 GB. It started at 04:35:16 and ended at 07:45:41
(3 h 10 min) with exit status 0. The sign-off command gave **SIGNOFF PASS** in both modes at SS, TT and FF:
28 groups passed, and six had nothing to judge (frozen, antenna, rebuilt, levels, faults, and record,
which with ``--record`` writes its 16 figures into ``runs/signoff.csv`` instead of comparing them). Every own check
passed beside it, and two more DRC draws found no judged marker. The commit is tagged ``v1.2``.

The layout is that of the development run ``eco_13`` to the byte: the placed database equals the
development build's, the routed database equals ``route_06``'s, and the ECO's repaired and routed
databases and the final DEF equal ``eco_13``'s (MD5 of each file). The flow is deterministic at its pinned
thread counts.

=====================  ===================  ============================================================
stage                  wall time            result
=====================  ===================  ============================================================
synthesis              04:35 to 04:41       the netlist of release 1.1 (126,879 cells)
floorplan, placement   04:41 to 04:49       placed database identical to the development build's
clock tree             04:49 to 05:08       789 clones, 1,612 tree cells; 2,165 hold buffers
global route           05:08 to 05:25       no overflow; 978 hold buffers
detailed route         05:25 to 06:01       0 violations, 32 min in the router, peak 38.5 GB
ECO                    06:01 to 06:44       8 design and 25 hold buffers; 61 nets routed on the whole
                                            block in 1,235 s, 0 violations left by the router; the
                                            check session's tile check: 9 markers between two nets
finish                 06:44 to 06:48       final database, DEF, GDS, pictures
sign-off command       06:48 to 07:45       SIGNOFF PASS (57 min)
views, own checks      06:48 to 07:20       beside the sign-off command; all passed
=====================  ===================  ============================================================

.. code-block:: text

   PASS  slack        setup +11.6 ps at SS, +246.6 ps at TT, +357.0 ps at FF (func); hold +5.1 ps at FF,
                      +5.9 ps at SS; shift mode setup +4,851 ps and the same hold
   PASS  routing      0 violations, 0 shorts, 0 of 130,012 signal nets open (3,320 s)
   PASS  drc          0 judged markers in 80 of 400 windows (27,067 markers of 16 stock rules not judged)
   PASS  lvs          0 shorts, 0 of 130,014 nets open, 226 port labels
   PASS  clocks       slew at TT 55.2 ps (at most 60); port skew at SS 19.0 ps on clk (at most 47.05),
                      31.7 ps on cfg_clk (at most 200)
   PASS  electrical   worst slew 318.2 ps at SS (a clone's enable, at most 320), worst load 16.46 fF
   PASS  power        97.794 mW at TT on the workload (SRAMs 69.18 mW with the limits file's estimate)
   PASS  ir           VSS 1.9077%, VDD 2.0839% (at most 3%)
   PASS  bench, coverage, mutants, gatesim, equiv, rtl, size, structure, design, placement, grid, macros,
         corners, parasitics, crossings, exceptions, constrained, sdc, goals, lock
   N/A   frozen, antenna, rebuilt, levels, faults; record: 16 figures written to runs/signoff.csv
   SIGNOFF PASS snowfinch_mce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The ECO's check session (``eco_report.txt``) found the nine markers between two nets that it found on
``eco_13``'s layout: one corner spacing on M4 at (134.56, 44.38) um and eight end-of-line keep-outs on M2
to M4. Sign-off's ``routing`` group found none of them. They stay listed (README, "Open items").

Own checks beside it (all passed):

.. code-block:: text

   PASS   clock_skew_clk_slow              40.39        limit max 50     (release 1.1: 91.84 MISS)
   REPORT clock_insertion_mean_clk_slow    454.4        (release 1.1: 490.2)
   PASS   clock_slew_pins_over_typical     0            of 15,754 clock pins (worst 55.2 ps)
   PASS   clock_slew_tree_pins_over_typical 0           of 4,013 tree and clock-gate pins (worst 50.4 ps)
   REPORT clock_skew_cfg_clk_slow          45.58, mean 481.0 ps (358.1 ps in release 1.1)
   PASS   regfile ports: all 12 at SS, TT and FF; least setup read 3 +71.65 ps at SS, least hold
          read 4 +8.80 ps at FF
   PASS   layout figures: SLVT 20.58% of 129,193 cells (limit 25), west pin order, east edge empty;
          utilization 58.07%
   PASS   four-state on the RTL and the elaborated form: no unknown control output over 973 samples
   PASS   views: 224 notches proven free, every view with 224 signal ports, M7 supply pins
   PASS   column check: 64 slices at 259.20 um, 5,760 of 5,760 channel nets routed, no overflow,
          violation or open; setup at SS +276.2 ps on clk, +1,458.0 ps on cfg_clk
   PASS   scan shift simulation of the 8 chains (1,869 and 7 x 1,868 flops); scan-sim-bad fails chain 3

=====================================  ======================  ======================
figure                                 ``release_04`` (1.1)    ``release_07`` (1.2)
=====================================  ======================  ======================
verdict                                SIGNOFF PASS            SIGNOFF PASS
setup at SS, TT, FF, func              +7.6, +237, +346 ps     +11.6, +247, +357 ps
hold at FF, SS, func                   +5.2, +11.0 ps          +5.1, +5.9 ps
worst slew, worst load                 311 ps, 16.4 fF         318 ps, 16.5 fF
clock slew at TT (sign-off)            46.6 ps                 55.2 ps
port skew at SS, ``clk``               15.7 ps                 19.0 ps
``clk`` spread at SS (own check)       91.84 ps (miss)         40.39 ps
mean ``clk`` insertion at SS           490.2 ps                454.4 ps
mean ``cfg_clk`` insertion at SS       358.1 ps                481.0 ps
tree pins over 60 ps at TT             84                      0
hold buffers, all stages               7,476                   3,168
power at TT on the workload            96.0 mW                 97.8 mW
IR drop, VSS and VDD                   1.90%, 2.08%            1.91%, 2.08%
placed cells                           133,245                 129,193
cell area, utilization                 18,334 um2, 58.95%      18,010 um2, 58.07%
SLVT share                             19.8%                   20.58%
routed wire (sign-off)                 726,059 um              722,063 um
timed, excepted endpoints              61,974, 3,970           63,400, 5,364
column check, setup at SS ``clk``      +332.8 ps               +276.2 ps
wall time                              189 min                 190 min
=====================================  ======================  ======================

The timed endpoints grew by 1,426, which is two for each of the 713 clock-gate clones added to the 76
gates, and the excepted endpoints by 1,394; neither count has been broken down by pin here. ``--record``
wrote both into ``runs/signoff.csv``, whose release 1.1 figures had made the ``record`` group fail on
``eco_13``'s layout.

Hold buffers by stage and by what they feed
-------------------------------------------

``make clock-report`` on the tree stage's database (placement parasitics), on global routing's (its
parasitics) and on the final one (the hand-off SPEF); a stage's figures are the difference of two
databases. Release 1.1's are from ``clock_cause_01``.

.. code-block:: text

   stage                  all     functional   functional+shift   shift   SRAM inputs
   release_07
   tree stage           2,165       1,455             4              134       572
   global routing         978         636            31              309         2
   ECO                     25          15             3                7         0
   final layout         3,168       2,106            38              450       574
   release_04
   tree stage           6,577       4,041           433            1,063     1,040
   global route + ECO     899         601            60              236         2
   final layout         7,476       4,642           493            1,299     1,042

The functional paths' buffers fell by 2,536 and the SRAM inputs' by 468 with the spread, and the shift
links' by 1,304 (functional+shift included), with the spread and the stitching by cluster (a shift
link runs between registers of one clone's cluster wherever the chain order allows). The SRAM inputs keep 574, all but two from the tree stage: the macros' typical view asks
50 ps of hold on every input at each corner, which no clock spread removes. Global routing's 8 ps margin
over the SDC's hold uncertainty added 309 shift-link buffers of its 978. On the tree stage's database the
``clk`` spread at SS reads 35.0 ps on placement estimates, on global routing's 27.3 ps on its parasitics
(registers and SRAM pins; the own check on the final SPEF reads 40.39 ps).

Power and area by instance kind
-------------------------------

``scripts/reports/power_split.py`` on the sign-off command's ``power/instances.tsv`` of this run and the
kinds of ``make clock-report REPORT_TAG=release_07``; the SRAMs' line adds the limits file's estimate
(25.0 mW) to their Liberty figure. Release 1.1's from ``clock_cause_01``.

.. code-block:: text

   kind                   release_04                      release_07
   SRAMs                  8       69.18 mW                8       69.18 mW (44.18 Liberty + 25.0 estimate)
   clock tree cells       2,169    6.65 mW                1,612    6.69 mW (1,208 delay cells 2.27 mW)
   clock gates            76       0.03 mW                789      1.82 mW
   registers              14,950   8.51 mW                14,950   8.61 mW
   other logic                    11.23 mW                108,674 11.23 mW
   hold buffers           7,476    0.41 mW                3,168    0.27 mW
   all                            96.0 mW                         97.8 mW
   placed cells           133,245                         129,193
   cell area              18,334 um2                      18,010 um2
   utilization (final)    58.95%                          58.07%

The clock network (tree cells, clock gates and the registers' clock pins, which are inside the registers'
figure) costs 1.8 mW more than release 1.1's: the clones each toggle with the clock and drive their
cluster's clock pins, which the old tree's leaf buffers drove before, and the balance's delay cells take a
third of the tree cells' power. The hold buffers' power fell by 0.14 mW with their number. The release
1.2 aim of less power than 96.0 mW is missed (README, "Open items").

Wire by layer
-------------

``make wire-report`` (``scripts/reports/wire_by_layer.py``) on the final DEF of this run; the sign-off
command's total is 722,063 um.

.. code-block:: text

   layer     signal um   share    clock um   share
   M2           134381   19.6%        8654   24.3%
   M3           297096   43.3%       13063   36.7%
   M4           113302   16.5%        6502   18.3%
   M5           126647   18.4%        6593   18.5%
   M6             8851    1.3%         672    1.9%
   M7             6168    0.9%         135    0.4%
   all          686444  100.0%       35620  100.0%

Release 1.1's split by layer is not on record: its layout is not on this machine, and its sign-off
report kept the total (726,059 um, signal and clock together). The nearest older record is ``route_02``
(M2 139,843, M3 308,233, M4 95,780, M5 152,863, M6 8,186, M7 6,220 um, signal and clock together).
Detailed routing left no violation on this layout, so its layer use was not changed. Global routing
puts the clock nets on M4 to M7, but 61% of the routed clock wire lies on M2 and M3; why has not been
read.

Afterwards, on the same build
-----------------------------

- Two more DRC draws (``signoff run --only drc --seed 2`` and ``--seed 3``, ``-j 5`` each, own output
  folders): both passed with no judged marker (659 s and 676 s; 26,504 and 28,007 markers of stock rules
  not judged). Release 1.2's seed 3 draw no longer finds the two M4.S.2 markers that ``release_06``'s did.
- ``make clock-tree-bad``: the check failed as it must on the tree with its most loaded buffer made the
  weakest (``clk`` spread 162.2 ps, 49 tree pins over 60 ps at TT, worst 186.3 ps).
- ``make views-lef-notch-bad``: the notch proof failed as it must, on notches ten spacings wide (23
  foreign shapes) and on a wide-wire reach that takes in the M5 straps.
- ``make views-check-dropped-port``: the views check failed as it must on an abstract without
  ``fft_valid``.
- ``make clock-report`` on the final, global-routing and tree-stage databases (hold buffers and power
  above), ``make wire-report`` (wire above; run with the script of the following commit on this build).
- Not run on this layout: the rest of ``make checks-bad`` (the bad inputs of the register-file port,
  layout-figure and column checks); those checks are unchanged since ``release_04``, where each failed on
  its bad input. ``signoff run --release`` was not run on this build.

The layout picture of this run is ``runs/release_07.png`` (``flow/report_route.tcl`` in the run's finish,
also ``runs/route.png``).
