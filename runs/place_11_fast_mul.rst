Placement with the multiplies mapped alone
==========================================

``make place`` on RTL 0fcfea5, which maps the engines' wide, narrow and W multiplies and the remaining wide adds
as kept modules (``mce_fast_mul``, ``mce_fast_add``), on the flow of ``place_10``. Synthesis took 14 minutes and
placement through its report 26 minutes at 8 threads (the 40 minutes of the ``make`` command include both).

============================  ======================  ======================  ======================
item                          place_09                place_10                place_11
============================  ======================  ======================  ======================
synthesized cells             118,935                 119,662                 126,879
synthesized cell area         14,929 um2              15,585 um2              16,431 um2
setup WNS / TNS, placed       -27.5 / -435 ps         -58.2 / -3,152 ps       +8.1 / 0 ps
hold WNS (ideal clocks)       19.9 ps                 20.1 ps                 20.0 ps
placed cells                  127,578                 130,171                 129,080
cell area                     17,193 um2              17,413 um2              17,493 um2
SLVT share                    9.2%                    10.3%                   20.4%
utilization                   55.4%                   56.0%                   56.2%
============================  ======================  ======================  ======================

No endpoint fails at SS with ideal clocks. The worst paths are in engine 1's exponent and dq logic
(``exponent_d[1]`` to ``dq_early_im[4]``, +8.1 ps, and to ``write_data_1[6]``, +9.3 ps) and the W multiply of
engine 0 (+11.0 ps). Mapped alone, the multiplies take more cells (the W low multiply 878 cells, 20 deep) and
more SLVT cells, so synthesis grew by 7,217 cells and 846 um2. Placement repair then needed 8,197 fewer buffers
than in ``place_10``, and the placed area grew by 80 um2 only.

``runs/place_units.png`` shows the register file (green) in two strips between engine 0 (yellow, north and east)
and engine 1 (cyan, south and west), the combiner (magenta) along the west edge, estimation (dark green) under the
state macro and the configuration side (purple) in the north-west. Combinational cells outside the kept modules
lose their unit's name in flat synthesis and are drawn grey.
