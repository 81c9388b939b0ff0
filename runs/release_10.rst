Tenth release run (release 1.3, SIGNOFF PASS)
=============================================

``make signoff SIGNOFF_FLAGS=--record`` as one command at commit 85c5538, in a clean clone with ``build/``
linked to an empty folder, on a machine of 15 cores and 47 GB. It started at 12:47:30 and ended at
17:44:10 (4 h 57 min) with exit status 0. The commit carries release 1.3's three changes (a
``clear_status`` written while the core is in reset no longer acts, every routing stage sets clock
layers M4 to M7, a ``MISS`` of any own check fails ``make signoff``), the ECO's copy of a clock gate for
its far sinks (``release_09``), and, against ``release_09``, one more: a split group whose centre lies
over 60 um from its net's driver gets its buffer half-way to the driver.

The sign-off command gave **SIGNOFF PASS**: 28 groups passed and six had nothing to judge (frozen,
antenna, rebuilt, levels, faults, and record, which with ``--record`` wrote its 16 figures into the
clone's ``runs/signoff.csv``, committed with this record). Every own check passed beside it, and
``make signoff`` exited 0. The ``electrical`` group that failed in ``release_09`` passed: the worst slew
at SS is 314.2 ps, at a clock gate's enable, against 320. Release 1.3 is made: the tag ``v1.3`` is set
on commit 85c5538.

.. image:: release_10.png
   :alt: routed layout of run release_10

This is the third start of this release run at commit 85c5538. The two before it were stopped by
restarts of the machine, the first after the ECO's routing and the second in it, and
their build folders were lost with the machines. Both gave the same stage counts as this run up to the
ECO's repair, and both wrote the repaired database with the MD5 e7c947c04045449099f989243486a50d, as
the development build of the same commit had. This run wrote it with the same MD5 again.

=====================  ===================  ============================================================
stage                  wall time            result
=====================  ===================  ============================================================
synthesis              12:47 to 12:58       126,175 cells, as in ``release_09``
floorplan, placement   12:58 to 13:09
clock tree             13:09 to 13:41       1,955 hold buffers
global route           13:41 to 14:05       no overflow; 949 hold buffers
detailed route         14:05 to 15:07       0 violations, 55.0 min in the router, peak 38.5 GB
ECO                    15:07 to 16:07       19 design and 37 hold buffers, 2 clock-gate copies and no
                                            clock buffer; 114 nets routed on the whole block in
                                            1,879 s, 0 violations left by the router; the check
                                            session's tile check: 19 markers between two nets
finish                 16:07 to 16:15       final database, DEF, GDS, pictures, route report
sign-off command       16:15 to 17:44       SIGNOFF PASS, 28 groups passed
views, own checks      16:15 to 17:01       beside the sign-off command; all passed
=====================  ===================  ============================================================

Beside the first stages ran a continuous-integration run at low priority (commit c7c86a7, from
12:48 to 13:18, 30.0 minutes, exit status 0).

Beside the sign-off command ran, after the own checks had ended, ``make clock-report`` (17:05 to 17:15).
The sign-off command's verdicts:

.. code-block:: text

   PASS  slack        setup +26.6 ps at SS, +264.6 ps at TT, +341.5 ps at FF (func); hold +5.1 ps at FF,
                      +6.5 ps at SS; shift mode setup +4,830 ps and the same hold
   PASS  routing      0 violations, 0 shorts, 0 of 129,092 signal nets open (5,278 s)
   PASS  drc          0 judged markers in 80 of 400 windows (27,086 markers of 16 stock rules not judged)
   PASS  lvs          0 shorts, 0 of 129,094 nets open, 226 port labels
   PASS  clocks       slew at TT 59.08 ps (at most 60); port skew at SS 8.1 ps on clk (at most 47.05),
                      11.2 ps on cfg_clk (at most 200)
   PASS  electrical   slew at SS 314.2 ps at a clock gate's enable (at most 320); at TT and FF the worst
                      is 289.5 and 302.5 ps; worst load 12.77 fF (at most 23.04)
   PASS  power        97.42 mW at TT on the workload (SRAMs 69.11 mW with the limits file's estimate)
   PASS  ir           VSS 1.9014%, VDD 2.0861% (at most 3%)
   PASS  bench (16 of 16, reset_clear among them), gatesim (24 of 24), coverage, mutants, equiv, rtl, size,
         structure, design, placement, grid, macros, corners, parasitics, crossings, exceptions,
         constrained, sdc, goals, lock
   N/A   frozen, antenna, rebuilt, levels, faults; record: 16 figures written, not compared
   SIGNOFF PASS snowfinch_mce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The split buffer
----------------

On the extracted routed layout, before the ECO's repair, the far load of the net ``_004830_`` read
334.0 ps of slew at SS (``_079423_/A``, in the ECO's list of 14 slew misses). The ECO split the net
into two groups as in ``release_09``, and with the mend it put the far group's ``BUFx6f`` half-way
to the driver. Instance centres on the final database:

.. code-block:: text

   eco: _004830_ split, 2 loads in 2 groups of BUFx6f_ASAP7_75t_L
   on _004830_: combiner.ifft_word[32] QN (2.29, 37.12), eco_split_814783/A (2.16, 40.91),
                eco_split_914784/A (1.94, 88.97), which drives _079423_/A at (1.97, 141.07)

The far buffer stands 52 um from the flop and 52 um from its load, where ``release_09`` put it beside
the load, 104 um from the flop. The ECO's electrical report of the final layout
(``eco_electrical.txt``) lists no slew or capacitance miss; in ``release_09`` it listed that pin at
325.12 ps. Sign-off's ``electrical`` group passed in both modes at every corner, and none of the split's pins is its worst.

Own checks
----------

Every own check passed beside the sign-off command (``build/checks``, own-checks log of the run):

.. code-block:: text

   PASS   clock_skew_clk_slow              41.52  limit max 50 (release_09: 42.38; release_07: 40.39)
   REPORT clock_insertion_mean_clk_slow    467.2, latest 487.3 ps (release_09: 467.2, 488.2)
   REPORT clk at TT, FF                    spread 24.88, 29.45 ps; mean 345.3, 275.8 ps; latest 358.1, 294.1 ps
   PASS   clock_slew_pins_over_typical     0 of 15,738 clock pins (worst 59.1 ps)
   PASS   clock_slew_tree_pins_over_typical 0 of 4,091 tree and clock-gate pins (worst 53.1 ps)
   REPORT cfg_clk at SS, TT, FF            spread 30.37, 34.75, 37.43 ps; mean 410.2, 305.1, 246.2 ps;
                                           latest 428.8, 330.0, 274.7 ps
   PASS   regfile ports: all 12 in func at SS, TT and FF; least setup read 7 +67.9 ps at SS, least hold
          read 0 +8.6 ps at FF
   PASS   layout figures: SLVT 20.97% of 128,273 cells (limit 25), west pin order, east edge empty;
          utilization 57.79%
   PASS   four-state on the RTL and the elaborated form: no unknown control output over 973 samples
   PASS   column check: 64 slices at 259.20 um; setup at SS +243.3 ps on clk, +1,412.6 ps on cfg_clk;
          5,760 channel nets routed, no overflow, violation or open
   PASS   views: 224 signal pins in the abstract, netlist, pin list and the three Liberty views
   PASS   scan shift simulation of the 8 chains; scan-sim-bad fails chain 3

The ECO's copies of the clock gate stand as in ``release_09`` (same log lines, same places), and the
``clk`` spread at SS is 0.86 ps less than there; the latest ``clk`` pin at SS is 0.9 ps earlier.
``make own-checks-bad`` was not run on this layout; on ``release_09``'s it failed on the swapped west
pins as it must, and the own checks' scripts have not changed since.

Reports
-------

``make wire-report`` on this run's final DEF (clock nets apart; 62.0% of the clock wire on M2 and M3,
62.1% in ``release_09``):

.. code-block:: text

   routed wire by layer, build/pnr/final.def, 129092 nets
   layer     signal um   share    clock um   share
   M2           133067   19.6%        8626   24.8%
   M3           298733   44.1%       12986   37.3%
   M4           109710   16.2%        6410   18.4%
   M5           119109   17.6%        6144   17.6%
   M6            10077    1.5%         572    1.6%
   M7             6560    1.0%          93    0.3%
   all          677256  100.0%       34831  100.0%

``make clock-report`` on the final layout (after the own checks had ended) gives the earliest ``clk``
pin at SS at the pilot SRAM's write clock (445.8 ps) and the latest behind
``update_engines.file.row[8].gate`` (487.3 ps), and counts 2,941 hold buffers: 1,994 on functional
paths, 43 on functional and shift paths, 439 on shift paths and 465 at SRAM inputs, as in
``release_09``.

The ECO's check session read 19 markers between two nets in its tile check of the final layout (3
corner spacings, on M4 at (113.14, 157.27) and (39.52, 229.85) um and on M5 at (116.95, 188.84) um,
the last one against the new net ``eco_split_net_214777``, and 16 end-of-line keep-outs on M2 to M4),
against 17 in ``release_09``. Sign-off's ``routing`` group found 0 violations, as in ``release_09``; the markers are not repaired. The own corner check of the final layout found no
``M2.S.6`` or ``M3.S.6`` marker between two nets (100 with one net, over both checks).

Not run on this build: the DRC draws of seeds 2 and 3, ``make checks-bad`` and ``make own-checks-bad``,
``make clock-guides`` and ``make clock-report`` on the tree and global-routing databases, and
``signoff run --release``.

Comparison
----------

=====================================  ======================  ======================  ======================
figure                                 ``release_07`` (1.2)    ``release_09``          ``release_10`` (1.3)
=====================================  ======================  ======================  ======================
verdict of the sign-off command        SIGNOFF PASS            SIGNOFF FAIL            SIGNOFF PASS
``make signoff``                       exit 0                  exit 2 (electrical)     exit 0
setup at SS, TT, FF, func              +11.6, +247, +357 ps    +26.5, +264.5, +311.5   +26.6, +264.6, +341.5
hold at FF, SS, func                   +5.1, +5.9 ps           +5.1, +6.5 ps           +5.1, +6.5 ps
worst slew at SS                       318 ps                  325.1 ps (limit 320)    314.2 ps
clock slew at TT (sign-off)            55.2 ps                 59.08 ps                59.08 ps
port skew at SS, ``clk``               19.0 ps                 7.8 ps                  8.1 ps
power at TT on the workload            97.8 mW                 97.42 mW                97.42 mW
IR drop, VSS and VDD                   1.91%, 2.08%            1.90%, 2.09%            1.90%, 2.09%
routed wire (sign-off)                 722,063 um              712,088 um              712,087 um
timed, excepted endpoints              63,400, 5,364           63,368, 5,270           63,368, 5,270
mutants caught, all and control        29 of 30, 16 of 20      29 of 30, 16 of 20      29 of 30, 16 of 20
``clk`` spread at SS (own check)       40.39 ps                42.38 ps                41.52 ps
mean ``clk`` insertion at SS           454.4 ps                467.2 ps                467.2 ps
mean ``cfg_clk`` insertion at SS       481.0 ps                410.2 ps                410.2 ps
hold buffers (tree, grt, ECO)          3,168 (2,165, 978, 25)  2,941 (1,955, 949, 37)  2,941 (1,955, 949, 37)
placed cells                           129,193                 128,276                 128,273
SLVT share                             20.58%                  20.98%                  20.97%
clock wire on M2 and M3                61.0%                   62.1%                   62.0%
ECO tile check, markers between nets   9                       17                      19
wall time                              190 min                 306 min                 297 min
=====================================  ======================  ======================  ======================
