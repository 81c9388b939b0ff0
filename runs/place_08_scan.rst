Placement with scan
===================

``make place`` on RTL 13362f4 with flow f94855e: scan flops, eight stitched chains, scan ports out of
functional setup timing, port buffers at the pins.

============================  ======================  ======================
item                          place_06 (no scan)      place_08
============================  ======================  ======================
setup WNS / TNS, placed       -20.7 / -161 ps         -91.6 / -2,012 ps
WNS before ``repair_timing``  not recorded            -57.6 ps
hold WNS (ideal clocks)       11.8 ps                 19.9 ps
placed cells                  128,789                 127,714
cell area                     16,139 um2              17,207 um2
flops                         14,899                  14,900 (one lockup latch)
SLVT share                    10.0%                   8.9%
utilization                   not recorded            55.5%
============================  ======================  ======================

The worst path is a 23-bit ripple carry in an engine (23 ``MAJx2`` stages at 32 ps each) whose sign bit fans
out to 26 ``t_value`` flops through three buffers::

  update_engines.unit[1].core.trace_rows[30]$_DFF_P_/QN   59.7
  _184660_ OR2x2 .. _184682_ MAJx2 (23 stages)            819.8
  _184683_/Y (XNOR2x2_ASAP7_75t_SL)                       868.4
  place18191, rebuffer28572, place18190 (buffers)         956.8
  update_engines.unit[1].core.t_value[10]/D                976.3   slack -91.7

All 26 failing groups are ``t_value`` in both engines. ``repair_timing -repair_tns 100`` took the worst slack from
-57.6 to -91.7 ps while TNS fell from -5,692 to -2,012 ps. The aim of -47 ps is missed by 45 ps. The cause is
the carry chain, which the RTL computes in one stage; the fix belongs in the RTL (a split of the add) and was
not made in this pass. Not checked here: clock tree, routing, shift-mode timing.
