The rebuilt tree's delay cells hoisted, and the tree sized again at global routing (``cts_12``, ``grt_11`` to ``grt_14``)
=======================================================================================================================

Every run started from the placed database of the committed flow (the one of ``route_05``), in a
scratch build folder with 8 threads: the tree stage (``flow/cts.tcl``) once, then global routing
(``flow/global_route.tcl``) on its database. Figures are the stages' own logs (register arrivals at SS,
derated) and ``flow/report_clock.tcl`` on the global-routing database with the global router's
parasitics (tree pins over 60 ps at TT). Nothing here is a routed figure.

``cts_12``: the balance puts its delay cells as high in the tree as the branches below allow (a tree
buffer's input needs the least that any branch below it needs; each round delays the highest inputs
whose need exceeds the tolerance), in up to ten rounds. The tree stage of ``route_05`` had put them at
each branch: 4,567 ``BUFx2`` on that routed layout, in chains of four to six under each of 187 leaf
buffers and mostly equal under one net (read on its final database).

.. code-block:: text

                                   route_05 (per branch)    cts_12 (hoisted)
   first balance, clk              3,230 cells              468 cells     spread 35.7 -> 34.9 ps
   first balance, cfg_clk            332                     36
   second balance, clk               418                    359           spread 20.5 -> 24.4 ps
   second balance, cfg_clk            21                     28
   all at the tree stage           4,001                    891
   after repair, clk at SS         spread 45.3, mean 484.0  spread 36.8, mean 487.5 ps
   hold buffers, tree stage        2,259                    2,165
   setup at SS after repair        -3.6 ps                  -13.1 ps
   cells after the stage           136,546                  133,336

Global routing on ``cts_12``'s database:

=========  ==========================================  ========  ==========  =====  ======  ===========
run        change                                      spread    mean        hold   tree    tree pins
                                                       ps (SS)   ps (SS)     bufs   cells   over 60 ps
=========  ==========================================  ========  ==========  =====  ======  ===========
grt_10     (route_05's stage, for reference)           30.7      511.1       1,380  4,969   1 (routed)
grt_11     committed global routing, hoisted balance   33.5      514.6       1,013  1,622   1: 77.6 ps
grt_12     as grt_11, sizing and splitting again on    32.6      516.6       1,182  1,614   4: 100.5 ps
           the global router's parasitics
grt_13     as grt_12, a repeater on the long branch    stopped   -           -      -      -
           of a top-size buffer (insert_buffer)
grt_14     as grt_13, the repeater made in the         28.7      514.0       978    1,612   0
           database; setup repaired to 30 ps
=========  ==========================================  ========  ==========  =====  ======  ===========

In ``grt_11`` the one slow tree pin is ``clknet_1_1_0_clk_regs``: the tree stage had split a
``BUFx24`` net of the register tree's H-tree, and the split's copy left its driver with three loads
over 55 x 83 um, 16 fF on placement estimates and 25.6 fF on the global routes (62.0 ps at TT on the
routed layout of ``route_05``). Splitting it again on the global router's parasitics (``grt_12``) moved
the load to the net above: the register tree's root net then read 48.1 fF and 100.5 ps at TT over 70 x
162 um. ``grt_13`` gave the top-size buffer's farthest load a repeater at the middle of its distance
instead, with ``insert_buffer -load_pins``, which stopped with signal 8 in the placer's legality check
(``dpl::Opendp::pointOffMacro``) in this session; ``grt_14`` makes the repeater in the database.

``grt_14`` put two repeaters (88.3 um from ``clknet_1_0_0_clk_regs`` and 125.8 um from
``clknet_1_1_0_clk_regs`` to their far loads) and sized up 53 drivers in three rounds; 400 drivers
stayed over 58 ps at SS, clock gate clones at ``ICGx5`` whose pins stay under 60 ps at TT. After its
repair: setup +29.4 ps at SS and hold +7.7 ps (SS) and +6.9 ps (FF) on the global router's
parasitics, ``clk`` at SS from 501.6 to 530.3 ps (28.7 ps), hold buffers 2,165 at the tree stage
and 978 here (3,143, of which 2,091 functional, 35 functional and shift, 443 shift and 574 SRAM
inputs). The committed flow of commit 8334bd5 is ``cts_12`` and ``grt_14``; its release run started
from a placed database identical to the one of these runs (same checksum).
