Placement after the engine re-pipelining
========================================

The same flow and settings as the first placement, rerun on the RTL commit that re-pipelined the update engines
(wide and W products left as two partial products, operands selected from registered values, the reciprocal
taking both steps per cycle from one carry-propagate delay). Timing is at SS with ideal clocks, the func
constraints and placement parasitics.

Results
-------

============================  ======================  ======================
item                          first RTL               engines re-pipelined
============================  ======================  ======================
setup WNS, global placement   -726.9 ps               -320.6 ps
setup WNS / TNS, placed       -611.0 / -372,984 ps    -276.9 / -116,542 ps
failing endpoints, repaired  1,828                   1,285
hold WNS (ideal clocks)       10.8 ps                 11.4 ps
global route overflow         0 (25.8% used)          0 (23.6% used)
die                           143.10 x 228.96 um      144.45 x 231.12 um
utilization, placed           58.2%                   56.4%
synthesized cells             105,758                 104,355
placed cells                  136,194                 127,506
buffers / ties / taps         28,224 / 5,213 / 4,913  25,255 / 893 / 4,949
flops / clock gates           9,123 / 72              10,405 / 76
cell area                     15,272 um2              15,041 um2
SLVT share, placed            15.3%                   12.4%
============================  ======================  ======================

Worst setup path into each unit, from ``place_unit_paths.txt``::

  update_engines.unit[1].core   493 failing endpoints, worst -276.9 ps 35 levels
                                file/read_data_4[2] -> w_product[25]
  estimation.smoothing          122 failing endpoints, worst -226.0 ps 30 levels
                                error[23] -> products_1[51]
  update_engines.unit[0].core   479 failing endpoints, worst -226.0 ps 32 levels
                                file/read_data_0[4] -> w_product[27]
  combiner                      129 failing endpoints, worst -185.3 ps 33 levels
                                products[343] -> sums[119]
  update_engines.unit[1].core.divider  35 failing endpoints, worst -166.8 ps 32 levels
                                gd_low[2] -> divider.divisor_held[14]
  estimation.estimator            8 failing endpoints, worst  -42.0 ps 22 levels
                                pilot_memory rdata_out[0] -> column_2[14]

Diagnosis
---------

The re-pipelining halved the engines' deficit, and the engines now start their worst paths at the register
file's read registers rather than at the stage counter. About 20 logic levels fit in 941 ps at SS after the
28 ps uncertainty and the 5% derate, so every unit above still has one stage too few on its worst paths: the
engine W product (register file read to product), the smoothing product of ``error``, the combiner's sum of
products, and the divisor set-up of the reciprocal. The target of -47 ps is not reached at placement.

The placement itself is sound. Global routing of the placed design had no overflow, every region sits between
48% and 55% utilization, and the floorplan check passed every item.

Electrical: 5,264 slew violations remain, 5,220 of them inside the register file on read-select nets of 27 to 67
loads, and 76 on the clock gates' test enable net. ``repair_design`` found only 20 slew violations at global
placement, so it does not see the ones inside the register file, the one module that synthesis keeps.

Not checked: clock tree, hold at FF, routing, IR drop, the shift mode's timing.
