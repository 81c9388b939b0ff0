Clock trees on the scan placement
=================================

``make cts`` on ``place_08_scan`` (flow 470bc7d): one tree per clock from the south edge with ``BUFx12`` buffers
and M5 wire parasitics, the 15 SRAM clock pins taken off before the tree and hung on register-tree leaves after it,
the constraints read again with ``::clock_tree_built`` set, then ``repair_design``, setup repair at SS and hold repair
at SS and FF with the scan controls free and a 12 ps margin. Figures from ``cts_summary.txt`` (estimated parasitics).

========================  ============================  ============================
item                      tree built, before repair     after repair
========================  ============================  ============================
setup WNS / TNS, slow     -128.2 / -10,757 ps           -96.5 / -2,207 ps
hold WNS / TNS, slow      -115.5 / -62,621 ps           +11.5 / 0 ps
hold WNS / TNS, fast      -123.6 / -80,012 ps           +8.8 / 0 ps
setup WNS, fast           +325.8 ps                     +336.3 ps
========================  ============================  ============================

=====================  =======  =======================================  ==========
clock, corner          sinks    arrival min / mean / max                 spread
=====================  =======  =======================================  ==========
``clk``, slow          14,238   411.2 / 450.5 / 559.7 ps                 148.5 ps
``clk``, fast          14,238   243.4 / 269.0 / 350.6 ps                 107.2 ps
``cfg_clk``, slow      677      344.6 / 361.1 / 413.6 ps                 69.0 ps
``cfg_clk``, fast      677      218.7 / 228.5 / 266.5 ps                 47.7 ps
=====================  =======  =======================================  ==========

The tree added 1,787 buffers, setup repair 258 and hold repair 13,192, which took the design from 127,722 to
142,964 cells. The run took 30 minutes and 2.8 GB. Most hold endpoints are scan shift paths (``QN`` straight into
the next flop's ``SI``) across a spread of up to 148 ps between clock-gate branches.

The worst setup path ends on a clock gate's enable. The gate sits near the root (clock at 167 ps) while its
enable comes from a register at 454 ps, and hold repair put seven buffers on the shared start of that path::

  estimation.smoothing.feed_valid$_SDFF_PP0_/QN       525.6
  hold30036 .. hold38426, hold30038 (7 buffers)       805.3
  update_engines.unit[0].core.engine_gate.gate/ENA   1106.1   required 1009.5, slack -96.5

Open: the spread between gated and free branches, which costs both the clock-gate enables (setup) and the hold
buffers; global route repairs setup again after its own hold repair. Not checked here: routed parasitics.
