First placement of the complete RTL
===================================

The first run of the flow on the complete RTL, from synthesis through detailed placement, taken at the commit
that added the top and ``design.json`` (before the update engines were re-pipelined). Synthesis used ORFS with
``CORNER = WC``, ``ASAP7_USE_VT = LVT RVT SLVT``, an empty ``ADDER_MAP_FILE`` and ``SYNTH_ARGS = -noabc``. The own
stages placed the macros, pins and grid, ran timing-driven global placement at a target density of 0.60, then
``repair_design``, ``repair_timing -setup`` and detailed placement, all on 8 threads. Timing is at SS with ideal
clocks, the func constraints (941 ps, 5% derates, 28 ps setup uncertainty) and placement parasitics.

Results
-------

============================  ==========================================
item                          result
============================  ==========================================
stage reached                 detailed placement, floorplan check passed
setup WNS / TNS               -611.0 ps / -372,984 ps
hold WNS (ideal clocks)       10.8 ps
global route overflow         0 (25.8% of resources used)
die                           143.10 x 228.96 um (aspect 1.600)
utilization                   58.2% (cells and macros over the core)
synthesized cells             105,758 (7,917 ABC buffers removed at floorplan)
placed cells                  136,194, of which 28,224 buffers, 5,213 ties, 4,913 taps
cell area                     15,272 um2 standard cells, 3,335 um2 macros
SLVT share                    22.9% after synthesis, 15.3% after placement
============================  ==========================================

The synthesized design is about twice the size estimate of the architecture plan (6,500 um2 of cells,
47,500 cells). A hierarchical synthesis of the same RTL, run only to count cells by unit, gave:

=============================  =======  =============
unit                           cells    plan estimate
=============================  =======  =============
update engines (2)             59,819   16,000
combiner                       16,021   12,000
smoothing                      10,609   5,000
register file                  10,359   9,000
everything else                 9,550   5,500
=============================  =======  =============

The outline therefore grew from the plan's 111 x 177 um to 143.1 x 229.0 um at 50% starting utilization.
The column widths of the data strip (20 um) and channel (7 um) were kept, so the update region grew to 89 um.

Per-region utilization after detailed placement, from ``flow/report_place.tcl``::

  region data strip      x    1.1 to   21.1 um:  2508.7 of  4537.9 um2 rows, 55.3%
  region column W1 ends  x   21.1 to   33.5 um:   888.2 of  1528.4 um2 rows, 58.1%
  region channel         x   33.5 to   40.5 um:   784.5 of  1586.7 um2 rows, 49.4%
  region column W2 ends  x   40.5 to   52.9 um:   814.5 of  1388.3 um2 rows, 58.7%
  region update region   x   52.9 to  142.0 um: 10276.1 of 18523.7 um2 rows, 55.5%

Diagnosis
---------

Worst setup path into each unit, after repair::

  update_engines.unit[1].core    683 failing endpoints, worst -611.0 ps 43 levels
                                 stage[5] -> c_entry[209]
  update_engines.unit[0].core    622 failing endpoints, worst -504.5 ps 41 levels
                                 stage[4] -> w_product[29]
  estimation.smoothing           232 failing endpoints, worst -376.3 ps 29 levels
                                 error[28] -> products_1[69]
  update_engines.unit[0].core.divider  35 failing endpoints, worst -313.4 ps 39 levels
                                 remainder[0] -> remainder[2]
  combiner                       176 failing endpoints, worst -223.0 ps 23 levels
                                 sample_digits[123] -> products[412]
  estimation.estimator            56 failing endpoints, worst -157.6 ps 21 levels
                                 pilot_memory rdata_out[0] -> column_2[13]

The worst engine path runs from the stage counter through the operand select into a wide multiplier and the
three-term sum of ``c_sum`` in one cycle, about 40 levels where the clock allows roughly 20. The reciprocal
resolves two remainder steps per cycle through full carry chains. These are pipeline depth faults of the RTL,
which placement repair cannot recover (it gained 116 ps on the worst path for 4,569 resized cells).

Electrical: 2,535 slew violations remain after repair, 2,495 of them inside the register file and 72 on the
clock gates' test enable pins (``test_mode | scan_en``).

The early sign-off run (``signoff run --early`` on the global placement) passed lock, placement (taps),
constrained, exceptions and sdc, and noted that ``rst_n`` and ``cfg_rst_n`` are timed by ``set_max_delay`` alone.

What followed
-------------

The engine, smoothing, reciprocal and combiner paths went to the RTL owners, and the engines were
re-pipelined before the next run. Not checked here: clock tree, hold at FF, routing and IR drop.
