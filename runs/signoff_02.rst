Sign-off run on the rebuilt layout with the ECO
===============================================

``signoff run signoff/snowfinch_mce.toml -j 8 --record`` on the finished layout of ``route_04`` and ``eco_03``
(flow scripts of commit ee6407a; the stages before the ECO are unchanged since 8396e9d), every group in both modes
at SS, TT and FF. It ran beside the project's own checks from 17:46 and was stopped after 115 minutes, before ``routing``, ``goals`` and ``record`` had ended, because the session's
time was running out. It therefore gave no verdict and did not renew
``runs/signoff.csv``, which still holds ``signoff_01``'s figures.

=============  =======  ==============================================================================
group          result   figure or cause
=============  =======  ==============================================================================
function       pass     lock, design, bench (15 items), coverage, mutants, gatesim (22 runs on the
                        synthesized and final netlists)
logic          pass     size (126,879 cells), equiv, rtl (9 of 47,209 points on random runs),
                        structure, crossings
layout         pass     placement, macros, grid, lvs, power (its figure was not read); ``routing`` did
                        not end before the run was stopped
drc            fail     3 markers of M3.S.6 (corner-to-corner spacing) in the 80 of 400 windows drawn;
                        27,113 markers in 16 rules that stock blocks break too are not judged
slack          pass     every setup and hold check in both modes at SS, TT and FF; the group reads
                        fail only because the two slack rows of ``signoff/pending`` had nothing left
                        under them, and they are removed
electrical     fail     slew: 40 pins over 320 ps at SS and TT, 42 at FF, in both modes, all on one
                        scan-enable net (``net11350``, worst 376 ps at SS)
clocks         open     clock transition 107.8 ps against 60 ps at TT on 14 of 14,950 pins, the worst
                        ``scan_lockup_7/CLK``; port skew and the rest pass
ir             pass     1.90% on VSS and 2.08% on VDD at TT, read from the run's voltage files; the
                        group reads fail only for its stale pending row, which is removed
timing setup   pass     corners, constrained, exceptions, sdc, parasitics
=============  =======  ==============================================================================

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 1726 s
           fail rule/M3.S.6: 3 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (87.04, 27.44)
           in snowfinch_mce, (91.61, 32.57) in snowfinch_mce, (49.71, 219.30) in snowfinch_mce; stock blocks have none
   OPEN  electrical   7 of 13 items passed, 3197 s
           fail slew/func/SS: 40 pins over; worst wire11348/A 0.3759 ns (at most 0.32)
   FAIL  slack        42 of 44 items passed, 3212 s
           fail pending/setup/func/SS: nothing fails under the pending row snowfinch_mce:slack:setup/func/SS: remove the row
           fail pending/hold/*: nothing fails under the pending row snowfinch_mce:slack:hold/*: remove the row

Against ``signoff_01`` (route_02, commit 3988282) setup went from -90.1 ps to met, hold from -3.4 ps at FF to met,
and the register-file read ports 3 and 7 from -75.5 and -34.4 ps to +56.2 and +47.6 ps at SS. The slew misses
moved from the engine's data pins (394 ps) to the scan-enable pins of engine 0, which the repairs did not reach,
and DRC, which passed on ``route_02``'s windows, found three M3 corner markers in this layout's.

The project's own checks ran on the same layout and views (``make -k -j2 checks CHECKS_REPORT_ONLY=1``, then
``make scan-sim scan-sim-bad``, ``make -k checks-bad`` and ``make views-check-dropped-port``):

==========================  ==============================================================================
check                       result
==========================  ==============================================================================
``layout-figures``          SLVT 19.8% of 133,209 cells, utilization 58.9%, west order and east edge pass
``clock-tree``              miss: ``clk`` spread 91.8 ps at SS against 50 ps (mean insertion 489.7 ps;
                            72.5 ps at FF, 75.9 ps at TT); ``cfg_clk`` 36.4 ps at SS; no clock pin over
                            60 ps at TT, which was wrong: the check's limit reached no pin (fixed at commit
                            3a5229e, after which it counts the same 14 pins as sign-off on this layout)
``regfile-ports``           func: all 12 ports pass at SS, TT and FF, the closest read 7 at +47.6 ps and
                            read 3 at +56.2 ps of setup at SS and write 0 at +8.0 ps of hold at FF;
                            shift: no path through a port is captured (reported, not counted as a pass)
``scan-sim``                all eight chains at their lengths (1,869 and 7 x 1,868); the cut chain fails
``fourstate``               no unknown control output in 973 samples on the RTL
``fourstate-elaborated``    the same on the elaborated form
``column-check``            every item passes on this layout's views; setup at SS +332.8 ps on ``clk``
                            and +1,407.1 ps on ``cfg_clk`` with ideal top clocks
``views``                   every view present and consistent; the abstract without ``fft_valid`` fails
``checks-bad``              each own check fails on its bad input
==========================  ==============================================================================
