The ECO stage on the rebuilt tree's routed layout, with its clock-sink rule judged at TT (``eco_10``)
===================================================================================================

What was run. ``flow/eco.tcl`` as changed for release 1.2 (the typical corner loaded beside the slow
and fast ones, and clock sinks judged by their transition at TT against 55 ps), in a scratch build
folder with 7 threads, on the routed database of the development run ``route_05`` (no ECO there). It
ran from 17:52 to 18:50. Its database was not finished, extracted by the sign-off command or checked
further; the figures are the stage's own, on its own extraction (``eco_summary.txt``).

.. code-block:: text

   eco: 7 clock sinks over 55 ps at TT                     (8,455 with the rule at 55 ps at SS)
   eco: clock net update_engines.unit\[1\].core.divider.clk_clone_110, 7 sinks up to 57.8 ps, buffered
   eco: 15 slew misses, two nets split; buffers added: design 17, setup 0, skew 0, hold 56, total 73
   before:            slow setup wns -17.5 ps, hold wns -4.8 ps; fast hold wns -2.2 ps
   after its repair:  slow setup wns  +6.2 ps (estimated on the extracted layout)
   after its routing: slow setup wns -11.3 ps (4 endpoints), hold wns +5.4 ps; fast hold wns +4.7 ps
   routing sessions:  repair 2 sessions, corner repair 3 rounds, 0 markers between two nets at the end
   clk arrivals at SS after it: 449.7 to 508.6 ps, spread 58.8 ps

Reading. The rule at TT ends the flood of buffered clock sinks, but the seven sinks that it did buffer,
at 57.8 ps and so under the specification's 60 ps, came about 30 ps later and set the clk spread at
58.8 ps, against 42.8 ps before the stage. The rule therefore judges at 60 ps at TT, the limit itself,
with no margin (``flow/eco.tcl``). The four setup misses after the ECO's routing all start at
``update_engines.unit[0].core.stage[28]`` (-11.3, -10.3, -10.1 and -0.5 ps): a long logic path whose
capture clock, 399.2 ps early-derated against a launch at 490.9 ps late-derated, loses the derate of a
deep tree. Detailed routing had taken 27 ps from the global router's figure on that layout (+9.9 ps at
global routing, -17.5 ps routed), so global routing repairs setup to 30 ps from release 1.2 on.
