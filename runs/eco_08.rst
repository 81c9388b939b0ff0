ECO with the router's check in its own session (stopped in its fourth corner check)
===================================================================================

``make eco`` on ``route_04``, 8 threads, flow scripts of commit 3bb6504, started at 06:24. Against ``eco_07`` the
router's check runs in a session of its own on a database written for it, with 1.152 um cells; the obstruction
over a marker reaches 30 nm past it on M2 and M3 and 40 nm above; and a routing session that leaves violations
hands only the nets named in them to a second session. The repair itself is that of ``eco_05`` (26 split
buffers, 13 hold buffers, 41 cells new, resized or moved, 64 nets to route).

.. code-block:: text

   eco: repair routing session 1, 64 nets in 1036 s, 2 violations left by the detailed router
   eco: 4 nets in those violations routed again: _067741_ net18999 eco_split_net_1318981 net9477; 0 obstructions shorted by a routed net taken out
   eco: repair routing session 2, 4 nets in 131 s, 0 violations left by the detailed router
   eco check: 25 tiles in 428 s, 31 markers between two nets (0 of 0 on a region edge found again)
   eco: 1. check after routing, 24 M2.S.6 and M3.S.6 markers and 31 router markers between two nets
   eco: corners_1 routing session 1, 20 nets in 571 s, 3 violations left by the detailed router
   eco: 2 nets in those violations routed again: _021590_ net7889; 2 obstructions shorted by a routed net taken out
   eco: corners_1 routing session 2, 2 nets in 157 s, 0 violations left by the detailed router
   eco check: 22 tiles in 446 s, 8 markers between two nets (0 of 0 on a region edge found again)
   eco: 2. check after routing, 8 M2.S.6 and M3.S.6 markers and 8 router markers between two nets
   eco: corners_2 routing session 1, 7 nets in 533 s, 10 violations left by the detailed router
   eco: 2 nets in those violations routed again: net7889 _021826_; 8 obstructions shorted by a routed net taken out
   eco: corners_2 routing session 2, 2 nets in 172 s, 0 violations left by the detailed router
   eco check: 12 tiles in 253 s, 2 markers between two nets (0 of 0 on a region edge found again)
   eco: 3. check after routing, 2 M2.S.6 and M3.S.6 markers and 2 router markers between two nets
   eco: corners_3 routing session 1, 2 nets in 271 s, 5 violations left by the detailed router
   eco: corners_3 routing session 2, 2 nets in 87 s, 0 violations left by the detailed router

=====================================  ==============  ==============
item                                   ``eco_07``      ``eco_08``
=====================================  ==============  ==============
second repair session                  66 nets, 852 s  4 nets, 131 s
router check after the repair          25 tiles, 988 s 25 tiles, 436 s
markers between two nets, check 1      25 deck, 29     24 deck, 31
markers between two nets, check 2      6 deck, 29      8 deck, 8
markers between two nets, check 3      (stopped)       2 deck, 2
=====================================  ==============  ==============

The corner rounds took the router's markers from 31 to 8 and then 2 and the deck's from 24 to 8 and 2: with the check
reading the database as it stands and the wider obstructions, a round now mends most corners, and what is left
are new corners of the nets routed again against held wiring. No marker lay near a region edge of the
1.152 um cells.

Each round takes about 18 minutes (routing 10, the deck's check on the whole layout 4, the router's check 7.5
over 22 tiles for 21 nets, most of them the long scan-enable and clock nets), so four rounds make the stage
about 1 h 45 min, longer than ``eco_05``'s 49 minutes and too long for one ``make signoff`` from an empty build
folder in a session.

The stage was stopped at about 07:56, during its fourth check, so that the session could end with nothing
running: it wrote no database, and setup, hold and the clock figures after its final extraction were not
reached (the repair before routing is the same as ``eco_05``'s, whose extracted result was +6.2 ps of setup at
SS and +5.2 ps of hold at FF). The next run of the stage starts from ``route_04`` again. Two things are left
for it: the rounds' time (the deck's whole-layout check could read only the tiles that the router's check
reads), and ``net7889`` and ``_021826_``, which were routed again in each of the last three rounds and shorted
8 and then 4 obstructions laid next to their own pins.
