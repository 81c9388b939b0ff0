Global route with repair margins
================================

``make route`` from an empty build folder at commit 8396e9d, 8 threads. Synthesis, placement and the tree came
out as in ``place_11_fast_mul`` and ``cts_03`` (126,879 synthesized cells, the same tree report line by line), and
this stage changed in two ways. Timing repair now works to a margin of 10 ps of setup and 12 ps of hold, because
``route_03`` lost 5.7 ps of setup and 5.9 ps of hold at FF against ``grt_03``'s figures, and the chip's flat
timing can read a block's hold some picoseconds worse than the block alone. ``repair_design`` with 10% margins
runs first, for the 24 slew misses that ``grt_03`` left.

============================  ======================  ======================
item                          grt_03                  grt_04
============================  ======================  ======================
overflow                      0                       0
setup WNS / TNS, before       -63.9 / -951 ps         -63.9 / -951 ps
setup WNS, after repair       +3.0 ps                 +10.1 ps
hold WNS, slow / fast         9.2 / 4.9 ps            15.8 / 4.3 ps
hold buffers at this stage    262                     886
clk spread / mean, SS         94.3 / 557.3 ps         100.8 / 557.2 ps
slew misses after the stage   24                      23
stage wall time               13 min                  17 min
============================  ======================  ======================

.. code-block:: text

   [INFO RSZ-0034] Found 12 slew violations.
   [INFO RSZ-0038] Inserted 23 buffers in 12 nets.
   [INFO RSZ-0094] Found 56 endpoints with setup violations.
   [INFO RSZ-0046] Found 909 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 886 hold buffers.
   grt: after repair
   slow: setup wns 10.1 ps, tns 0.0 ps, hold wns 15.8 ps, tns 0.0 ps
   fast: setup wns 349.1 ps, tns 0.0 ps, hold wns 4.3 ps, tns 0.0 ps

The setup margin was reached. Hold at FF stayed at 4.3 ps, under its 12 ps margin, on endpoints where a hold
buffer would cost setup. The design repair found only 12 nets, and 23 pins still break the 320 ps slew limit,
every one a scan-enable pin of engine 0 (the worst 341.7 ps). ``repair_design`` leaves nets alone that case
analysis holds constant, and this stage runs it with ``scan_en`` held at 0, so the scan-enable nets were not
seen. The ECO stage now runs its design repair with the scan controls free. With no overflow and setup 10 ps
over, detailed routing started on this database (``route_04``).
