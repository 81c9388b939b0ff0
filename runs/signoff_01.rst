First full sign-off run on the routed layout
=============================================

``signoff run signoff/snowfinch_mce.toml -j 10 --record`` on the finished layout of ``route_02`` (commit
3988282), every group in both modes at SS, TT and FF. The run took 51 minutes. The verdict was SIGNOFF FAIL:
24 groups passed, four failed (``slack``, ``electrical``, ``clocks``, ``ir``), and six had nothing to judge.
Each failure now has its row in ``signoff/pending``, written after the run, and the run wrote
``runs/signoff.csv``. A second full run on the same layout with those rows (commit 1ffe016, ``-j 8``, 59
minutes) gave SIGNOFF OPEN: 25 groups passed, the record among them, and ``ir``, ``slack``, ``clocks`` and
``electrical`` stood open on the pending list.

=============  =======  ==============================================================================
group          result   figure or cause
=============  =======  ==============================================================================
function       pass     lock, design, bench (15 items), coverage, mutants, gatesim (22 runs on the
                        synthesized and final netlists)
logic          pass     size (118,935 cells), equiv, rtl (9 of 47,210 points on random runs),
                        structure, crossings
layout         pass     placement (137,675 cells, 59.3%), macros, grid, routing, drc (0 judged
                        markers on 80 of 400 windows), lvs, power (95.2 mW at TT on the workload)
slack          fail     setup -90.1 ps at SS in func (52 endpoints), hold -3.4 ps at FF (3 endpoints),
                        -1.0 ps at SS
electrical     fail     slew: 2 pins over 320 ps at SS (394 ps worst), 27 at FF (330 ps worst)
clocks         fail     clock slew 121.8 ps against 60 ps at TT on 36 pins; port skew passes at every
                        corner (41.8 ps against 47.1 ps for ``clk`` at SS)
ir             fail     3.08% on VSS and 3.01% on VDD against 3%, at SRAM macros of columns W1 and W2
=============  =======  ==============================================================================

Power at TT on the workload run (8.08 us): 95.2 mW, of which 69.2 mW are the SRAM macros' own figures, 8.4 mW
sequential, 11.6 mW combinational, 6.0 mW clock, and 1.3 mW leakage.

The worst setup path is the engine's trace add, as in ``route_02``::

  fail setup/func/SS: -0.090062 ns, update_engines.unit[1].core.trace_rows[30]$_DFF_P_/QN to
    update_engines.unit[1].core.t_value[14]$_SDFF_PP0_/D; 52 of 30775 endpoints miss, by 2.551 ns in all

The IR drop peaks at the SRAMs, which draw from their own M4 rails through the M5 straps over them::

  fail drop/VSS: 3.0796 % (at most 3), 21.6 mV at delay_ring.ring_macro[1].sram.macro (27.292, 122.88)
  fail drop/VDD: 3.0133 % (at most 3), 21.1 mV at weight_banks.bank_macro[2].sram.macro (46.678, 137.088)

The project's own checks ran on the same layout and views (``make checks``, ``make scan-sim scan-sim-bad``):

==========================  ==============================================================================
check                       result
==========================  ==============================================================================
``layout-figures``          SLVT 12.2% of 137,675 cells, utilization 59.3%, west order and east edge pass
``clock-tree``              ``clk`` spread 127.1 ps, mean insertion 411.7 ps at SS (79.2 and 255.4 ps at
                            FF); ``cfg_clk`` 63.4 and 334.8 ps at SS
``regfile-ports``           func: read ports 3 and 7 miss setup at SS (-75.5 and -34.4 ps), the other ten
                            ports and every hold pass; shift: no path through a port is captured
``scan-sim``                all eight chains at their lengths (7 x 1,862, 1,861); the cut chain fails
``fourstate``               fails: Icarus cannot compile three units (pending row ``fourstate_rtl``)
``fourstate-elaborated``    no unknown control output in 973 samples
==========================  ==============================================================================

The ``clock-tree`` figures above come from a second run of that check, after its tree detection was fixed;
the first run gave the same arrivals. The ECO stage did not run before this sign-off, so hold, slew and clock
slew were not repaired on the routed parasitics.
