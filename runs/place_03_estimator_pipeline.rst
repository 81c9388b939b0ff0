Placement after the estimator and smoothing re-pipelining
=========================================================

The flow rerun on the RTL commit that registered the pilot read data and split the smoothing products and
roundings into separate stages (with the combiner change then in the working tree). From this run on, the
synthesized netlist is flattened by ``flow/flatten.tcl`` before the floorplan, so the placer and the resizer
work on one flat netlist. The register file cells keep the ``update_engines.file.`` prefix.

Results
-------

============================  ======================  ======================
item                          engines re-pipelined    estimator re-pipelined
============================  ======================  ======================
setup WNS, global placement   -320.6 ps               -326.7 ps
setup WNS / TNS, placed       -276.9 / -116,542 ps    -240.6 / -51,249 ps
failing endpoints, repaired   1,285                   801
hold WNS (ideal clocks)       11.4 ps                 13.4 ps
global route overflow         0 (23.6% used)          0 (22.8% used)
die                           144.45 x 231.12 um      148.50 x 237.60 um
utilization, placed           56.4%                   54.9%
synthesized cells             104,355                 112,825
placed cells                  127,506                 129,785
buffers / ties / taps         25,255 / 893 / 4,949    19,680 / 1,072 / 5,057
flops / clock gates           10,405 / 76             11,682 / 76
cell area                     15,041 um2              15,572 um2
SLVT share, placed            12.4%                   9.6%
slew violations, placed       5,264                   5,671
============================  ======================  ======================

Worst setup path into each unit::

  update_engines.unit[1].core.divider   36 failing endpoints, worst -240.6 ps 29 levels
                                remainder[1] -> reciprocal[0]
  update_engines.unit[0].core  385 failing endpoints, worst -152.7 ps 32 levels
                                file.read_data_0[3] -> w_low[21]
  update_engines.unit[1].core  360 failing endpoints, worst -131.3 ps 30 levels
                                wide_x_held[14] -> part_low[70]
  update_engines.unit[0].core.divider   37 failing endpoints, worst -114.4 ps 29 levels
                                gd_low[1] -> divider.divisor_held[1]
  estimation.smoothing          36 failing endpoints, worst -103.9 ps 30 levels
                                stage[5] -> hs_step[67]
  combiner                       1 failing endpoint,  worst   -2.4 ps 21 levels
                                partials[211] -> sum_high[29]

Diagnosis
---------

The estimator and combiner now nearly meet 941 ps. The reciprocal's final step (remainder to reciprocal), the
engines' W product from the register file read registers, and the smoothing step still hold about 30 levels.

Flattening did not remove the slew violations in the register file. ``report_disabled_edges`` lists 104,001
arcs disabled by constants, and the nets behind the violations have no arrival at all (``slack_max`` INF).
The cause is in synthesis: the engines drive several read and write address bits of the register file with
constants (``read_address_1`` has two live bits of five, for example), and because synthesis kept the
register file as its own module, those constants could not be propagated into it. Its decoders and read
multiplexers for unreachable entries stayed in the netlist, held constant, where the resizer leaves their
slew alone. The fix is to propagate constants across the kept boundary in synthesis (``SYNTH_OPT_HIER``).

Not checked: clock tree, hold at FF, routing, IR drop, the shift mode's timing.
