Eighth release run (release 1.3 candidate, own check missed)
============================================================

``make signoff SIGNOFF_FLAGS=--record`` as one command at commit 928b00d, in a clean clone with ``build/``
linked to an empty folder, on a machine of 15 cores and 47 GB. It started at 17:11:02 and ended at
22:10:57 (5 h 0 min) with exit status 2. The commit carries three changes against release 1.2: a
``clear_status`` written while the core is in reset no longer acts (bench case ``reset_clear``), every
routing stage keeps clock nets on M4 to M7, and a ``MISS`` of any own check fails ``make signoff``.

The sign-off command gave **SIGNOFF PASS**. The own checks beside it found one miss, and it failed the
target, as the third change requires:

.. code-block:: text

   MISS   clock_skew_clk_slow              68.47        limit max 50     ps, 14288 pins, parasitics extracted, tree built
   result file build/checks/clock_tree.txt: 1 missed
   make[2]: *** [scripts/checks.mk:36: clock-tree] Error 1

Under release 1.2's ``make signoff`` this miss would have been written to ``build/checks/clock_tree.txt``
and the target would have passed. Release 1.3 is therefore not made, and no tag was set.

=====================  ===================  ============================================================
stage                  wall time            result
=====================  ===================  ============================================================
synthesis              17:11 to 17:21       126,175 cells (126,879 in release 1.2)
floorplan, placement   17:21 to 17:32
clock tree             17:32 to 18:02       1,955 hold buffers; spread 36.6 ps at SS on estimates
global route           18:02 to 18:25       no overflow; 949 hold buffers; setup +29.6 ps, hold +7.3 ps
detailed route         18:25 to 19:28       0 violations, 56.5 min in the router, peak 39.0 GB
ECO                    19:28 to 20:34       24 design and 42 hold buffers, 2 clock-sink buffers;
                                            118 nets routed on the whole block in 2,126 s, 0 violations
                                            left by the router; the check session's tile check: 17
                                            markers between two nets
finish                 20:34 to 20:37       final database, DEF, GDS, pictures
sign-off command       20:37 to 22:10       SIGNOFF PASS
views, own checks      beside it            the views passed, the clock-tree check missed
=====================  ===================  ============================================================

The run took 110 minutes longer than ``release_07``. A continuous-integration run at low priority (28
minutes) shared the machine during synthesis, placement and the tree stage (51 minutes against 33).
Detailed routing took 63 minutes against 36 (six passes, 26,487 violations after the first, with the
machine otherwise idle) and the ECO's routing 35 against 21 (118 nets against 61). Beside the sign-off
command (93 minutes against 57) ran the arrival probe below and, on a copy of the build, the ECO's repair
session of the next step (8 threads, 24 minutes).

Cause of the miss
-----------------

The clock spread at SS is the latest ``clk`` arrival less the earliest over all 14,288 register and SRAM
clock pins. A copy of the clock-tree check with only the SS corner loaded, which printed every pin's
arrival (not committed), gave the earliest at the pilot SRAM's write clock (445.8 ps; the SRAM branches
are aimed 10 ps ahead) and the latest at 18 register clock pins behind two nets that the ECO made:

.. code-block:: text

   514.3 ps   update_engines.file.row[8].value[*]            6 sinks   eco_split_net_1014785
   498.5 ps   update_engines.unit[0].core.c_hold[0].value[*]  12 sinks  eco_split_net_1114786
   484.4 ps   latest pin elsewhere (estimation.smoothing, behind estimation_clk_clone_55)

The ECO found 18 clock sinks over 60 ps at TT on the extracted routed layout, on the nets of two clock-gate
clones (61.4 ps on ``update_engines.file.row[8].gate.gated_clk``, 68.0 ps on
``update_engines.unit[0].core.c_hold[0].entry_clk_clone_5``), and put a ``BUFx12`` behind each gate at
the centre of the slow sinks. A buffer there adds its delay, about 30 ps, to every sink behind it; the
plan's note of ``eco_10`` gives the same figure. Without those two buffers the latest pin reads 484.4 ps
and the spread 38.6 ps. Both gates are already ``ICGx5``, the top of the gate ladder, which is why the tree
stage's and global routing's clock sizing left them (205 and 421 drivers over 58 ps at SS "left as they
are"). Release 1.2's layout had no clock sink over 60 ps at TT after routing, so its ECO added no clock
buffer.

The next step is a copy of the clock gate in place of the buffer: the copy has the gate's own
enable, test enable and clock, drives the far group and adds no stage. On a copy of this run's build,
the ECO's repair session with that change put two gate copies where the buffers stood (59 buffers and
117 nets to route); its routing, the check and the clock-tree check were not run, so the change is not
on the main branch.

Clock layers
------------

``make wire-report`` on this run's final DEF (clock nets apart):

.. code-block:: text

   layer     signal um   share    clock um   share
   M2           133059   19.6%        8623   24.8%
   M3           298687   44.1%       12983   37.3%
   M4           109740   16.2%        6416   18.4%
   M5           119154   17.6%        6139   17.6%
   M6            10054    1.5%         569    1.6%
   M7             6547    1.0%          93    0.3%
   all          677242  100.0%       34824  100.0%

62.0% of the clock wire lies on M2 and M3, against 61.0% in ``release_07``: setting the clock layers in
the detailed-routing session changed nothing there, so the detailed router does not take the clock
layers from that setting. The ECO's two clock-sink nets were globally routed with M4 to M7 only. Why the
detailed router puts the clock wire on M2 and M3 has still not been read.

Function
--------

The sign-off command's ``bench`` group ran 16 of 16 items, among them the new case ``reset_clear``
(``STATUS`` read as 0x00010004 after a ``clear_status`` written during a core reset), and ``gatesim``
24 of 24 on the synthesized and final netlists. On release 1.2's RTL the same case fails with two
mismatches (``STATUS`` 0x00010000), seen in a Verilator build of the bench before the mend.

Own checks beside it:

.. code-block:: text

   MISS   clock_skew_clk_slow              68.47  limit max 50 (release_07: 40.39 PASS)
   REPORT clock_insertion_mean_clk_slow    467.2  (release_07: 454.4)
   PASS   clock_slew_pins_over_typical     0 of 15,736 clock pins (worst 59.1 ps)
   PASS   clock_slew_tree_pins_over_typical 0 of 4,093 tree and clock-gate pins (worst 53.1 ps)
   REPORT clock_skew_cfg_clk_slow          30.37, mean 410.2 ps (release_07: 45.58, 481.0)
   PASS   regfile ports: all 12 at SS, TT and FF; least setup read 7 +67.9 ps at SS, least hold
          read 0 +8.7 ps at FF
   PASS   layout figures: SLVT 20.97% of 128,281 cells (limit 25), west pin order, east edge empty;
          utilization 57.79%
   PASS   four-state on the RTL and the elaborated form: no unknown control output over 973 samples
   PASS   column check: 64 slices at 259.20 um; setup at SS +245.4 ps on clk, +1,412.6 ps on cfg_clk
   PASS   views; scan shift simulation of the 8 chains; scan-sim-bad fails chain 3

=====================================  ======================  ======================
figure                                 ``release_07`` (1.2)    ``release_08``
=====================================  ======================  ======================
verdict of the sign-off command        SIGNOFF PASS            SIGNOFF PASS
``make signoff``                       exit 0                  exit 2 (clock-tree miss)
setup at SS, TT, FF, func              +11.6, +247, +357 ps    +26.5, +264, +352 ps
hold at FF, SS, func                   +5.1, +5.9 ps           +5.1, +6.5 ps
worst slew at SS                       318 ps                  319 ps (limit 320)
clock slew at TT (sign-off)            55.2 ps                 59.1 ps
port skew at SS, ``clk``               19.0 ps                 7.7 ps
power at TT on the workload            97.8 mW                 97.4 mW
IR drop, VSS and VDD                   1.91%, 2.08%            1.90%, 2.09%
routed wire (sign-off)                 722,063 um              712,066 um
timed, excepted endpoints              63,400, 5,364           63,364, 5,266
mutants caught, all and control        29 of 30, 16 of 20      29 of 30, 16 of 20
``clk`` spread at SS (own check)       40.39 ps                68.47 ps (miss)
mean ``clk`` insertion at SS           454.4 ps                467.2 ps
mean ``cfg_clk`` insertion at SS       481.0 ps                410.2 ps
hold buffers (tree, grt, ECO)          3,168 (2,165, 978, 25)  2,946 (1,955, 949, 42)
placed cells                           129,193                 128,281
SLVT share                             20.58%                  20.97%
clock wire on M2 and M3                61.0%                   62.0%
wall time                              190 min                 300 min
=====================================  ======================  ======================

Not run on this build: the DRC draws of seeds 2 and 3, ``make clock-report`` (hold buffers by kind and
power by instance kind), ``make own-checks-bad`` and the rest of ``make checks-bad``, and ``signoff run
--release``. The ECO's own tile check reports 17 markers between two nets (2 corner spacing on M4, 15
end-of-line keep-outs) that sign-off's ``routing`` group did not report (it passed with 0 violations, 0 shorts, 0 of 129,100 signal nets open).
