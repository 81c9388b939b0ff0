Detailed routing and the finished layout of the worst-path placement
=====================================================================

``make route`` and then ``make final`` on ``grt_02`` (flow 5905ddf for routing, ffa7811 for the finish), with
``detailed_route`` on M2 to M7 at 8 threads, bounded at twenty passes. The finish took the routed database
directly (``FLOW_ECO=0``): the ECO stage was not run in this pass. Figures from the router's log,
``route_summary.txt``, ``final_summary.txt`` and ``route_paths.txt``.

===========================  ====================  ===================  ===================
pass                         elapsed               violations after     peak memory
===========================  ====================  ===================  ===================
pin access, track assignment 15.8 min
0                            46.3 min              25,159               35.3 GB
1                            45.7 min              2,742                38.5 GB
2                            24.5 min              1,342
3                            9.7 min               49
4 to 6                       1.8 min               3, 3, 0
===========================  ====================  ===================  ===================

Routing ended clean after seven passes, 2 hours 8 minutes in the router and 2 hours 25 minutes for the stage,
with 711,128 um of wire (M2 139,843, M3 308,233, M4 95,780, M5 152,863, M6 8,186, M7 6,220) and 1,264,361
vias. M3 carries 43% of the wire, as the global route's demand had shown.

Timing with the extracted parasitics of the finished layout (one extraction read into both corners):

================================  =====================  =====================
item                              global route (grt_02)  routed (route_02)
================================  =====================  =====================
setup WNS / TNS, slow             -119.9 / -4,218 ps     -90.1 / -2,551 ps
hold WNS, slow / fast             +17.4 / +5.0 ps        -2.8 / -5.6 ps
``clk`` spread / mean, slow       130.6 / 477.0 ps       133.4 / 432.3 ps
``clk`` spread / mean, fast       90.9 / 296.5 ps        83.1 / 268.1 ps
``cfg_clk`` spread, slow          62.1 ps                66.5 ps
================================  =====================  =====================

The worst setup path is unchanged: the 27-bit add ``trace_rows[0] + trace_rows[1]`` in engine 1 with its
clamp into ``t_value``, mapped as a ripple of 24 ``MAJx2`` cells, so that the data path alone takes about
985 ps of the 941 ps period::

  update_engines.unit[1].core.t_value[14]$_SDFF_PP0_/D   required 1289.5   actual 1379.5   slack -90.1

Three hold endpoints miss by up to 5.6 ps at FF (``combiner.stage_start[3]`` scan input,
``update_engines.writer.half[0]``, ``estimation.smoothing.feed_bin[1]`` scan input), and 26 pins break the
320 ps slew limit, the worst two at ``update_engines.unit[1].core.part_low[55]`` and ``[49]`` (394 and 353
ps). These are what the ECO stage is meant to mend; it has not yet run at full size.

The layout picture is ``route.png``; ``route_congestion.png`` is the congestion of a global route made
again on the finished database by the report stage.

The end-point summary of the worst setup and hold paths is in ``route_02_paths.txt``.
