Placement with the wide adds mapped alone
=========================================

``make place`` on RTL 9e90123 (the engines' trace, sigma, ``dq`` and ``n_low`` adds as kept ``mce_fast_add``
modules, and the Icarus loop rewrite), with the outline held at 153.90 x 246.24 um, the SRAM macro grid of
1.35 um M5 pairs and the scan order by clock-gate group. Synthesis took 11 minutes and placement through its
report 22 minutes at 8 threads.

============================  ======================  ======================
item                          place_09                place_10
============================  ======================  ======================
synthesized cells             118,935                 119,662
setup WNS / TNS, placed       -27.5 / -435 ps         -58.2 / -3,152 ps
hold WNS (ideal clocks)       19.9 ps                 20.1 ps
placed cells                  127,578                 130,171
cell area                     17,193 um2              17,413 um2
SLVT share                    9.2%                    10.3%
utilization                   55.4%                   56.0%
============================  ======================  ======================

The trace add left the list of failing paths: its synthesized form is 9 cells deep (153 cells) where it was a
27-level ripple, and ``n_low`` is 8 deep. The worst paths are now the engines' multiplies and the compressor adds
behind them, which were within 3 ps of the period in ``place_09``:

.. code-block:: text

   update_engines.unit[0].core  75 failing endpoints, worst -58.2 ps  28 levels  w_operand[13] -> w_low[42]
   update_engines.unit[0].core.c_hold[1]  6 failing endpoints, worst -53.5 ps  28 levels  part_low[198] -> c_hold[1].value[89]
   update_engines.unit[1].core  114 failing endpoints, worst -52.4 ps  27 levels  divider.reciprocal[3] -> w_low[21]

The path into ``w_low[42]`` ends in a chain of seven ``MAJx2`` cells, the carry of the multiply's final add. The
mapper recovers area on every cone shorter than the engine's deepest one, so a slightly different netlist moved
which cones it shortened. The next run therefore maps the engines' multiplies and the remaining wide adds (the
C entries' kept and dropped sums, the W product sum) alone as well (``place_11``).

The power-grid stage reported at least six M4 to M5 cuts on every rail of every register-file macro and 25 on the
state macro. A first version of the macro grid, with a halo above and below each macro, left the end rails of
abutting macros without a cut, which the stage's new per-rail count caught and stopped on. The scan stitch found 64
clock-gate groups and 834 ungated flops among the ``clk`` flops, and chains of 1,869 and 1,868 flops.
