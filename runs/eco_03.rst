ECO on the routed layout of route_04
====================================

``flow/eco.tcl`` as part of ``make final`` (``FLOW_ECO=1``, now the default), 8 threads, on ``route_04``. The first
start stopped at once with a crash of OpenSTA in ``sta::max_fanout_violation_count`` (``CheckFanouts::check``,
signal 11); the stage no longer counts fanout misses. The second start ran to its end in 38 minutes (17:03 to
17:41), of which two extractions took about 5 minutes each and the two routing sessions 11 and 10 minutes.

The routed layout missed setup by 14.0 ps at SS on five endpoints. Sizing and a pin swap closed it (two cells),
so the useful-skew step had nothing to do. Hold with the scan controls free read -42.0 ps, all of it on
scan-enable pins (``n_entry[263]/SE`` the worst), which both sign-off modes hold constant. The hold repair added
one buffer there and stopped with RSZ-0064.

========================================  ==================  ==================
item                                      route_04            eco_03
========================================  ==================  ==================
setup WNS, SS                             -14.0 ps (5)        +7.6 ps
hold WNS, SS / FF                         8.3 / 1.8 ps        16.9 / 5.2 ps
slew misses, extracted                    78                  42
cells new or resized                      --                  5 (2 design, 1 hold buffer)
nets routed again                         --                  14, then 15
router violations at the end              0                   0
``clk`` spread / mean at SS, all pins     --                  96.4 / 514.1 ps
========================================  ==================  ==================

.. code-block:: text

   eco: routing session 1, 14 nets in 678 s, 1 violations left by the detailed router
   eco: 1 held nets in those markers routed again: _067741_
   eco: routing session 2, 15 nets in 622 s, 0 violations left by the detailed router
   eco: after repair and routing, extracted
   slow: setup wns 7.6 ps, tns 0.0 ps, hold wns 16.9 ps, tns 0.0 ps
   fast: setup wns 345.6 ps, tns 0.0 ps, hold wns 5.2 ps, tns 0.0 ps

The design repair ran with the scan controls free but found only five nets. It reads EST-0027 (no estimated
parasitics) after the extracted parasitics are loaded, so it judges nets by wire-load models. The 42 slew
misses left are one net, ``net11350``: a ``BUFx24`` (``wire11350``) drives 68 scan-enable pins of engine 0 and a
further buffer over a long wire, up to 399 ps at SS against 320 ps. That net needs splitting by the design
repair on real parasitics (or a scan-enable tree built with a wire-length limit at placement), which was not
run here.

Each routing session spent about 7 minutes in one repair pass on a few tiles, so the stage took a third of the
full route rather than a small part of it. A ``check_drc`` of the whole layout was not run after the ECO; the
router's report over the routing area and the area check stand for it, and sign-off's DRC judges the result.
