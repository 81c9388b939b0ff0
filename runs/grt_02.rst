Clock trees and global route on the scan placement with worst-path repair
=========================================================================

``make grt`` from ``place_09_scan_repair`` (flow a6344f6, the same clock-tree and global-route scripts as
``cts_01_scan`` and ``grt_01``). Figures from ``cts_summary.txt`` and ``grt_summary.txt``.

================================  =====================  =====================  =====================
item                              cts_01 / grt_01        clock trees (cts_02)   global route (grt_02)
================================  =====================  =====================  =====================
setup WNS / TNS, slow             -121.2 / -3,053 ps     -133.3 / -3,584 ps     -119.9 / -4,218 ps
hold WNS, slow / fast             +12.3 / +5.0 ps        +15.2 / +8.7 ps        +17.4 / +5.0 ps
``clk`` spread at SS              132.8 ps               137.6 ps               130.6 ps
``clk`` mean insertion at SS      476.0 ps               468.4 ps               477.0 ps
hold buffers at the tree          13,192                 12,945
cells after the tree              142,964                142,625
overflow                          0                                             0 (25.0% of resources)
================================  =====================  =====================  =====================

The 64 ps gained at placement did not survive the clock tree: the worst path is again the engine's carry chain,
now with its launching flop clocked 61 ps after the capturing one::

  clock network delay (launch)   469.8  update_engines.unit[1].core.trace_rows[30]$_DFF_P_/CLK
  clock network delay (capture)  408.7  update_engines.unit[1].core.t_value[14]$_SDFF_PP0_/CLK   slack -119.9

Setup after the tree is set by the spread between the clock-gate branches (131 to 138 ps at SS), not by the
placement. Fixes to try first: balance the gated branches in the tree, or delay the early capture clocks after the
tree as the ECO stage does (on ``grt_01`` that took 61 failing endpoints down to 8 with placement parasitics).
Detailed routing was not started from this database in this pass.
