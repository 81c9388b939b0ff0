Global route of the balanced tree
=================================

``make grt`` on ``cts_03``, 8 threads, 13 minutes after the tree stage (the 30 minutes of the ``make grt`` command
include the tree).

============================  ======================  ======================
item                          grt_02                  grt_03
============================  ======================  ======================
overflow                      0                       0
setup WNS / TNS, slow, routed -119.9 / -4,218 ps      -63.9 / -951 ps (before repair)
setup WNS / TNS, after repair not recorded            +3.0 / 0 ps
hold WNS, slow / fast         5.0 / not recorded      9.2 / 4.9 ps
hold buffers at this stage    not recorded            262
clk spread / mean, SS         not recorded            94.3 / 557.3 ps, all clock pins
slew misses (grt parasitics)  not recorded            24
============================  ======================  ======================

.. code-block:: text

   M2   48.39%   M3   58.27%   M4   20.20%   M5   25.43%   M6   2.70%   M7   1.10%   total overflow 0
   grt: after repair
   slow: setup wns 3.0 ps, tns 0.0 ps, hold wns 9.2 ps, tns 0.0 ps
   fast: setup wns 349.1 ps, tns 0.0 ps, hold wns 4.9 ps, tns 0.0 ps

Setup repair on the global-route parasitics took the slow corner from -63.9 to +3.0 ps with 18 buffers and six
resized cells, and hold repair closed 260 endpoints with 262 buffers. The worst setup path left is register-file
read port 3 into ``n_low[19]`` (+3.0 ps), then the C entries (``part_high[11]`` to ``c_hold[1].value[19]``,
+4.1 ps). The global-route estimate has read 20 to 45 ps worse than extraction on earlier layouts of this kit.
With no overflow and setup met, detailed routing was started on this database (``route_03``).
