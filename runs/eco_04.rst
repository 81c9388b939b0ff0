ECO with long-net splitting and the M3 corner check (on route_04)
================================================================

``make eco`` on the routed database of ``route_04`` (unchanged since ``signoff_02``), 8 threads, 58.5 minutes
(20:44 to 21:42). A first start stopped after 12 minutes with a Tcl error (``invalid command name "NULL"``): the
new clock-sink step looked the inserted buffer up by the name it had asked for, and ``insert_buffer`` had added a
number to it; it now takes the loads' new driver.

Three changes to ``flow/eco.tcl`` against ``eco_03``:

- nets with a slew miss on the extracted parasitics are split by location (loads halved along the longer side
  until a group has at most 12 loads within 30 um, one ``BUFx6f`` at each group's centre), because the stage's
  ``repair_design`` reads wire-load models once a SPEF is loaded (EST-0027) and had left ``net11350`` as it was;
- clock sinks over 55 ps of transition at SS are buffered at the centre of their slow sinks, with a repeater
  half-way to a far driver, for the 14 ``cfg_clk`` pins at up to 107.8 ps at TT in ``signoff_02``;
- after routing, the whole layout is checked for the M3 corner-to-corner rule (M3.S.6) by ``flow/eco_corner.drc``
  (KLayout on the stage's DEF, 20 um tiles, about 90 s), and the nets at each marker are routed again in a
  session with an M3 obstruction over the marker, twice at most.

========================================  ==================  ==================
item                                      route_04            eco_04
========================================  ==================  ==================
setup WNS, SS                             -14.0 ps (5)        +7.5 ps
hold WNS, SS / FF                         8.3 / 1.8 ps        16.7 / **-0.7 ps** (1)
slew and capacitance misses, extracted    78 / 0              0 / 0
clock sinks over 55 ps at SS              14                  not counted by the stage
nets split                                --                  3 scan-enable nets (68, 71, 71 loads) in 8 groups each
buffers added                             --                  30 (24 split, 4 clock, 2 hold)
M3.S.6 markers, whole layout              0                   16 after the repair's route, 9, then **7**
cfg_clk spread / mean at SS               38.2 / 374.7 ps     52.8 / 376.6 ps
clk spread / mean at SS, all pins         96.4 / 514.1 ps     96.4 / 514.9 ps
========================================  ==================  ==================

.. code-block:: text

   eco: net11350 split, 68 loads in 8 groups of BUFx6f_ASAP7_75t_L
   eco: net9472 split, 71 loads in 8 groups of BUFx6f_ASAP7_75t_L
   eco: net8170 split, 71 loads in 8 groups of BUFx6f_ASAP7_75t_L
   eco: clock net net11441, 7 sinks up to 110.0 ps, buffered at (31.1, 203.1) 56.3 um from its driver, 1 repeater
   eco: clock net net11441, 7 sinks up to 110.0 ps, buffered at (37.3, 236.4) 90.1 um from its driver, 1 repeater
   eco: repair routing session 1, 44 nets in 838 s, 2 violations left by the detailed router
   eco: repair routing session 2, 46 nets in 731 s, 0 violations left by the detailed router
   eco: 1. corner check after routing, 16 M3.S.6 markers
   eco: corners_1 routing session 1, 24 nets in 221 s, 0 violations left by the detailed router
   eco: 2. corner check after routing, 9 M3.S.6 markers
   eco: corners_2 routing session 1, 15 nets in 550 s, 0 violations left by the detailed router
   eco: 3. corner check after routing, 7 M3.S.6 markers
   fast: setup wns 345.7 ps, tns 0.0 ps, hold wns -0.7 ps, tns -0.7 ps

Findings:

- The slew misses are gone: the stage's electrical report after the final extraction lists no pin.
- The corner check found no M3.S.6 marker on the routed layout of ``route_04``; the same check on the finished
  layout of ``eco_03`` (``signoff_02``) found 12, so the ECO's routing sessions make them, not the full route.
  A session was run again by hand in a scratch folder and its own DEF checked: all seven markers that this run
  left were already in the session's layout, so the detailed router makes them there; the copy of its wires into
  the block does not. In the session the held wires are special wiring, and the router does not keep the corner
  rule (``LEF58_CORNERSPACING`` 20 nm, which the technology LEF has) against them. Routing both nets of each
  marker again brought new corners: five of the last seven are on ``net9373``, a scan-enable net routed again in
  the second round.
- The one hold miss is ``cfg_data[3]`` into ``cfg_decoder.write_target[3]`` at FF, one of the 14 sinks that now
  sit behind two new clock buffers; the hold repair ran before the new clock nets had parasitics, with a margin
  of 5 ps.

Changed for the next run (``eco_05``): one clock buffer a group and no repeater; in each corner round only the
smaller net of a marker is routed again, and up to four rounds. For the hold miss, a first start of ``eco_05``
raised the stage's hold margin from 5 to 12 ps on every endpoint; it added 258 hold buffers and 544 nets to route,
and was stopped in its first routing session. The margin stays at 5 ps, and the sinks behind a new clock buffer
get 20 ps more hold uncertainty during the hold repair alone, since their new clock nets carry no parasitics
until the stage extracts again.
