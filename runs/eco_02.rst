Bounded ECO routing on the routed layout of route_02
====================================================

``flow/eco.tcl`` with the new ``flow/eco_route.tcl``, run on a copy of ``route_02``'s routed database at 4 threads
in a build folder of its own. The stage is opt-in (``FLOW_ECO=1``) and the layout of ``route_03`` does not use it.

The first full-size ECO (``eco_01``) was stopped because its incremental detailed route grew into a full first
pass (34.8 GB). The router cannot be kept from re-running its first pass over the whole block, so the stage now
writes the guides and names of the changed nets and a DEF, and routes them in a second session that keeps only
the area of their guides widened by 1.5 um. The wires of every other net inside that area become special wiring
that the router leaves alone, and the new wires are copied back into the ECO database. A violation on a held net
reroutes that net in one more session; any other violation stops the stage without a database. The useful-skew
step now judges hold with ``scan_en`` and ``test_mode`` free, at every input of the delayed flop.

==================================  ======================  ======================
item                                eco_01                  eco_02 (run 3)
==================================  ======================  ======================
cells new, resized or moved         61                      41 (32 hold buffers)
skew buffers                        14                      0 (all five leaves rejected on hold)
nets routed again                   224                     192, then 193
routing                             stopped in a full pass  two sessions, about 14 min
peak memory                         34.8 GB                 8.1 GB
router violations at the end        not reached             0
==================================  ======================  ======================

.. code-block:: text

   session 1: 192 nets, 17,457 cells kept, full pass 73 violations in 197 s, repair down to 1 short, 466 s, 8.07 GB
   session 2: 193 nets (adds _093839_), 17,464 cells kept, 172 s, 4 then 0 violations, 369 s, 7.56 GB

The run found a fault in the stage itself: 73 nets whose pins were unchanged lost their wires during the repair
(most likely where the hold repair tried a buffer and took it out again), and the comparison of pins did not
catch them, so the database of run 3 holds 73 unrouted nets and its timing after the ECO (setup -63.9 ps, hold
-12.3 ps at FF) is not valid. 138,262 held nets came back bit-identical. The stage now also routes every net that
had a wire in the routed layout and has none after the repair; a stopped run listed the 73 nets with it, but the
corrected stage has not been run to its end, so its routing and timing are not measured.

Still open in the stage, beside that run: with scan free the hold repair left -28.1 ps at ``w_low[12]/SE``
(RSZ-0064), and the setup repair after hold made TNS worse (-194 to -520 ps). A separate ``check_drc`` over the
changed area took about 47 GB and was killed by the system, so rules are checked by the router's report and the
area check only. Antennas and sign-off were not run on an ECO database.
