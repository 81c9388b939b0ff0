Clock tree with branch balancing and SRAM clock buffers
=======================================================

``make cts`` on ``place_11_fast_mul`` with the new tree stage: the SRAM clock pins each on a ``BUFx12`` of their
own, and ``flow/clock_balance.tcl`` after the tree builder. 8 threads; the stage took about 37 minutes, of which
the balance about 10.

Before this stage was run in the flow, the balance was tried three times outside it, and the record keeps what
those trials decided:

- On the routed tree of ``route_02`` (a copy of its clock-tree database), moving every branch later than the
  sink-weighted median to an earlier net and delaying the others, round after round, diverged (spread 100.8,
  79.9, 152.4 ps): each move loads a net above other branches, and moved branches were moved again.
- Moves once, then delays only, brought that tree from 100.8 to 57.0 ps, and with the target at the latest centre
  to 45.0 ps, but on a fresh tree (``place_10``) the median target left 131 of 177 branches late; their moves made
  the tree later (153.8 ps) and the delays then took 938 buffers.
- The target is now the centre that 95% of the branches reach: on the fresh ``place_10`` tree 17 branches moved and
  215 buffers gave 45.2 ps among the registers. The SRAM pins there still arrived up to 80 ps late, since a
  ``BUFx4`` takes 64 ps into an SRAM clock pin and its delay steps overshot; the flow now uses ``BUFx12`` and
  adds 70% of the estimated delay per round.

==================================  ======================  ======================
item                                cts_02 (route_02 flow)  cts_03
==================================  ======================  ======================
clk spread at SS, registers         not recorded            136.3 ps built, 66.5 ps balanced
clk arrivals at SS, all clock pins  422.0 to 559.6 ps       492.6 to 596.5 ps
clk mean insertion at SS            468.4 ps                528.0 ps
setup WNS / TNS, slow, before rep.  -128.2 / -8,528 ps      -114.1 / -1,032 ps
hold TNS, slow / fast, before rep.  -59.6 / -78.2 ns        -24.8 / -33.2 ns
setup WNS / TNS, slow, after rep.   -133.3 / -3,584 ps      -12.6 / -12.6 ps
hold WNS, slow / fast, after rep.   15.2 / 8.7 ps           20.6 / 7.5 ps
hold buffers                        12,945                  6,577
balance buffers                     none                    343 clk, 16 cfg_clk
cells after the stage               142,625                 137,844
==================================  ======================  ======================

.. code-block:: text

   clock balance clk: 176 branches, registers 14273 from 404.5 to 540.8 ps, spread 136.3 ps, target 524.6 ps
   clock balance clk: 15 late branches moved to an earlier net, 1 with no net in reach; spread 139.1 ps
   clock balance clk round 1: 139 branches delayed with 189 buffers; registers from 473.4 to 544.4 ps, spread 71.0 ps
   clock balance clk round 2: 119 branches delayed with 119 buffers; registers from 492.0 to 558.5 ps, spread 66.5 ps
   clock balance cfg_clk round 2: 2 branches delayed with 2 buffers; registers from 368.5 to 386.9 ps, spread 18.4 ps

The registers' spread stopped at 66.5 ps, above the 50 ps aim: a branch is moved as a whole, so a group whose own
registers spread widely (the largest groups spread 25 to 45 ps) lifts the latest arrival when its centre reaches
the target. The SRAM pins arrive up to 596.5 ps, later than the registers; one SRAM branch found no earlier net in
reach. Of the 6,577 hold buffers, 1,259 chains end at scan inputs, 2,109 at data inputs and 501 at SRAM inputs
(2,708 are the inner buffers of those chains), against 12,945 buffers before the scan order by clock-gate group.

Not reached, and the next step for it: balance the leaves inside the largest groups as well, and give every SRAM
branch a second chance to move after the delay rounds.
