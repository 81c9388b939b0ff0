Detailed routing of grt_03
==========================

``make route`` on ``grt_03``, the first detailed route at 14 threads (the stage runs alone). The ``make``
command took 106 minutes, of which the router's passes 96.5 minutes, with a peak of 41.2 GB.

=====  ================  ==============  ==========
pass   violations after  elapsed         peak
=====  ================  ==============  ==========
0      28,737            30 min 46 s     37.0 GB
1      3,019             37 min 08 s     41.2 GB
2      1,779             20 min 09 s     41.2 GB
3      46                7 min 18 s      41.2 GB
4      0                 1 min 03 s      41.2 GB
=====  ================  ==============  ==========

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 19:08:27, elapsed time = 01:36:30, memory = 36672.59 (MB), peak = 41222.47 (MB)
   Total wire length = 725470 um.
   Total number of vias = 1295892.
   route: 0 violations left by the detailed router
   [INFO ANT-0001] Found 0 pin violations.

Against ``route_02`` (2 h 25 min at 8 threads, seven passes, 38.5 GB, 711,128 um) the route is clean after five
passes instead of seven and took two thirds of the time, with 2% more wire and a 2.7 GB higher peak from the
extra threads. The first pass left more violations (28,737 against 25,159), which the later passes cleared
faster. The machine's other work was held back during the route, because 14 threads and 41 GB leave about 5 GB
free: a continuous-integration run on a clean clone was stopped for the last 45 minutes of the route and
resumed after it.
