Global route on the clock-tree database
=======================================

``make route`` from ``cts_01_scan`` (flow 0bb7cd8: setup repair, hold repair, setup repair again,
incremental route). Layers M2 to M7 with adjustments of 0.5, 0.4, 0.2 and 0.1 from M2 upward.

===================================  ==========================  ==========================
item                                 after global routing        after repair
===================================  ==========================  ==========================
setup WNS / TNS, slow                -125.6 / -12,383 ps         -121.2 / -3,053 ps
hold WNS / TNS, slow                 -13.6 / -33 ps              +12.3 / 0 ps
hold WNS / TNS, fast                 -23.1 / -506 ps             +5.0 / 0 ps
overflow                             0                           0
===================================  ==========================  ==========================

Use by layer: M2 46.9%, M3 58.1%, M4 15.3%, M5 29.3%, M6 1.8%, M7 1.3% (25.0% over all), 934,110 um of wire on
138,177 nets. The first setup repair took 17 minutes and left 184 endpoints failing; hold repair added 366 buffers;
the second setup repair gained 3 ps on the worst path and took TNS from -4,888 to -3,053 ps.

The worst path is no longer a long chain of logic but clock skew. It starts at a register-file read flop that
the tree clocks late and ends at an engine flop that it clocks early::

  clock network delay (launch)  534.8  update_engines.file.read_data_3[0]$_DFF_P_/CLK
  24 gates, 890 ps including clock to output
  clock network delay (capture) 413.8  update_engines.unit[0].core.n_low[19]$_DFF_P_/CLK   slack -121.2

The 121 ps of skew between the two branches is the whole miss. ``clk`` at SS arrives between 432 and 565 ps
(mean 476 ps) at its 14,238 sinks. Thirteen slew misses of up to 8 ps remain on the ``scan_en`` tree, which
functional mode holds constant. Detailed routing was started on this database although setup is not met, because
this pass is to reach the full sign-off run; the skew is the next thing to fix.
