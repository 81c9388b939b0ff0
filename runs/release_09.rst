Ninth release run (release 1.3 candidate, SIGNOFF FAIL on one slew)
===================================================================

``make signoff SIGNOFF_FLAGS=--record`` as one command at commit 1f50c9a, in a clean clone with ``build/``
linked to an empty folder, on a machine of 15 cores and 47 GB. It started at 23:01:24 and ended at
04:07:46 (5 h 6 min) with exit status 2. The commit carries release 1.3's three changes (a
``clear_status`` written while the core is in reset no longer acts, every routing stage sets clock
layers M4 to M7, a ``MISS`` of any own check fails ``make signoff``) and, against ``release_08``, one
more: the ECO gives the far sinks of a clock gate a copy of the gate instead of a ``BUFx12`` behind it.

Every own check passed beside the sign-off command, the ``clk`` spread at SS among them (42.38 ps
against the plan's 50 ps; 68.47 ps in ``release_08``), so the gate copy mended that miss. The sign-off
command gave **SIGNOFF FAIL**: 27 groups passed, ``electrical`` failed, and six had nothing to judge
(frozen, antenna, rebuilt, levels, faults, and record, which with ``--record`` wrote its 16 figures into
the clone's ``runs/signoff.csv``; the committed file keeps release 1.2's). Its ``electrical`` group
found one pin over Liberty's slew limit at SS, in both modes:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 3608 s
         fail slew/func/SS: 1 pins over; worst eco_split_914784/A 0.3251 ns (at most 0.32)
         fail slew/shift/SS: 1 pins over; worst eco_split_914784/A 0.3251 ns (at most 0.32)

Release 1.3 is therefore not made, and no tag was set.

.. image:: release_09.png
   :alt: routed layout of run release_09

Up to the routed database the layout is ``release_08``'s to the byte: the global-routed and detailed-routed
databases have the same MD5 as that run's. Only the ECO stage differs.

=====================  ===================  ============================================================
stage                  wall time            result
=====================  ===================  ============================================================
synthesis              23:01 to 23:11       126,175 cells, as in ``release_08``
floorplan, placement   23:11 to 23:19
clock tree             23:19 to 23:49       1,955 hold buffers; spread 36.6 ps at SS on estimates
global route           23:49 to 00:12       no overflow; 949 hold buffers
detailed route         00:12 to 01:11       0 violations, 51.9 min in the router, peak 38.0 GB
ECO                    01:11 to 02:24       22 design and 37 hold buffers, 2 clock-gate copies and no
                                            clock buffer; 117 nets routed on the whole block in
                                            2,381 s, 0 violations left by the router; the check
                                            session's tile check: 17 markers between two nets
finish                 02:24 to 02:34       final database, DEF, GDS, pictures, route report
sign-off command       02:34 to 04:07       SIGNOFF FAIL (electrical: 1 pin)
views, own checks      02:34 to 03:21       beside the sign-off command; all passed
=====================  ===================  ============================================================

Beside the sign-off command ran a continuous-integration run at low priority (commit 20e3441, from 03:05,
29 minutes), an arrival probe of the final layout, ``make wire-report`` and ``make clock-report``, and after
the own checks had ended ``make own-checks-bad`` (03:21 to about 03:55) and, on the development build, the
ECO's repair session with the split mend below (8 threads, 03:49 to 04:06).

.. code-block:: text

   PASS  slack        setup +26.5 ps at SS, +264.5 ps at TT, +311.5 ps at FF (func); hold +5.1 ps at FF,
                      +6.5 ps at SS; shift mode setup +4,830 ps and the same hold
   PASS  routing      0 violations, 0 shorts, 0 of 129,095 signal nets open (5,629 s)
   PASS  drc          0 judged markers in 80 of 400 windows (27,087 markers of 16 stock rules not judged)
   PASS  lvs          0 shorts, 0 of 129,097 nets open, 226 port labels
   PASS  clocks       slew at TT 59.08 ps (at most 60); port skew at SS 7.8 ps on clk (at most 47.05),
                      11.2 ps on cfg_clk (at most 200)
   FAIL  electrical   slew at SS 325.1 ps at eco_split_914784/A in func and shift (at most 320); at TT
                      and FF the worst is 289.5 and 302.5 ps; worst load 12.77 fF (at most 23.04)
   PASS  power        97.42 mW at TT on the workload (SRAMs 69.11 mW with the limits file's estimate)
   PASS  ir           VSS 1.9014%, VDD 2.0861% (at most 3%)
   PASS  bench (16 of 16, reset_clear among them), gatesim (24 of 24), coverage, mutants, equiv, rtl, size,
         structure, design, placement, grid, macros, corners, parasitics, crossings, exceptions,
         constrained, sdc, goals, lock
   N/A   frozen, antenna, rebuilt, levels, faults; record: 16 figures written, not compared
   SIGNOFF FAIL snowfinch_mce (not signed off): 27 passed; failed: electrical

Cause of the slew miss
----------------------

``eco_split_914784`` is a ``BUFx6f`` that the ECO's repair session placed when it split the net
``_004830_``, whose driver is the ``QN`` of the scan flop ``combiner.ifft_word[32]`` (``SDFHx1``, at
(1.62, 36.99) um), and whose two loads lie 4 um and 104 um from it:

.. code-block:: text

   eco: _004830_ split, 2 loads in 2 groups of BUFx6f_ASAP7_75t_L
   on _004830_: combiner.ifft_word[32] QN (1.62, 36.99), eco_split_814783/A (1.89, 40.77),
                eco_split_914784/A (2.05, 140.94), which drives _079423_/A at (1.89, 140.94)

A group's buffer stood at the group's centre, so the far buffer sat beside its one load and the flop
still drove the 104 um wire to it. The ECO's own report of the routed layout and of the final one
(``eco_electrical.txt``, ``final_electrical.txt``) listed the same pin at 325.12 ps, and no stage stops
on that report. ``release_08`` made the same split (its ECO log has the same line) and its sign-off read
319 ps there: the layouts differ only in the ECO's routing, which changed with the nets it routed (117
against 118), so that split stood 1 ps inside the limit by chance.

The mend is on the main branch after this run (commit ced13c1): a group whose centre lies over 60 um from
the driver gets its buffer half-way, as a single far group already did. On a copy of this run's routed
database (the development build, whose routed database has the same MD5), the ECO's repair session with
it placed the far buffer at (1.67, 88.83) um, 52 um from the flop and 52 um from its load, with 56 buffers
and 114 nets to route. The ECO's routing, the finish and the sign-off command have not been run with it.

ECO: a copy of the clock gate
-----------------------------

The ECO stage found, on the extracted routed layout, the same 18 clock sinks over 60 ps at TT as in
``release_08``, on the nets of the same two clock-gate clones, and gave each group a copy of its gate
at the group's centre in place of a ``BUFx12`` behind the gate:

.. code-block:: text

   eco: clock net update_engines.file.row\[8\].gate.gated_clk, 6 sinks up to 61.4 ps, a copy of its gate at (109.8, 60.0) 11.3 um from its driver
   eco: clock net update_engines.unit\[0\].core.c_hold\[0\].entry_clk_clone_5, 12 sinks up to 68.0 ps, a copy of its gate at (123.4, 37.8) 4.8 um from its driver
   eco: buffers added: design 22, setup 0, skew 0, hold 37, total 59

The copy takes the gate's clock, enable and test enable, so its sinks keep the gate's insertion delay.
On the final layout no sink behind a copy is among the earliest or latest clock pins. A copy of the
clock-tree check with only the SS corner loaded, which printed the extreme pins (not committed), gave
the earliest at the pilot SRAM's write clock (445.8 ps, as in ``release_08``) and the latest at the 18
sinks left on ``update_engines.file.row[8].gate`` (484.8 to 488.2 ps); the copy loads that gate's input
net as well. The next latest, behind ``estimation.estimation_clk_clone_55``, are at 483.7 to 484.2 ps.

Clock layers
------------

``make clock-guides`` on this run's global-routed database:

.. code-block:: text

   clock guides by layer, build/pnr/5_1_grt.odb: 1503 register nets, 925 tree nets
   layer     register um   share        tree um   share
   M1               8841   15.4%           1358    8.4%
   M2              22444   39.2%           1358    8.4%
   M3              19560   34.2%           1252    7.7%
   M4               4722    8.2%           5392   33.3%
   M5               1524    2.7%           6311   39.0%
   M6                182    0.3%            425    2.6%
   M7                  0    0.0%             98    0.6%
   all             57273  100.0%          16193  100.0%

The global router applies the clock layers M4 to M7 only to the tree's own nets (925 nets that drive no
flop, latch, clock gate or SRAM clock pin): their guides on M1 to M3 are the gcells of their pins and the
via stacks up from them, 8.4%, 8.4% and 7.7% of their length. The 1,503 register nets are routed on M2 to
M7 like signal nets, with 73.4% of their guide length on M2 and M3. That is where the routed clock wire on
M2 and M3 comes from (62.0% in ``release_08``, whose global-routed database this run's equals), and no
stage's setting differs from the global-routing stage's.

``make wire-report`` on this run's final DEF (clock nets apart; 62.1% of the clock wire on M2 and M3):

.. code-block:: text

   routed wire by layer, build/pnr/final.def, 129095 nets
   layer     signal um   share    clock um   share
   M2           133062   19.6%        8625   24.8%
   M3           298727   44.1%       12988   37.3%
   M4           109725   16.2%        6413   18.4%
   M5           119140   17.6%        6141   17.6%
   M6            10064    1.5%         572    1.6%
   M7             6537    1.0%          93    0.3%
   all          677256  100.0%       34831  100.0%

Own checks
----------

.. code-block:: text

   PASS   clock_skew_clk_slow              42.38  limit max 50 (release_08: 68.47 MISS; release_07: 40.39)
   REPORT clock_insertion_mean_clk_slow    467.2, latest 488.2 ps (release_07: 454.4, 472.3)
   REPORT clk at TT, FF                    spread 24.96, 29.45 ps; mean 345.3, 275.8 ps; latest 358.2, 294.1 ps
   PASS   clock_slew_pins_over_typical     0 of 15,738 clock pins (worst 59.1 ps)
   PASS   clock_slew_tree_pins_over_typical 0 of 4,091 tree and clock-gate pins (worst 53.1 ps)
   REPORT cfg_clk at SS, TT, FF            spread 30.37, 34.75, 37.43 ps; mean 410.2, 305.1, 246.2 ps;
                                           latest 428.8, 330.0, 274.7 ps
   PASS   regfile ports: all 12 in func at SS, TT and FF; least setup read 7 +67.9 ps at SS, least hold
          read 0 +8.6 ps at FF
   PASS   layout figures: SLVT 20.98% of 128,276 cells (limit 25), west pin order, east edge empty;
          utilization 57.79%
   PASS   four-state on the RTL and the elaborated form: no unknown control output over 973 samples
   PASS   column check: 64 slices at 259.20 um; setup at SS +216.0 ps on clk, +1,412.6 ps on cfg_clk;
          5,760 channel nets routed, no overflow, violation or open
   PASS   views: 224 signal pins in the abstract, netlist, pin list and the three Liberty views
   PASS   scan shift simulation of the 8 chains; scan-sim-bad fails chain 3

After the own checks had ended, ``make own-checks-bad`` ran on this layout (the own checks' results were
saved first and put back after it): it swapped the first two west pins of the final database, and
``make own-checks`` on that database exited 2 with one miss over every own check,

.. code-block:: text

   MISS   west_pin_order                   2            limit max 0      pins out of place, the first at position 0 from the south: ifft_valid where fft_valid belongs
   result file build/checks/layout_figures.txt: 1 missed
   make[1]: *** [Makefile:33: own-checks] Error 1

so a miss of an own check fails the target, as ``make signoff`` relies on.

Comparison
----------

=====================================  ======================  ======================  ======================
figure                                 ``release_07`` (1.2)    ``release_08``          ``release_09``
=====================================  ======================  ======================  ======================
verdict of the sign-off command        SIGNOFF PASS            SIGNOFF PASS            SIGNOFF FAIL
``make signoff``                       exit 0                  exit 2 (clock-tree)     exit 2 (electrical)
setup at SS, TT, FF, func              +11.6, +247, +357 ps    +26.5, +264, +352 ps    +26.5, +264.5, +311.5 ps
hold at FF, SS, func                   +5.1, +5.9 ps           +5.1, +6.5 ps           +5.1, +6.5 ps
worst slew at SS                       318 ps                  319 ps                  325.1 ps (limit 320)
clock slew at TT (sign-off)            55.2 ps                 59.1 ps                 59.08 ps
port skew at SS, ``clk``               19.0 ps                 7.7 ps                  7.8 ps
power at TT on the workload            97.8 mW                 97.4 mW                 97.42 mW
IR drop, VSS and VDD                   1.91%, 2.08%            1.90%, 2.09%            1.90%, 2.09%
routed wire (sign-off)                 722,063 um              712,066 um              712,088 um
timed, excepted endpoints              63,400, 5,364           63,364, 5,266           63,368, 5,270
mutants caught, all and control        29 of 30, 16 of 20      29 of 30, 16 of 20      29 of 30, 16 of 20
``clk`` spread at SS (own check)       40.39 ps                68.47 ps (miss)         42.38 ps
mean ``clk`` insertion at SS           454.4 ps                467.2 ps                467.2 ps
mean ``cfg_clk`` insertion at SS       481.0 ps                410.2 ps                410.2 ps
hold buffers (tree, grt, ECO)          3,168 (2,165, 978, 25)  2,946 (1,955, 949, 42)  2,941 (1,955, 949, 37)
placed cells                           129,193                 128,281                 128,276
SLVT share                             20.58%                  20.97%                  20.98%
clock wire on M2 and M3                61.0%                   62.0%                   62.1%
ECO tile check, markers between nets   9                       17                      17
wall time                              190 min                 300 min                 306 min
=====================================  ======================  ======================  ======================

Not run on this build: the DRC draws of seeds 2 and 3, the rest of ``make checks-bad``, ``make
clock-report`` on the tree and global-routing databases (they equal ``release_08``'s), and ``signoff run
--release``. ``make clock-report`` on the final layout counts 2,941 hold buffers: 1,994 on functional
paths, 43 on functional and shift paths, 439 on shift paths and 465 at SRAM inputs.
