First release run (stopped in the ECO)
======================================

``make signoff SIGNOFF_FLAGS=--record`` as one command at commit 53cc146, in a clean clone with ``build/``
linked to an empty folder, on a new machine of 15 cores and 47 GB. It started at 16:37 and stopped at 18:10
(94 minutes) in the ECO stage with an error, so no layout was finished and the sign-off command did not run.

=====================  ===============  ========================================================
stage                  wall time        result
=====================  ===============  ========================================================
synthesis              16:37 to 16:42   same netlist as before
floorplan to scan      16:42 to 16:43
placement              16:43 to 16:48
clock tree             16:48 to 16:58   137,844 cells, as in ``cts_03_rebuilt``
global route           16:58 to 17:07   setup +10.1 ps at SS, hold +4.3 ps at FF, as in ``grt_04``
detailed route         17:07 to 17:51   0 violations after eight passes (28,379, 3,324, 1,846, 50, 5,
                                        4, 4, 0), the passes of ``route_04`` exactly
ECO                    17:51 to 18:10   stopped: 1 routing violation after three sessions
=====================  ===============  ========================================================

The stages up to detailed routing repeat ``route_04`` to the figure, at about 2.3 times its speed (44 minutes
of detailed routing against 109).

The ECO's new check of the whole routed layout (70 tiles of 25 um, 521 s in the background at 6 threads)
found the M3 corner that sign-off had reported on ``eco_09``'s layout, and 19 more markers between two nets:

.. code-block:: text

   Corner_Spacing M3 82.0260 201.8210 82.0440 201.8320 {_047588_ net11270}
   Corner_Spacing M4 119.7470 68.5680 119.7610 68.5920 {net7634 net8190}
   ...
   Lef58EolKeepOut M3 148.8420 36.3190 148.8600 36.3190 {_042026_ net7682}
   eco: router check of the routed layout, 70 tiles in 521 s, 20 markers between two nets
   eco: repair routing session 1, 84 nets in 485 s, 12 violations left by the detailed router
   eco: repair routing session 2, 11 nets in 71 s, 1 violations left by the detailed router
   eco: repair routing session 3, 2 nets in 61 s, 1 violations left by the detailed router
   Error: eco.tcl, 1091 eco: 1 routing violations, see build/pnr/reports/eco_drc.rpt

Five markers were corner spacing (one on M3, four on M4) and fifteen were end-of-line keep-outs on M2 and M3.
Sign-off's routing check of the same route with ``eco_09`` (run ``signoff_corner_09``) reported none of the
end-of-line places. Their 20 nets were routed again in the repair's session under obstructions over the
markers. At (148.7, 36.3) um the M3 obstruction over the end-of-line marker of ``_042026_`` and ``net7682`` lay
0.07 um from two M2 pins, and each later session left an M2 short there, first between ``_041727_`` and
``net7682``, then between ``_041727_`` and ``_042026_``. The stage allows three sessions and stopped.

The fix (commit ac69fe7) takes only the corner-spacing markers from the whole-layout check, and from the
second session on takes out every obstruction within 1 um of a violation that came back. The second release
run started at 18:30 on that commit.
