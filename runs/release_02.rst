Second release run (stopped in the ECO)
=======================================

``make signoff SIGNOFF_FLAGS=--record`` as one command at commit ac69fe7, in a clean clone with ``build/``
linked to an empty folder. It started at 18:30 and stopped at 20:13 (104 minutes) in the ECO stage, so again
no layout was finished and the sign-off command did not run. From 18:33 to 19:03 an ECO trial on the build of
``release_01`` ran beside it at a lower priority; it was stopped when detailed routing passed 27 GB, to keep
the two under the machine's memory.

=====================  ===============  ========================================================
stage                  wall time        result
=====================  ===============  ========================================================
synthesis              18:30 to 18:35   as in ``release_01``
floorplan to scan      18:35 to 18:36
placement              18:36 to 18:42
clock tree             18:42 to 18:50
global route           18:50 to 18:59
detailed route         18:59 to 19:44   0 violations, the passes of ``route_04``
ECO                    19:44 to 20:13   stopped: 1 routing violation after the third session of
                                        the first corner round
=====================  ===============  ========================================================

With only the corner-spacing markers of the whole-layout check (5 of 20), the repair's sessions ended clean,
and the first corner round failed at another place of the same pin cluster:

.. code-block:: text

   eco: router check of the routed layout, 70 tiles in 519 s, 20 markers between two nets, 5 of them corner spacing
   eco: repair routing session 1, 69 nets in 363 s, 2 violations left by the detailed router
   eco: repair routing session 2, 4 nets in 50 s, 0 violations left by the detailed router
   eco: 1. check after routing, 25 M2.S.6 and M3.S.6 markers and 35 router markers between two nets
   eco: corners_1 routing session 1, 24 nets in 403 s, 5 violations left by the detailed router
   eco: corners_1 routing session 2, 5 nets in 72 s, 1 violations left by the detailed router
   eco: corners_1 routing session 3, 2 nets in 49 s, 1 violations left by the detailed router
   Error: eco.tcl, 1125 eco: 1 routing violations, see build/pnr/reports/eco_drc.rpt

Each session routed only the nets named in the last one's violations and held every other wire. At
(148.7, 36.3) um on M2, ``_041727_`` shorted ``_042026_`` in the first session, ``net7682`` in the second
(``_042026_`` held) and ``_042026_`` again in the third (``net7682`` held): the three nets' pins lie within
0.2 um, and no two of them could be routed around the held third. The obstruction drop of ``ac69fe7`` took out
the obstruction there after the second session and did not change this.

The fix (commit fb0209a) routes the nets of every violation of the earlier sessions together in each later
session, with four sessions at most. A trial of it (``eco_10``, on the build of ``release_01``) was started, but the session
ended before it did and its result was lost with the machine. A third release run was not started then,
because it would not have ended inside the session's time.
