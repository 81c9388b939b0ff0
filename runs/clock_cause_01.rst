The clock tree of release 1.1 read group by group (run ``clock_cause_01``)
==========================================================================

What was run. The layout of ``release_04`` was built again from commit e336b1c (whose flow files are those
of the release commit 2b38901; later commits change only records) with ``make final`` in a clean build
folder, 8 threads as in the release, and its parasitics extracted with the views' own target
(``build/pnr/views/parasitics.txt``). The rebuilt layout gave the figures of ``release_04`` again: 6,577
hold buffers at the tree stage, 886 at global routing and 13 in the ECO, a ``clk`` spread at SS of 91.8 ps,
84 slow tree pins, 96.0 mW and 726,059 um of signal wire. Then, on that final database:

.. code-block:: text

   make clock-report REPORT_ODB=build/pnr/final.odb REPORT_PARASITICS=build/pnr/views   (flow/report_clock.tcl)
   signoff run signoff/snowfinch_mce.toml --only power,routing -j 4 --out <folder>         (PARTIAL, 2 passed)
   scripts/reports/power_split.py <folder>/power/instances.tsv <report>.kinds.tsv <folder>/report.json

Arrivals are the latest rising clock arrivals at SS without derate, as ``make clock-tree`` reads them;
transitions are the worst of rise and fall at TT. The same report was read on the tree stage's database
(placement parasitics) for the hold buffers of that stage.

Domains (a clock port's ungated part, or one clock gate and its registers)
--------------------------------------------------------------------------

.. code-block:: text

   domain                                          sinks        box um   spread   centre    first     last
   clk (ungated registers, 15 SRAM clock pins)       851  123.3 x 242.9     91.8    494.8    448.8    540.7
   update_engines.unit[1].core.engine_gate.gate     2927  128.2 x 243.5     72.9    492.9    456.5    529.3
   update_engines.unit[0].core.engine_gate.gate     2927  143.0 x 193.3     52.7    488.0    461.6    514.4
   combiner.pipeline_gate.gate                      1801   34.1 x 213.8     26.3    482.4    469.2    495.6
   update_engines.unit[1].core.feed_gate.gate        213   37.4 x 128.0     25.4    488.8    476.1    501.5
   core_config.active_gate.gate                      276   40.8 x  81.3     23.4    499.3    487.6    511.0
   estimation.estimation_gate.gate                  1885   67.9 x  87.5     20.3    500.8    490.7    511.0
   (76 clock gates in all; the other 69 have 8 to 283 registers and own spreads of 2 to 16 ps)

   clk at SS: earliest 448.8 ps (weight_banks.bank_macro[1] wclk), latest 540.7 ps
   (estimation.smoothing_memory clk), spread 91.8 ps

The 91.84 ps are set by two SRAM clock pins on the ungated part: weight bank 1's write clock 46 ps before
the domain centres and the smoothing memory's clock 46 ps after them. Among the registers alone the range
is 456.5 to 529.3 ps (72.8 ps), and both ends lie inside engine 1's clock gate, whose own registers span
72.9 ps; engine 0's gate spans 52.7 ps. Every other group's centre lies between 479.6 and 510.0 ps.

Tree levels below the two engine gates (nets, largest fanout, largest wire load at SS, worst transition at TT):

.. code-block:: text

   engine_gate of unit[1]   level 4:   8 nets, fanout  4, 11.6 fF,  31.9 ps
                            level 5:  32 nets, fanout 18, 25.0 fF, 132.6 ps
                            level 6: 283 nets, fanout 16, 12.9 fF,  31.2 ps
   engine_gate of unit[0]   level 5:  32 nets, fanout 20, 14.6 fF,  62.4 ps
                            level 6: 299 nets, fanout 15,  8.0 fF,  24.4 ps
   clk (ungated)            level 0:   1 net (the port net, 94 um),      76.5 ps
                            level 12: 39 nets, fanout 24, 45.0 fF, 103.8 ps

The level-5 nets of the engine gates are the builder's last branching level: up to 20 leaf buffers on one
net, over boxes of up to 44 x 89 um (``clknet_5_13_0`` and ``clknet_5_21_0`` of engine 1's divider clock),
so that their far leaf buffers start late and slow; the subtree has six levels because 2,927 registers hang
on one gate.

The 84 tree pins over 60 ps at TT, by the net they sit on:

.. code-block:: text

   clk level 12 (the register tree's level-3 nets, clknet_3_*_0_clk_regs)   53 pins, worst 103.8 ps
   engine_gate of unit[1], level 5                                          21 pins, worst 132.6 ps
   engine_gate of unit[0], level 5                                           5 pins, worst  62.4 ps
   feed_gate of unit[1], level 2                                             2 pins, worst  65.5 ps
   clk level 0 (port net, 94 um to the root buffer)                          1 pin,  76.5 ps
   cfg_clk levels 1 and 2                                                    2 pins, up to 91.6 ps
   worst nets: clknet_3_4_0_clk_regs (24 loads, 45.0 fF, 38 x 125 um),
   clknet_5_21_0 of unit[1]'s divider clock (10 loads, 20.0 fF, 41 x 68 um)

Hold buffers (repair's ``hold*`` cells, by what their chain feeds)
-------------------------------------------------------------------

.. code-block:: text

   stage                  all     functional   functional+shift   shift   SRAM inputs
   tree stage (cts)      6,577       4,041           433           1,063     1,040
   global route + ECO      899         601            60             236         2
   final layout          7,476       4,642           493           1,299     1,042

(886 at global routing and 13 in the ECO, by their logs; the split of those two stages together is the
difference of the tree stage's database and the final one.) Most are functional paths: with 73 ps inside one group and SRAM
pins 46 ps either side of the centres, short paths between registers need delay, and the tree stage
repaired to a 12 ps margin on placement estimates before global routing repaired to 12 ps again.

Power at TT on the workload and signal wire
-------------------------------------------

.. code-block:: text

   sign-off figures: power 96.00 mW; macro 69.18, clock 6.68, sequential 8.51, combinational 11.64 mW
   by instance kind (instances.tsv; the SRAMs' Liberty power plus the limits file's estimate):
     SRAMs                  8     69.18 mW   (44.18 in Liberty, 25.00 added as the specification's estimate)
     clock tree buffers  2,169     6.65 mW
     clock gates            76     0.03 mW
     registers          14,950     8.51 mW   (their clock pins' internal power is part of this figure)
     hold buffers        7,476     0.41 mW
     other logic       108,574    11.23 mW
   signal wire 726,059 um: M2 143,366, M3 311,250, M4 122,639, M5 131,276, M6 12,281, M7 5,247

What the rebuild has to change: the six-level subtrees of the two engine gates (one gate for 2,927
registers), the register tree's level-3 nets of up to 24 loads over 125 um, the port net's 94 um, and the
SRAM branches' balance, which left two SRAM pins 46 ps either side of the groups. The tree buffers take
6.65 mW and the hold buffers 0.41 mW of the 96.0; the rest of the clock network's cost lies in the
registers' own figure, which a tree does not change.
