Placement with scan, worst-path repair
======================================

``make place`` on RTL 13362f4 with flow a6344f6 (repair stage and later rerun): ``repair_timing -setup
-repair_tns 0 -max_passes 10`` in place of ``-repair_tns 100 -max_passes 4``. In ``place_08_scan`` the TNS-driven
repair had moved the worst slack from -57.6 to -91.7 ps while lowering TNS. The same setting was first tried on a
copy of ``place_08``'s global placement with 4 threads and gave -29.2 ps; the flow's 8-thread run gave the same.

============================  ======================  ======================
item                          place_08_scan           place_09
============================  ======================  ======================
setup WNS before repair       -57.6 ps                -57.6 ps
setup WNS / TNS, placed       -91.6 / -2,012 ps       -27.5 / -435 ps
hold WNS (ideal clocks)       19.9 ps                 19.9 ps
placed cells                  127,714                 127,578
cell area                     17,207 um2              17,193 um2
SLVT share                    8.9%                    9.2%
utilization                   55.5%                   55.4%
slew, cap, fanout misses      not recorded            0
============================  ======================  ======================

The worst path is still the engine's carry chain into ``t_value`` (``trace_rows[30]`` to ``t_value[11]``, arrival
911.9 ps, slack -27.5 ps), now without the extra buffers on its sign net. Per region, rows are filled to 50.5% in the
data strip, 53.0% and 51.8% at the ends of the two macro columns, 48.7% in the channel and 53.5% in the update
region. The floorplan check passed on this database, with all eight chains traced (1,862 flops in chains 0 to 6
and 1,861 in chain 7).

The clock-tree and routing runs ``cts_01_scan`` and ``grt_01`` were made from ``place_08_scan``, before this
change, and were not repeated on this placement.

Two sign-off checks that read only the netlist were run on this database, through a scratch copy of the sign-off
configuration whose ``files.odb`` names it: ``crossings`` passed 6 of 6 items (the synchroniser, qualified and reset
entries in the configuration) and ``structure`` 7 of 7 (one listed latch, the scan lockup). The scan shift simulation
(``make scan-sim`` on a netlist written from this database) measured every chain at its listed length and
inversion: 1,862 flops in chains 0 to 6 and 1,861 in chain 7, SCAN SIM PASS.
