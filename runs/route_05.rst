Development run of the rebuilt tree to a routed layout, without the ECO (``route_05``)
======================================================================================

What was run. In the development build folder, from the placed database of the committed flow
(clock gates cloned at global placement): the tree stage of commit 8d7d7f6, global routing of commit
65f1ad4 (the balance on the global router's parasitics and the estimator reset after it), detailed
routing (14 threads), and ``make final FLOW_ECO=0``, which finishes the routed database without the ECO
stage. The ECO stage was started once on this layout and stopped after 31 minutes (below). Then
``make build/pnr/views/parasitics.txt FLOW_ECO=0``, ``make clock-tree``, ``make clock-report
REPORT_TAG=route_05`` and the sign-off command's ``power`` group alone. Not run on this layout: the
ECO, the other sign-off groups (timing, DRC, LVS, IR drop and the rest), the views other than SPEF,
the column check, the scan shift simulation, four-state and ``layout-figures``. This is not a release
run and its layout is not released.

.. code-block:: text

   tree stage        clk spread at SS 45.3 ps (derated, every register and SRAM pin), mean 484.0 ps;
                     hold buffers 2,259; setup -3.6 ps at SS after repair
   global routing    no overflow; balance on the routed estimate: registers 43.3 -> 26.6 ps with 566
                     delay cells; hold buffers 1,380; setup +9.9 ps, hold +6.0 ps (FF) after repair;
                     clk spread at SS 30.7 ps, mean 511.1 ps
   detailed routing  0 violations after six passes, 29 min, peak 38.9 GB; 730,260 um of wire:
                     M2 146,309, M3 312,564, M4 120,018, M5 132,913, M6 10,521, M7 7,934 um
   finish (no ECO)   own extraction: setup -17.5 ps (5 endpoints) at SS, hold -4.8 ps (7) at SS and
                     -2.2 ps (1) at FF in func; worst hold with the scan controls free -58.9 ps
                     (cfg_data[30] into cfg_decoder.pilot_registers[2], an input port on cfg_clk)

``make clock-tree`` on the hand-off SPEF of this layout:

.. code-block:: text

   PASS   clock_skew_clk_slow              42.84   limit max 50   ps, 14288 pins, parasitics extracted
   REPORT clock_insertion_mean_clk_slow    451.5   (release 1.1, release_04: 490 ps)
   REPORT clock_skew_clk_fast / typical    34.65 / 33.22 ps
   REPORT clock_skew_cfg_clk_slow          41.8 ps, mean 475.8 ps (358.1 ps in release_03)
   PASS   clock_slew_pins_over_typical     0 of 15754 clock pins over 60 ps at TT (worst 57.8 ps)
   MISS   clock_slew_tree_pins_over_typical 1 of 10727 tree pins over 60 ps at TT
                                           (62.0 ps at clock_split_16/A)

The clk spread's ends are the pilot memory's read clock (428.3 ps, an SRAM pin 10 ps ahead by design
and early beyond that) and a register of a clone of engine 0's ``n_hold[1]`` gate (471.1 ps).

Hold buffers by what they feed (``make clock-report``; none from an ECO):

.. code-block:: text

   stage             all     functional   functional+shift   shift   SRAM inputs
   tree stage      2,259        1,444             7            289       519
   global routing  1,380          806            45            519        10
   all             3,639        2,250            52            808       529

against 7,476 in release 1.1 (4,642, 493, 1,299 and 1,042). The shift links' hold buffers come mostly
from global routing's 8 ps margin; the tree stage alone needed 289.

The ECO stage on this layout. Its first step found 8,455 clock sinks over its own limit of 55 ps at SS
(a rule from release 1.0 for a leaf that the design repair had extended), because each clone now drives
its cluster directly and reaches 55 to 65 ps at SS while staying under 60 ps at TT (worst clock pin
57.8 ps). It began to buffer hundreds of clone nets and had 2,790 violations in its repair routing
after 31 minutes, when it was stopped. That rule and the clones' bounds have to be brought together
before the release run (README, "Open items").

Power at TT on the workload: see the README section "Release 1.2, in progress" for the split, made
with ``scripts/reports/power_split.py`` from the sign-off command's ``power`` group on this layout.

The layout picture of this run is ``runs/route_05.png`` (``flow/report_route.tcl``).
