ECO with the router's own rule check (stopped: the check kept reading the first wires)
====================================================================================

``make eco`` on ``route_04``, 8 threads, from 03:36 to 05:31 (1 h 55 min), stopped in its second corner
round. Against ``eco_05`` the stage read the corners in two ways after each routing session: the deck's corner
rules on M2 and M3 over the whole layout (``flow/eco_corner.drc``), and the detailed router's own rule check
(``drt::check_drc``, every rule of the technology LEF, the check that sign-off's ``routing`` group runs) in
25 um tiles over the guides of the nets that the session routed. At each marker between two nets it routed
the net that the stage had routed (else the smaller) again, under an obstruction of the marker's box widened
by 1 nm on the marker's layer.

A first start (02:36 to about 03:34, not kept) read the router's check with the routing grid's 0.57 um cells.
Its first check after the repair's routing listed 77 markers between two nets, 30 of them lying on the edge
of one of the check's regions (seven cells, 3.99 um): rows of M2 end-of-line and corner markers at the same y,
on wires that the region edge cuts. That start was stopped and the check changed to keep a marker near such
an edge only if a second check with 0.71 um cells finds it again.

.. code-block:: text

   eco: repair routing session 1, 64 nets in 853 s, 2 violations left by the detailed router
   eco: 2 held nets in those markers routed again: _067741_ net9477; 0 obstructions shorted by a routed net taken out
   eco: repair routing session 2, 66 nets in 852 s, 0 violations left by the detailed router
   eco: router check of 25 tiles around 66 nets in 988 s, 29 markers between two nets (1 of 49 on a region edge found again)
   eco: 1. check after routing, 25 M2.S.6 and M3.S.6 markers and 29 router markers between two nets
   eco: corners_1 routing session 1, 16 nets in 756 s, 6 violations left by the detailed router
   eco: 0 held nets in those markers routed again: ; 2 obstructions shorted by a routed net taken out
   eco: corners_1 routing session 2, 16 nets in 687 s, 0 violations left by the detailed router
   eco: router check of 21 tiles around 16 nets in 934 s, 29 markers between two nets (1 of 38 on a region edge found again)
   eco: 2. check after routing, 6 M2.S.6 and M3.S.6 markers and 29 router markers between two nets

The deck's markers fell from 25 to 6 in the first round, but the router's 29 came back to the nanometre,
including those of nets that the round had routed again. Two causes were found after the stop:

- The router's check, once run in a session, kept reading the wires of its first run: the nets routed again
  were copied into the database, yet the second check listed their old corners. On the layout of ``eco_05``,
  a session that routed ``_021343_`` again and only then ran the check found its corner with ``net7901``
  gone (the via moved from y = 105.406 to 105.478 um), where the same routing after a first check had left the
  marker in place. The check now runs in a session of its own on a database written for it
  (``flow/eco_check.tcl``).
- A 1 nm obstruction does not keep the router off a corner. The route of ``net9472`` in the second round put
  its ``VIA45`` at (79.836, 11.196) um again, whose M4 enclosure ends at the corner of the marker with
  ``net9777``. The obstruction now reaches 30 nm past the marker on M2 and M3 and 40 nm on M4 and above, the
  layers' corner spacing or more.

The 0.57 um cells also made the check slow (25 tiles in 988 s). With 1.152 um cells, whose regions of
8.064 um are a whole number of every layer's track pitch (36, 48, 64 nm), region edges run along wire edges;
on one 27 um tile of the ``eco_05`` layout that left 5 markers of 51 and took half the time, and the one
corner between two nets among them was real. A second routing session after violations now routes only the
nets named in them, with the first session's wires kept, instead of every net again.

Trial of the changed rounds on the finished layout of ``eco_05``
---------------------------------------------------------------

A script outside the flow (06:08 to 06:35) read ``build/pnr/final.odb`` of ``eco_05`` and ran the changed
stage's procedures on it: the router's check in its own session with 1.152 um cells over the 22 nets of the 12
violations of ``signoff_03``'s ``routing`` group, then corner rounds. The check reads that layout as sign-off
did: the same 12 corner-spacing violations at the same places (10 on M2, one on M3, one on M4), and two M2
and M3 end-of-line keep-out markers between two nets that sign-off does not list; no marker lay near a region
edge. 15 tiles took 197 s.

.. code-block:: text

   eco check: 15 tiles in 197 s, 14 markers between two nets (0 of 0 on a region edge found again)
   eco: exp_1 routing session 1, 14 nets in 299 s, 11 violations left by the detailed router
   eco: 5 nets in those violations routed again: _021343_ _021348_ _000318_ _004640_ _077766_; 1 obstructions shorted by a routed net taken out
   eco: exp_1 routing session 2, 5 nets in 100 s, 0 violations left by the detailed router
   eco: router check of 17 tiles around 44 nets in 348 s, 5 markers between two nets
   eco: exp_2 routing session 1, 5 nets in 208 s, 1 violations left by the detailed router
   eco: exp_2 routing session 2, 1 nets in 88 s, 0 violations left by the detailed router
   eco: router check of 9 tiles around 15 nets in 195 s, 4 markers between two nets

The first round took the 14 markers to 5, each a new corner of a net routed again against held wiring. The
second round's figure is not clean: the stage of ``eco_08``, started at 06:24 in the same build folder,
removed the obstruction list at its start while this script's second session was reading it, and two of the
four markers left are corners that the first round had mended, back without their obstructions. The script
wrote no database into the flow.

Evidence kept outside the repository: the stage log and the check reports under
``/var/cache/snowfinch/evidence/eco_07``. No database was written.
