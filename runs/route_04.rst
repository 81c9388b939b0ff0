Detailed routing of grt_04
==========================

``make route`` on ``grt_04`` at 14 threads, with nothing else running. The stage took 109 minutes (15:06 to 16:56),
of which the router's passes 101.3 minutes, with a peak of 40.9 GB.

=====  ================  ==============
pass   violations after  elapsed
=====  ================  ==============
0      28,379            28 min 16 s
1      3,324             35 min 04 s
2      1,846             19 min 26 s
3      50                10 min 30 s
4      5                 2 min 04 s
5, 6   4                 1 min 00 s
7      0                 4 min 50 s
=====  ================  ==============

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 20:25:11, elapsed time = 01:41:19, memory = 36568.71 (MB), peak = 40915.59 (MB)
   Total wire length = 725851 um.
   Total number of vias = 1298404.
   route: 0 violations left by the detailed router
   [INFO ANT-0001] Found 0 pin violations.

Against ``route_03`` the layout holds 624 more hold and 9 more setup buffers from the margins of ``grt_04``. The
route needed eight passes instead of five and took 5 minutes longer, with 0.3 GB less at its peak. Pass 3 left
50 violations where ``route_03`` left 46, and the last four took 8 minutes on the same few tiles.
