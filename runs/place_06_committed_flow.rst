Placement with the committed flow
=================================

``make place`` and then ``make flow-ci`` on the same RTL as ``place_05_constants_into_regfile`` (commit
13362f4), with the flow as committed after that run: global placement ends with a legalization, and the repair
stage runs ``repair_design`` with the scan controls free so that the clock gates' test enable is buffered.

============================  ======================  ======================
item                          place_05                place_06
============================  ======================  ======================
setup WNS, global placement   -98.1 ps                -103.8 ps
setup WNS / TNS, placed       -32.0 / -270 ps         -20.7 / -161 ps
failing endpoints, placed     60                      18
hold WNS (ideal clocks)       11.8 ps                 11.8 ps
global route overflow         0 (20.4% used)          0 (20.4% used)
placed cells                  128,777                 128,789
cell area                     16,137 um2              16,139 um2
SLVT share, placed            9.4%                    10.0%
slew, cap, fanout violations  76                      0
============================  ======================  ======================

From the reports::

  setup wns -20.7 ps
  setup tns -161.1 ps
  update_engines.unit[0].core.c_hold[0]   1 failing endpoints, worst -20.7 ps 27 levels
  update_engines.unit[1].core             5 failing endpoints, worst -16.1 ps 27 levels
  update_engines.unit[0].core             5 failing endpoints, worst -11.5 ps 26 levels
  ci check func: passed
  ci check shift: passed
  floorplan check: all passed

The swapped-pin database of ``floorplan-check-swapped`` was rejected as intended::

  FAIL  west pin order: position 0 from the south holds ifft_valid, expected fft_valid

Both flow changes act before ``repair_timing``, which now starts from legal positions and a buffered test
enable. Which of the two gained the 11 ps was not separated. Not checked: clock tree, hold at FF, routing, IR drop, the shift mode's timing.
