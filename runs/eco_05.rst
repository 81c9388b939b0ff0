ECO of the release candidate (on route_04)
=========================================

``make eco`` on the routed database of ``route_04``, 8 threads, 48.7 minutes (22:14 to 23:03 for the stage,
flow scripts of commit 88b7850). It differs from ``eco_04`` in three ways: a slow clock sink group gets one
``BUFx12`` and no repeater; the hold repair keeps its 5 ps margin, and the 14 sinks behind the new clock buffers
get 20 ps more hold uncertainty during that repair alone (their new clock nets carry no parasitics until the
stage extracts again); each corner round routes only the smaller net of each marker, up to four rounds. A first
start with a 12 ps hold margin on every endpoint (258 hold buffers, 544 nets to route) was stopped in its first
routing session.

========================================  ==================  ==================  ==================
item                                      route_04            eco_04              eco_05
========================================  ==================  ==================  ==================
setup WNS, SS                             -14.0 ps (5)        +7.5 ps             +6.2 ps
hold WNS, SS / FF                         8.3 / 1.8 ps        16.7 / -0.7 ps      16.7 / 5.2 ps
slew and capacitance misses, extracted    78 / 0              0 / 0               0 / 0
buffers added                             --                  30                  39 (24 split, 2 clock, 13 hold)
nets routed                               --                  44, then 46         64, then 66
M3.S.6 markers, whole layout              0                   16, 9, 7            16, 1, **0**
cfg_clk spread / mean at SS               38.2 / 374.7 ps     52.8 / 376.6 ps     38.7 / 375.9 ps
clk spread / mean at SS, all pins         96.4 / 514.1 ps     96.4 / 514.9 ps     96.4 / 514.8 ps
stage wall time                           --                  58.5 min            48.7 min
========================================  ==================  ==================  ==================

.. code-block:: text

   eco: clock net net11441, 7 sinks up to 110.0 ps, buffered at (31.1, 203.1) 56.3 um from its driver
   eco: clock net net11441, 7 sinks up to 110.0 ps, buffered at (37.3, 236.4) 90.1 um from its driver
   eco: after setup repair
   fast: setup wns 350.1 ps, tns 0.0 ps, hold wns -9.2 ps, tns -10.4 ps
   eco: buffers added: design 26, setup 0, skew 0, hold 13, total 39
   eco: repair routing session 1, 64 nets in 856 s, 2 violations left by the detailed router
   eco: repair routing session 2, 66 nets in 704 s, 0 violations left by the detailed router
   eco: 1. corner check after routing, 16 M3.S.6 markers
   eco: corners_1 routing session 1, 14 nets in 144 s, 0 violations left by the detailed router
   eco: 2. corner check after routing, 1 M3.S.6 markers
   eco: corners_2 routing session 1, 1 nets in 58 s, 0 violations left by the detailed router
   eco: 3. corner check after routing, 0 M3.S.6 markers
   eco: after repair and routing, extracted
   slow: setup wns 6.2 ps, tns 0.0 ps, hold wns 16.7 ps, tns 0.0 ps
   fast: setup wns 345.6 ps, tns 0.0 ps, hold wns 5.2 ps, tns 0.0 ps

The extra hold uncertainty showed the sinks behind the new clock buffers at -9.2 ps of hold at FF before the
repair, which then placed 13 buffers; after the final extraction hold is +5.2 ps at FF with no failing endpoint.
The stage's electrical report after the final extraction lists no pin. Routing only the smaller net of each
marker took the corner markers from 16 to one in the first round and to none in the second.

The two large routing sessions (14 and 12 minutes) are most of the stage, and the second one routes all 66 nets
again because the first left two violations with held nets. The stage is still about half of the full route's
109 minutes, not the small part that was aimed at.

Sign-off of this layout (``signoff_03``) found what the stage's corner check does not read: 12 corner-spacing
violations of the technology LEF's rule on M2, M3 and M4 in its ``routing`` group and one M2.S.6 marker in its
DRC windows, most next to nets that this stage routed. The stage's check reads M3 alone.
