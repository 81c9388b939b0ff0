The clock tree rebuilt by location: attempts judged at the tree stage and at global routing (``cts_04`` to ``cts_11``)
=====================================================================================================================

Every attempt started from the same placed database of the committed flow with the clock gates cloned
(``flow/clock_gate_clones.tcl`` at global placement, scan stitched cluster by cluster): 76 clock gates
became 789, in clusters of at most 24 registers and 20 um a side, and the 834 ungated ``clk`` flops fell
into 94 clusters of the same bounds for scan. Runs were made in scratch build folders with 8 threads,
the tree stage (``flow/cts.tcl``) and, where named, global routing (``flow/global_route.tcl``). Figures
marked *balance* are the balance's own register arrivals at SS with the SDC's derate, before repair;
*after repair* is the stage's ``report_clock_arrivals`` over every register and SRAM clock pin at SS,
derated; *slow pins* are tree-buffer and clock-gate pins over 60 ps at TT read with
``flow/report_clock.tcl`` on placement estimates. Nothing here is a routed figure.

=========  ===========================================  =========  ============  =====  ======  =====
run        change over the one before                   balance    after repair  mean   hold    slow
                                                        ps         ps            ps     bufs    pins
=========  ===========================================  =========  ============  =====  ======  =====
cts_03     release 1.1's tree (for reference)           66.5       103.9         528.0  6,577   76
cts_04     clones; the builder's subtree below each     32.6       43.7          450.7  3,720   34
cts_05     clock ports buffered at their pins, drivers  25.7       38.2          439.4  2,221   29
           sized to 72 ps at SS, SRAM lead 20 -> 10 ps,
           tree-stage hold to the SDC's 8 ps alone
cts_06     repair_clock_nets -max_wire_length 50        50.9       stopped       -      -       -
cts_07     trunk repeaters, first version               -          stopped       -      -       -
cts_08     trunk repeaters (n-1 for n segments),        20.8       37.3          481.8  2,024   5
           split of a top-size driver's loads before
           the balance, sizing and a second balance
           without moves after it
cts_09     as cts_08, with splits after the balance     34.9       42.5          480.1  2,089   -
cts_10     as cts_09, sizing to 58 ps at SS             25.7       34.7          486.5  1,978   -
cts_11     as cts_10, a tree only on the port nets:     20.5       37.0          484.3  2,259   5
           each clone drives its cluster itself
=========  ===========================================  =========  ============  =====  ======  =====

Global routing (clock nets on M4 to M7 from ``grt_06`` on):

=========  =========  ============================================  ==========  =====  ==========  ========
run        tree       change                                        spread ps   mean   hold bufs   setup ps
=========  =========  ============================================  ==========  =====  ==========  ========
grt_06     cts_04     clock on M4-M7, hold margin 12 ps             45.4        462.4  +167        +10.2
grt_07     cts_05     as grt_06                                     44.4        453.3  +1,670      +10.1
grt_08     cts_08     hold margin 8 ps                              50.8        495.3  +1,064      +10.2
grt_10     cts_10     the branches balanced again on the global     37.4 ->     -      stopped in  -
                      router's parasitics (registers alone)         26.0               repair
=========  =========  ============================================  ==========  =====  ==========  ========

What each showed:

- ``cts_04``: the clones alone took the register spread before the balance from 136.3 to 77.4 ps and the
  mean insertion at SS from 528 to 451 ps, and halved the hold buffers of the tree stage (3,720 against
  6,577). The clones' own spreads were at most 5.2 ps. 34 tree pins stayed over 60 ps at TT: the port net
  (122 um from the port to the root, 101.8 ps), the register tree's level-3 nets and two long trunk nets
  of the builder's own repair.
- ``grt_06`` and ``grt_07``: with 12 ps of hold margin at global routing the tree stage's saving came
  back: 3,887 and 3,891 buffers in the two stages together. ``grt_07`` added 685 on shift links alone
  (828 against 143).
- ``cts_05``: buffering the ports and sizing left 29 slow pins, all on long nets that a stronger driver does
  not help (the wire sets the transition: a net of 72 ps at SS read 67 ps at TT).
- ``cts_06``: a general repair of long clock wires also buffered 19 branch nets and left the registers 139
  ps apart ahead of the balance; stopped. ``cts_07``: ``insert_buffer -net`` makes the new buffer the net's
  driver, so repeating a net round by round chained repeaters towards the far load; stopped, and the
  repeaters are now inserted from the far end back, ``n - 1`` for ``n`` equal segments of at most 50 um.
- ``cts_08`` and ``grt_08``: with the hold margin at global routing at 8 ps (6 ps for the chip's flat
  timing, 2 for detailed routing) the two stages needed 3,088 hold buffers. But the spread grew from
  37.3 to 50.8 ps from placement estimates to the global router's parasitics: the balance, done on
  estimates, does not hold on the routed clock nets.
- ``cts_09``: splitting drivers after the balance moved branches late, which a balance by delay cells
  cannot take back (34.9 ps).
- ``cts_10`` and ``grt_10``: the second balance at global routing took the registers from 37.4 to 26.0 ps
  with 555 more delay cells. At the tree stage the clock network's power with OpenROAD's default
  activities at TT read 27.8 mW against 18.4 mW for release 1.1's tree at global routing: a ``BUFx12``
  leaf buffer under each of the 789 clones, plus the delay cells.
- ``cts_11``: the builder builds only the port nets' trees (``-clk_nets {clk cfg_clk}``) and each clone,
  sized up to ``ICGx5``, drives its cluster itself: 360 tree buffers against 2,759, the clock network at
  17.0 mW on the same default-activity reading, hold 2,259 at the tree stage. Five pins of two upper nets
  of the register tree (``clknet_1_0_0_clk_regs``, ``clknet_1_1_0_clk_regs``) read up to 97.6 ps at TT
  after the repairs.

The committed flow is ``cts_11`` with a last sizing pass after the tree stage's repairs (for the two nets
above, whose drivers the earlier passes had not reached) and the balance at global routing of
``grt_10``. It was not run through global routing on its own before the release run started; the
release run (``release_05``) is its first full run, and its figures stand in that record.
