Sixth release run (release 1.2 attempt, SIGNOFF FAIL on routing)
================================================================

``make signoff SIGNOFF_FLAGS=--record`` as one command at commit 8334bd5, in a clean clone with ``build/``
linked to an empty folder, on a machine of 15 cores and 47 GB. It started at 19:32:29 and ended at 22:36:28
(3 h 4 min) with exit status 2. The sign-off command gave **SIGNOFF FAIL**: 27 groups passed and the
``routing`` group failed on 11 violations of the technology LEF's rules, all of them left by the ECO
stage's corner-repair rounds. Every own check passed. Release 1.2 is therefore not made, and the tag
``v1.2`` was not set. (Run ``release_05``, at commit 8d7d7f6, had stopped at global routing.)

=====================  ===================  ============================================================
stage                  wall time            result
=====================  ===================  ============================================================
synthesis              19:32 to 19:37       the netlist of release 1.1
floorplan, placement   19:37 to 19:52       placed database identical (checksum) to the development one
clock tree             to 20:02             the same database as ``cts_12`` (checksum); 2,165 hold buffers
global route           20:02 to 20:18       as ``grt_14``: no overflow, 978 hold buffers, setup +29.4 ps
detailed route         20:22 to 20:50       0 violations after five passes, 28 min, peak 38.4 GB
ECO                    20:50 to 21:26       0 clock sinks over 60 ps at TT; 8 design and 25 hold buffers;
                                            corner rounds left 11 router and 5 deck markers (below)
finish                 21:26 to 21:32       final database, GDS, pictures
sign-off command       21:32 to 22:36       SIGNOFF FAIL, routing (3,864 s)
views, own checks      21:32 to about 22:00 beside the sign-off command; all passed
=====================  ===================  ============================================================

.. code-block:: text

   FAIL  routing      5 of 9 items passed, 3864 s
         fail rules/Corner_Spacing/M2: 4 (net8192 and update_engines.file._1316_ at 89.365 44.613 um,
              update_engines.file._1006_ and update_engines.file._1066_ at 97.358 41.985 um, ...)
         fail rules/Corner_Spacing/M3: 3 (_014458_ and update_engines.file._1011_ at 89.703 51.779 um, ...)
         fail rules/Lef58EolKeepOut/M4: 3 and rules/Lef58SpacingEndOfLine/M4: 1 (net9433 and
              update_engines.file._1006_ at 97.141 55.88 um)
   PASS  slack        42 of 42 items passed    setup +11.6 ps at SS, hold +5.0 ps (func)
   PASS  drc, lvs, power, ir, electrical, clocks, crossings, gatesim, equiv and the rest
   SIGNOFF FAIL snowfinch_mce (not signed off): 27 passed; failed: routing

The eleven violations are the eleven router markers between two nets that the ECO stage's fifth check
reported when its four corner rounds were spent (``eco: 5. check after routing, 5 M2.S.6 and M3.S.6 markers
and 11 router markers between two nets``). Detailed routing had left none (the ECO's check of the whole
routed layout found 10 markers between two nets, 3 of them corner spacing, against its own repair). The rounds
went 23, 1, 8, 19 and 16 markers between two nets, each round routing three nets of the register file's
write data (``update_engines.file._1006_``, ``_1011_`` and ``net8192``, 113 pins) again next to each other
inside 10 um of each other: the repair does not converge there. A variant tried on the same routed database
beside the sign-off command (``eco_11``: from the third round on both nets of each marker routed again in one
session, six rounds) ended with 10 deck and 15 router markers, no better, and was not committed. The ECO's
corner repair in that corner of the register file is the open item of release 1.2.

Own checks beside it (all passed):

.. code-block:: text

   PASS   clock_skew_clk_slow              41.29        limit max 50     (release 1.1: 91.84 MISS)
   REPORT clock_insertion_mean_clk_slow    453.8        (release 1.1: 490.2)
   PASS   clock_slew_pins_over_typical     0            limit max 0
   PASS   clock_slew_tree_pins_over_typical 0           limit max 0      (84 in release 1.1, then not judged)
   REPORT clock_skew_cfg_clk_slow          45.54, mean 480.4 ps (358.1 ps in release 1.1)
   PASS   regfile ports, layout figures (SLVT 20.58% of 129,193 cells, utilization 58.07%), four-state
   PASS   views: 224 notches, every view consistent; column check: 5,760 of 5,760 channel nets routed
   PASS   scan shift simulation of the 8 chains; scan-sim-bad fails chain 3 as it must

=====================================  ===================  ===================
figure                                 ``release_04``       ``release_06``
=====================================  ===================  ===================
verdict                                SIGNOFF PASS         SIGNOFF FAIL (routing, 11)
setup at SS, func                      +7.6 ps              +11.6 ps
hold at FF, func                       +5.2 ps              +5.0 ps
``clk`` spread at SS (own check)       91.84 ps             41.29 ps
mean ``clk`` insertion at SS           490.2 ps             453.8 ps
tree pins over 60 ps at TT             84                   0
hold buffers (tree, global, ECO)       7,476 (6,577, 886,   3,168 (2,165, 978,
                                       13)                  25)
power at TT on the workload            96.0 mW              97.8 mW
placed cells, utilization              133,245, 58.95%      129,193, 58.07%
signal wire (sign-off)                 726,059 um           722,060 um
wall time                              189 min              184 min
=====================================  ===================  ===================

Power at TT on the workload by instance kind (``scripts/reports/power_split.py`` on the sign-off command's
``power/instances.tsv`` of this run and ``make clock-report REPORT_TAG=release_06``; release 1.1 from
``clock_cause_01``):

.. code-block:: text

   kind                release_04            release_06
   SRAMs               69.18 mW              69.18 mW (44.18 Liberty + 25.0 estimate)
   clock tree cells     6.65 mW (tree)        6.69 mW (1,612 cells)
   clock gates          0.03 mW (76)          1.82 mW (789 clones)
   registers            8.51 mW               8.61 mW
   other logic         11.23 mW              11.23 mW
   hold buffers         0.41 mW               0.27 mW
   all                 96.0 mW               97.8 mW

The clock network costs 1.8 mW more than release 1.1's: the clones each toggle with the clock and drive their
cluster's 24 clock pins, which the old tree's leaf buffers drove before. Hoisting the balance's delay cells
(``tree_02``) took the development layout's 102.5 mW to 97.8 mW.

Afterwards, on the same build: ``make clock-tree-bad`` passed (the check failed on unreadable parasitics and
on the tree with its most loaded buffer made the weakest, 49 tree pins over 60 ps at TT); two more DRC draws
(``--only drc --seed 2`` and ``--seed 3``, ``-j 5`` each): seed 2 passed with no judged marker, seed 3 failed
on two M4.S.2 markers at (97.13, 55.88) and (97.15, 55.88) um, the place of the routing group's M4 end-of-line
violations. ``runs/signoff.csv`` was not renewed from this run (its ``--record`` wrote the clone's copy only).
Not run: ``views-check-dropped-port``, ``views-lef-notch-bad`` and the rest of ``checks-bad`` (their checks
are unchanged since ``release_04``, where each failed on its bad input).

The layout picture of this run is ``runs/release_06.png`` (``flow/report_route.tcl`` in the run's finish).
