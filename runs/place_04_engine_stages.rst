Placement after the engine and smoothing stages were cut
=========================================================

Run ``place_04`` placed RTL commit e07ee64 with the flow of commit e07ee64 (``make place`` in a clean
checkout of that commit, 8 threads). Since ``place_03`` the engines take one carry-propagate add per cycle
(P as carry-save rows, N, det H, the trace, g + 4096 D and sigma_high in halves, the divisor registered,
E1 in halves, depth 35 to 40 edges), and the smoothing unit keeps its covariance sums in carry-save form with
saturation and the H_s operands in stages of their own (engine feed at t0 + 13 + 4b). Timing is at SS with
ideal clocks, the func constraints (5% derates, 10% on the SRAMs, 28 ps uncertainty) and placement
parasitics.

Results
-------

============================  ======================  ======================
item                          place_03                place_04
============================  ======================  ======================
setup WNS, global placement   -326.7 ps               -91.7 ps
setup WNS / TNS, placed       -240.6 / -51,249 ps     -26.7 / -265 ps
failing endpoints, placed     see place_03            36
hold WNS (ideal clocks)       13.4 ps                 10.9 ps
global route overflow         0                       0 (22.3% used)
die                           148.50 x 237.60 um      156.60 x 250.56 um
utilization, placed           54.9%                   52.4%
synthesized cells             112,825                 125,393
placed cells                  129,785                 133,727
cell area                     15,572.5 um2            16,771.4 um2
SLVT share, placed            9.6%                    10.9%
============================  ======================  ======================

The placed setup WNS of -26.7 ps is inside the 5% of the period (-47 ps) that the trial netlist aims for.
The paths left are single endpoints in the engines (``c_hold`` selects, ``w_operand``), 26 to 27 levels,
none worse than -27 ps.

Report lines (``place_summary.txt``)::

  setup wns -26.7 ps
  setup tns -265.1 ps
  hold wns 10.9 ps (ideal clocks)
  cells buffer      11279
  cells clock_gate     76
  cells flop        14899
  cells inverter    10013
  cells logic       90682
  cells macro           8
  cells tap          5646
  cells tie          1132
  cells total      133727 standard cells, 16771.4 um2, macros 3335.1 um2
  flavour L    33929 (25.4%)
  flavour R    85269 (63.8%)
  flavour SL   14529 (10.9%)
  register file: 9208 cells under update_engines.file, 930 boundary nets
  core 38362.9 um2, utilization 52.4% (cells and macros over the core)
  region data strip      x    1.1 to   21.1 um:  2343.1 of  4970.6 um2 rows, 47.1%
  region column W1 ends  x   21.1 to   33.5 um:   891.3 of  1795.4 um2 rows, 49.6%
  region channel         x   33.5 to   40.5 um:   814.4 of  1738.5 um2 rows, 46.8%
  region column W2 ends  x   40.5 to   52.9 um:   837.6 of  1655.3 um2 rows, 50.6%
  region update region   x   52.9 to  155.5 um: 11884.9 of 23803.0 um2 rows, 49.9%

Worst path into each unit (``place_unit_paths.txt``, shortened)::

  update_engines.unit[0].core.c_hold[2]        1 failing endpoints, worst    -26.7 ps  26 levels  update_engines.unit[0]
  update_engines.unit[0].core.c_hold[0]        1 failing endpoints, worst    -26.7 ps  26 levels  update_engines.unit[0]
  update_engines.unit[0].core.c_hold[3]        1 failing endpoints, worst    -26.7 ps  26 levels  update_engines.unit[0]
  update_engines.unit[0].core                 16 failing endpoints, worst    -25.3 ps  27 levels  update_engines.unit[0]
  update_engines.unit[0].core.c_hold[1]        1 failing endpoints, worst    -24.1 ps  26 levels  update_engines.unit[0]
  update_engines.unit[1].core                 12 failing endpoints, worst    -14.7 ps  27 levels  update_engines.unit[1]
  update_engines.unit[1].core.c_hold[1]        1 failing endpoints, worst     -2.2 ps  26 levels  update_engines.unit[1]
  update_engines.unit[1].core.c_hold[3]        1 failing endpoints, worst     -2.2 ps  26 levels  update_engines.unit[1]

Electrical: 5,192 slew violations remain (``place_electrical.txt``), 5,146 of them inside the register
file, which synthesis keeps as a module so that its port nets can be found, and the rest on the test enable
pins of the clock gates, whose net ``repair_design`` leaves alone because case analysis holds it. Neither
is repaired yet.

Not checked: clock tree, hold at FF with propagated clocks, routing, IR drop, shift-mode timing, scan
stitching (the database has no scan flops yet).
