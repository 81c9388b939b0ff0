Placement with constants pushed into the register file
======================================================

The flow rerun on the RTL of ``place_04_engine_stages`` (the working tree then held the engine changes that
were committed as 13362f4; both runs synthesized the same flops and clock gates), with one synthesis change:
``SYNTH_OPT_HIER = 1``, so the constants that the engines drive onto the register file's address ports are
propagated into the kept module. Everything else is as in ``place_04_engine_stages``.

Results
-------

============================  ======================  ======================
item                          place_04_engine_stages  constants into regfile
============================  ======================  ======================
setup WNS, global placement   -91.7 ps                -98.1 ps
setup WNS / TNS, placed       -26.7 / -265 ps         -32.0 / -270 ps
failing endpoints, placed     36                      60
hold WNS (ideal clocks)       10.9 ps                 11.8 ps
global route overflow         0 (22.3% used)          0 (20.4% used)
die                           156.60 x 250.56 um      153.90 x 246.24 um
utilization, placed           52.4%                   52.6%
synthesized cells             125,393                 118,935
register file cells, placed   9,208                   3,838
placed cells                  133,727                 128,777
buffers / ties / taps         11,279 / 1,132 / 5,646  11,779 / 366 / 5,566
flops / clock gates           14,899 / 76             14,899 / 76
cell area                     16,771 um2              16,137 um2
SLVT share, placed            10.9%                   9.4%
slew violations, placed       5,192                   76
============================  ======================  ======================

The placed design meets the placement goal: setup WNS -32.0 ps at SS with 5% OCV and 28 ps uncertainty, within
the 47 ps (5% of 941 ps) allowed. Repair needed only 1,559 resized cells and 23 buffers.

From the reports::

  setup wns -32.0 ps
  setup tns -270.3 ps
  update_engines.unit[0].core.c_hold[0]   3 failing endpoints, worst -32.0 ps 28 levels
                                part_low[244] -> c_hold[0].value[89]
  update_engines.unit[0].core            23 failing endpoints, worst -16.3 ps 27 levels
                                wide_x_held[70] -> part_low[262]
  update_engines.unit[1].core            25 failing endpoints, worst  -7.1 ps 27 levels
                                wide_x_held[14] -> part_low[70]
  region data strip      x    1.1 to   21.1 um:  2353.7 of  4884.0 um2 rows, 48.2%
  region channel         x   33.5 to   40.5 um:   733.8 of  1708.1 um2 rows, 43.0%
  region update region   x   52.9 to  152.8 um: 11415.5 of 22700.5 um2 rows, 50.3%

Diagnosis
---------

With the constants inside, the register file fell from 10,476 to 4,107 synthesized cells (6,458 fewer cells
in the whole netlist), its constant-held read multiplexers are gone, and its slew violations with them. The
outline shrank by 2.7 um in width. Slack is within 5 ps of the run without the change. The remaining failures sit in engine 0 only: the
last C sum into the four ``c_hold`` registers and the partial products, 27 to 28 levels. Engine 1, which
carries the same logic, comes within 7 ps, so this is placement spread rather than depth.

The 76 slew violations left are the clock gates' test enable net (``test_mode | scan_en``), which case
analysis holds constant in func, so ``repair_design`` skips it. After this run, the repair stage runs
``repair_design`` with the scan controls free. On this run's placed database that inserted 7 buffers on the
net and left no slew, capacitance or fanout violation. The global placement stage now also ends with a
legalization (7 s), because CI's floorplan check found up to 88 unlegalized cells inside a macro halo.
Both changes were checked on this run's databases, not by a full rerun.

The early sign-off run on the legalized global placement of this run passed lock, placement (taps, judged on
all 123,185 cells), constrained, exceptions and sdc in both modes::

  PASS  constrained  19 of 19 items passed, 198 s
  PASS  exceptions   3 of 3 items passed, 198 s
  PASS  sdc          21 of 21 items passed, 198 s
  figures: timed_endpoints=31982 exceptions=17 excepted_endpoints=3918 max_delays_ns=14.941

Not checked: clock tree, hold at FF, routing, IR drop, the shift mode's timing.
