Global route with the clock nets on M4 to M7 (clock spread, third attempt)
==========================================================================

An experiment on the clock tree of ``cts_03`` (the database of the layout of ``signoff_02``), to test one cause of
the ``clk`` spread: the tree builder balances its branches on M5's resistance (``set_wire_rc -clock -layer M5``),
but the routed clock nets ran mostly on M2 and M3. One level-5 net of engine 1's gated clock
(``clknet_5_21_0_update_engines.unit[1].core.divider.clk``) had 22 M2 and 22 M3 segments against 8 on M4 and 4 on
M5 in ``route_04``, and its far leaf (``clkbuf_leaf_39``) took 77.9 ps from the net's driver to its own output at SS,
against about 31 ps for a leaf near its driver. Read on the layout of ``signoff_02`` with its extracted parasitics
(rising arrivals at SS, no derate, the own clock-tree check's method), the registers span 455.9 to 528.7 ps, and
both ends lie in that one gated group (``clkbuf_leaf_17`` and ``21`` early; ``31``, ``33`` and ``39`` late); the SRAM
clock pins span 448.3 ps (weight bank 1) to 540.2 ps (the smoothing memory, whose clock buffer stands 49.6 um from
its pin).

``flow/global_route.tcl`` was run in a scratch folder with one line changed, ``set_routing_layers -signal M2-M7
-clock M4-M7``, on the same ``4_1_cts.odb``, 6 threads, 13 minutes. Nothing else differed. The result was not
routed further and is not part of the flow.

============================  ======================  ===========================
item                          grt_04 (clock M2-M7)    grt_05 (clock M4-M7)
============================  ======================  ===========================
overflow                      0                       0
setup WNS, before repair      -63.9 ps                -59.0 ps
hold WNS at FF, before        -18.0 ps                +4.1 ps
setup WNS, after repair       +10.1 ps                +10.4 ps
hold WNS, slow / fast         15.8 / 4.3 ps           14.8 / 12.0 ps
hold buffers at this stage    886                     291
clk spread / mean, SS         100.8 / 557.2 ps        100.0 / 541.7 ps
clk spread / mean, FF         89.3 / 335.8 ps         65.5 / 316.0 ps
============================  ======================  ===========================

.. code-block:: text

   grt: after repair
   slow: setup wns 10.4 ps, tns 0.0 ps, hold wns 14.8 ps, tns 0.0 ps
   fast: setup wns 360.1 ps, tns 0.0 ps, hold wns 12.0 ps, tns 0.0 ps
   clock clk fast: 14288 sinks, arrival min 295.4 max 360.9 mean 316.0 ps, spread 65.5 ps
   clock clk slow: 14288 sinks, arrival min 507.4 max 607.3 mean 541.7 ps, spread 100.0 ps

Routing the clock on the thicker layers took 15 ps off the mean insertion at SS, 24 ps off the spread at FF, and
two thirds of the hold buffers, but left the spread at SS where it was (100.0 against 100.8 ps). The spread at SS
is therefore not the wires' layers: the tree's structure inside the large gated groups is uneven (a level-5
net of 10 leaves and 28.7 fF whose far leaves come 60 ps after the near ones), and that is fixed only by
building those groups' subtrees again, a new clock tree and a new route. This is the third kind of tree
arrangement tried (stock tree, branch balance, clock layers), and the plan's 50 ps stays missed.

The change is not taken into the flow in this pass: it would move every stage from global routing on, and the
layout of ``signoff_03`` keeps the clock on M2 to M7.
