The ECO's corner repair by neighbourhood, on a development routed layout (``eco_12``)
====================================================================================

What was run. A development build of commit 1637d98 (the flow of release_06) from an empty build folder
up to detailed routing (``route_06``: synthesis 23:21 to 23:26, placement to 23:32, tree to 23:48, global
route to 00:04, detailed route to 00:38, 0 violations), then the ECO stage of commit ed9f668 on that
routed database (``make eco``, 8 threads), started at 01:18 and stopped at 01:54 in its fourth corner
round. In that commit a corner marker that came back within 3 um of earlier markers had every short
signal net (guides spanning at most 30 um, no clock net) with metal on its layer or the layers beside it,
within 0.5 um for each earlier marker (up to 3 um), routed again together in one session with no
obstruction. An earlier start of the same idea without the span and clock limits (reach 1.0 um a marker,
7 threads, in a scratch folder) routed 145 nets together in its second round, and one of them left the
session's routing area, which stopped the stage; a third start beside it was stopped by the machine's
out-of-memory killer (two ECO sessions and two routing sessions of about 16 GB each at once).

.. code-block:: text

   eco: repair routing session 1, 61 nets in 128 s, 1 violations left by the detailed router
   eco: 1. check after routing, 10 M2.S.6 and M3.S.6 markers and 13 router markers between two nets
   eco: corners_1 routing session 1, 13 nets in 118 s, 4 violations left by the detailed router
   eco: 2. check after routing, 1 M2.S.6 and M3.S.6 markers and 0 router markers between two nets
   eco: corners_2 routing session 1, 33 nets in 90 s, 0 violations left by the detailed router
   eco: 3. check after routing, 10 M2.S.6 and M3.S.6 markers and 15 router markers between two nets
   eco: corners_3 routing session 1, 137 nets in 544 s, 12 violations left by the detailed router
   eco: 4. check after routing, 14 M2.S.6 and M3.S.6 markers and 20 router markers between two nets

Reading. The first two checks repeat release_06's (23 and 1 markers), so the routed layout is the same.
From the third check on the markers grow with the neighbourhood: the 15 router markers of the third check
all lie between a net that the session had routed and one that it held, mostly ``net8192`` (113 pins, the
register file's write data, held because its guides span more than 30 um), ``net7773`` and ``net7963``,
for example ``Corner_Spacing M2 97.349 40.158 {net8192 update_engines.file._1066_}``. None lay between
two nets routed in the same session. So the router keeps the corner rules between the nets that it routes
and not against the wires held as special wiring, and a larger neighbourhood only moves the boundary
where routed and held wires meet. This is the third kind of corner repair tried in that session layout
(one net a marker under an obstruction, release_06; both nets of a marker, eco_11; the neighbourhood,
here), and none converged. The ECO therefore routes on the whole block from release 1.2 on (``eco_13``).
