ECO with the corner check on M2 as well (stopped with an error; not in the flow)
===============================================================================

``make eco`` on ``route_04``, 8 threads, from 23:57 to 00:47 (50 minutes), with ``flow/eco.tcl`` and
``flow/eco_corner.drc`` of ``eco_05`` changed to read M2 as well as M3. ``signoff_03`` had found one M2.S.6
marker at (87.00, 26.90) um in the layout of ``eco_05``, between ``_024407_`` and ``net7722``, next to an M3.S.6
marker of ``_002359_`` and ``_024407_`` that the ECO's first corner round had mended. Read over the whole
layout of ``eco_05`` by the changed check, 7 M2.S.6 markers lie between two nets, each next to a net that the
ECO routed (``net9477``, ``net7889``, ``net11441`` and a split scan-enable net among them); sign-off's 80
windows held one of them.

The check on M2 reads the layout from the stage's DEF, where it finds markers with one net or none: 91 on the
routed layout of ``route_04`` (5 with no net, 86 with one), the same count on the finished layout of
``eco_05``, and none of them in sign-off's windows of ``signoff_02`` or ``signoff_03``, which read the streamed
GDS. They lie between a wire and a cell's own shape as the DEF draws it, and the changed stage counted and left
them. It routed again only markers between two nets.

.. code-block:: text

   eco: 0 M2.S.6 and M3.S.6 markers between two nets on the routed layout (91 with one net left)
   eco: repair routing session 1, 64 nets in 996 s, 2 violations left by the detailed router
   eco: repair routing session 2, 66 nets in 736 s, 0 violations left by the detailed router
   eco: 1. corner check after routing, 25 M2.S.6 and M3.S.6 markers between two nets (91 with one net left)
   eco: corners_1 routing session 1, 20 nets in 289 s, 1 violations left by the detailed router
   Error: eco.tcl, 820 eco: 1 routing violations, see build/pnr/reports/eco_drc.rpt

   violation type: Short
           srcs: obstruction:  net:net9477
           bbox = (80.7970, 37.6740) - (80.8100, 37.6920) on Layer M2

After the repair's routing the layout held 16 M3.S.6 and 9 M2.S.6 markers between two nets. In the first corner
round the obstruction put over an M2 marker (the marker widened by 30 nm) sat where ``net9477`` had to pass, and
the router left a short against it; a short against an obstruction names no net to route again, so the stage
stopped, as it does for any violation it cannot hand on. No database was written, and the stage's result of
``eco_05`` in the build folder was removed at the start of this run.

The change was taken out again: the flow keeps the stage of ``eco_05``, which reads M3 alone, and the M2.S.6
marker of ``signoff_03`` stays on the pending list. The next attempt is to drop or shrink an obstruction that
the router shorts against and route that session again, before M2 goes into the check.
