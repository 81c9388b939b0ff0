ECO with the router's check around new shapes (no corner marker left)
======================================================================

``make eco`` on ``route_04``, 8 threads, flow scripts of commit fdacc5d, from 11:39 to 12:54 (74 minutes), with
nothing else running. Against ``eco_08``: the router's check reads only the 25 um tiles around the shapes that
the last routing added (a shape that a net had before it was routed again is not new); the deck's corner check
on M2 and M3 runs beside it in the background with half the threads; at a corner that an earlier round already
tried, the other net is routed again; and a routing session's repair passes end after two passes that leave
as many violations as before. The repair before routing is that of ``eco_05`` and ``eco_08`` (26 split
buffers, 13 hold buffers, 41 cells new, resized or moved, 64 nets to route).

.. code-block:: text

   eco: repair routing session 1, 64 nets in 880 s, 2 violations left by the detailed router
   eco: repair routing session 2, 4 nets in 106 s, 0 violations left by the detailed router
   eco: router check of 25 tiles around 3860 new shapes in 440 s, 31 markers between two nets
   eco: 1. check after routing, 24 M2.S.6 and M3.S.6 markers and 31 router markers between two nets
   eco: corners_1 routing session 1, 20 nets in 459 s, 3 violations left by the detailed router
   eco: corners_1 routing session 2, 2 nets in 123 s, 0 violations left by the detailed router
   eco: router check of 17 tiles around 707 new shapes in 301 s, 8 markers between two nets
   eco: 2. check after routing, 8 M2.S.6 and M3.S.6 markers and 8 router markers between two nets
   eco: corners_2 routing session 1, 7 nets in 264 s, 8 violations left by the detailed router
   eco: corners_2 routing session 2, 1 nets in 68 s, 0 violations left by the detailed router
   eco: router check of 9 tiles around 93 new shapes in 169 s, 1 markers between two nets
   eco: 3. check after routing, 1 M2.S.6 and M3.S.6 markers and 1 router markers between two nets
   eco: corners_3 routing session 1, 1 nets in 83 s, 0 violations left by the detailed router
   eco: router check of 2 tiles around 113 new shapes in 48 s, 1 markers between two nets
   eco: 4. check after routing, 1 M2.S.6 and M3.S.6 markers and 1 router markers between two nets
   eco: corners_4 routing session 1, 1 nets in 67 s, 0 violations left by the detailed router
   eco: router check of 1 tiles around 28 new shapes in 29 s, 0 markers between two nets
   eco: 5. check after routing, 0 M2.S.6 and M3.S.6 markers and 0 router markers between two nets
   eco: after repair and routing, extracted
   slow: setup wns 7.6 ps, tns 0.0 ps, hold wns 16.8 ps, tns 0.0 ps
   fast: setup wns 345.6 ps, tns 0.0 ps, hold wns 5.2 ps, tns 0.0 ps

=========================================  ====================  =====================
item                                       ``eco_08``            ``eco_09``
=========================================  ====================  =====================
repair routing sessions                    1036 s and 131 s      880 s and 106 s
router check after the repair              25 tiles, 436 s       25 tiles, 440 s
router checks of the corner rounds         22 and 12 tiles,      17, 9, 2 and 1 tiles,
                                           459 and 265 s         301, 169, 48 and 29 s
markers between two nets (router, deck)    31/24, 8/8, 2/2       31/24, 8/8, 1/1, 1/1,
                                           (stopped)             **0/0**
stage wall time                            stopped at 1 h 31     74 min, database written
setup at SS, hold at FF (flow's timing)    not reached           +7.6 ps, +5.2 ps
slew and capacitance misses                not reached           0 (``eco_electrical.txt``)
=========================================  ====================  =====================

The first check after the repair still reads 25 tiles, since the three split scan-enable nets and the split
clock net are new and all their shapes count; the corner rounds' checks fell from 7.5 minutes to 5, 3, 1 and
0.5. The last marker (M2, ``_024830_`` and ``net7889`` at (124.91, 107.86) um, which ``eco_08`` routed
``net7889`` at three times) was mended in the fourth round by routing the other net, ``_024830_``. Four rounds
were needed, the most the stage allows (``corner_rounds``); a layout that still had a marker after the fourth
would leave it to sign-off.

Hold at FF came out at +5.2 ps and setup at SS at +7.6 ps on the extracted layout (``eco_05``: +5.2 and
+6.2 ps). The clock spread of ``clk`` at SS in the flow's report is 96.4 ps (arrivals 471.2 to 567.7 ps),
the figure that the own clock-tree check judges against 50 ps.

The stage's time is 74 minutes, 25 more than ``eco_05`` (which had no router check) and 20 less than
``eco_08`` would have taken to its end. Most of it is the repair's first routing session (15 minutes, of which
8 in one repair pass) and the check after it (7 minutes).

Sign-off's routing and drc groups on this layout
------------------------------------------------

After ``make final`` (14:02 to 14:12), ``signoff run signoff/snowfinch_mce.toml --only routing,drc -j 10 --out
build/signoff_corner`` ran from 14:12 to 14:50 (run ``signoff_corner_09``; routing 2237 s, drc 1168 s):

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 1168 s
           fail pending/rule/M2.S.6: nothing fails under the pending row snowfinch_mce:drc:rule/M2.S.6: remove the row
   OPEN  routing      5 of 6 items passed, 2237 s
           fail rules/Corner_Spacing/M3: 1 in .../routing/violations.txt: _047588_ and net11270 at 82.035 201.827 um

Of ``signoff_03``'s 12 corner-spacing violations one is left, and the M2.S.6 marker is gone (its pending row is
removed). The one left is among those of ``signoff_03`` whose origin was not read; the ECO's router check reads
only tiles around the shapes that its routing added, and did not reach it. Alone, the routing group took 37
minutes (113 beside every other group in ``signoff_03``).
