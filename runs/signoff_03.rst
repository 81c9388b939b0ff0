Sign-off run on the layout of route_04 with the ECO of eco_05
============================================================

``make signoff SIGNOFF_FLAGS=--record`` at commit 88b7850 on the cached build (route_04 unchanged since
``signoff_02``; ``eco_05`` run just before). It ran the finish and the route pictures (23:11 to 23:20), then
``signoff run signoff/snowfinch_mce.toml -j 10 --record`` from 23:20, with ``make -j2 views``, the project's
own checks (``make -k -j2 checks CHECKS_REPORT_ONLY=1``) and ``make scan-sim scan-sim-bad`` beside it, which
ended by 23:50. The sign-off command ended at 01:14 (113 minutes; the whole target 122 minutes) with
**SIGNOFF FAIL**: 24 groups pass, and ``routing``, ``drc``, ``clocks`` and ``electrical`` fail. It renewed
``runs/signoff.csv`` (16 figures, among them power 96.0 mW at TT, setup slack 6.2 ps and hold slack 5.2 ps).

=============  =======  ==============================================================================
group          result   figure or cause
=============  =======  ==============================================================================
function       pass     lock, design, bench (15 items), coverage, mutants, gatesim (22 runs on the
                        synthesized and final netlists)
logic          pass     size (126,879 cells), equiv, rtl (9 of 47,209 points on random runs),
                        structure, crossings
layout         fail     placement, macros, grid, lvs and power (96.0 mW at TT) pass; ``routing`` finds 12
                        corner-spacing violations of the technology LEF's rule, 10 on M2, 1 on M3 and
                        1 on M4, each between two nets
drc            fail     1 marker of M2.S.6 (corner-to-corner spacing) at (87.00, 26.90) um in the 80
                        of 400 windows drawn; no M3.S.6 marker is left, so that row of
                        ``signoff/pending`` had nothing under it
slack          pass     every setup and hold check in both modes at SS, TT and FF (42 items)
electrical     pass*    every slew and capacitance item passes; the group reads fail only because the
                        pending slew row had nothing left under it
clocks         pass*    clock transition at TT and port skew pass; the group reads fail only because
                        the pending clock-slew row had nothing left under it
ir             pass     1.90% on VSS and 2.08% on VDD at TT, read from the run's voltage files (worst
                        points on the weight macros ``bank_macro[1]`` and ``bank_macro[2]``)
timing setup   pass     corners, constrained, exceptions, sdc, parasitics
goals, record  pass     the five goals (the die-area goal among them) pass; record wrote the figures file
=============  =======  ==============================================================================

``pass*``: every item of the design passes, and the failure is the stale row in ``signoff/pending``, which is
removed after this run.

.. code-block:: text

   FAIL  drc          3 of 5 items passed, 1264 s
           fail rule/M2.S.6: 1 of 'Min. corner-to-corner spacing between two M2 : 20nm' at (87.00, 26.90) in snowfinch_mce; stock blocks have none
           fail pending/rule/M3.S.6: nothing fails under the pending row snowfinch_mce:drc:rule/M3.S.6: remove the row
   FAIL  electrical   13 of 14 items passed, 3193 s
           fail pending/slew/*: nothing fails under the pending row snowfinch_mce:electrical:slew/*: remove the row
   PASS  slack        42 of 42 items passed, 3213 s
   FAIL  clocks       16 of 17 items passed, 5117 s
           fail pending/slew/*: nothing fails under the pending row snowfinch_mce:clocks:slew/*: remove the row
   FAIL  routing      5 of 8 items passed, 6760 s
           fail rules/Corner_Spacing/M2: 10 in .../routing/violations.txt: _000318_ and _023827_ at 91.633 32.535 um,
           _001069_ and _004640_ at 32.126 205.371 um, _008046_ and net9477 at 80.773 37.701 um and 7 more
           fail rules/Corner_Spacing/M3: 1 in .../routing/violations.txt: _047588_ and net11270 at 82.035 201.827 um
           fail rules/Corner_Spacing/M4: 1 in .../routing/violations.txt: net9472 and net9777 at 79.909 11.172 um
   SIGNOFF FAIL snowfinch_mce (not signed off): 24 passed; failed: routing, drc, clocks, electrical; not applicable:
   frozen, antenna, rebuilt, levels, faults, record

Against ``signoff_02`` (the same route with the ECO of ``eco_03``): the 40 to 42 slew misses on the scan-enable
net of engine 0 are gone (the ECO split the three scan-enable nets of 68 to 71 loads); the 14 ``cfg_clk`` pins
at up to 107.8 ps of clock transition at TT now pass (the project's check reads the worst clock pin at 46.5 ps);
the three M3.S.6 markers are gone, and the ECO's whole-layout check found none; one M2.S.6 marker appeared next
to a net that the ECO's corner round had routed again (run ``eco_06`` tried the check on M2 and is not in the
flow). Setup and hold stay met.

The ``routing`` group, which had not ended in ``signoff_02``, checks the technology LEF's rules over the whole
layout and finds 12 corner-spacing violations. Seven of its ten M2 places are the seven two-net M2 markers that
the ECO's corner check finds when it reads M2 (``eco_06``), and the DRC deck's M2.S.6 marker is one of them; most
lie next to nets that the ECO routed (``net9477``, ``net7889``, ``net11441``, a split scan-enable net). Whether
the rest (``_001069_`` and ``_004640_``, ``_047588_`` and ``net11270``) were routed by the ECO or by the full
route was not read. The ECO's routing sessions hold every other wire as special wiring, and the detailed router
does not keep the corner rule against it; that is the cause to mend, on M2 to M4.

The project's own checks ran on the same layout and views:

==========================  ==============================================================================
check                       result
==========================  ==============================================================================
``layout-figures``          SLVT 19.8% of 133,245 cells, utilization 59.0%, west order and east edge pass
``clock-tree``              miss: ``clk`` spread 91.8 ps at SS against 50 ps (mean insertion 490.3 ps; 72.6 ps
                            at FF, 76.0 ps at TT); ``cfg_clk`` 36.8 ps at SS; clock pins over 60 ps at TT: 0
                            of 15,041 (worst 46.5 ps); tree buffer pins over 60 ps at TT: 84 (reported)
``regfile-ports``           func: all 12 ports pass at SS, TT and FF, the closest read 7 at +47.5 ps and
                            read 3 at +56.2 ps of setup at SS and write 0 at +8.0 ps of hold at FF;
                            shift: no path through a port is captured (reported, not counted as a pass)
``scan-sim``                all eight chains at their lengths (1,869 and 7 x 1,868); the cut chain fails
``fourstate``               no unknown control output in 973 samples on the RTL
``fourstate-elaborated``    the same on the elaborated form
``column-check``            every item passes on this layout's views; setup at SS +332.8 ps on ``clk``
                            and +1,406.6 ps on ``cfg_clk`` with ideal top clocks
``views``                   every view present and consistent (224 signal pins in each)
==========================  ==============================================================================

``make checks-bad`` and ``make views-check-dropped-port`` were not run again on this layout; they last ran on
``signoff_02``'s.
