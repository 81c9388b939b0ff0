Placement with scan, scan ports timed in functional mode
========================================================

First ``make place`` with the scan stages (RTL 13362f4, flow d4817f2). Every ``DFFHQN`` flop became an
``SDFH`` before global placement, and eight chains were stitched by location after it (1,862 flops in
chains 0 to 6, 1,861 in chain 7 with one lockup latch). The floorplan check traced all eight chains.

Functional setup failed by 1.6 ns on the chain ends::

  scan_out[7] (output)                 -1087.00  527.49 -1614.49 (VIOLATED)
  combiner.ifft_word[47]$_SDFF_PP0_/SI  838.99 2248.22 -1409.23 (VIOLATED)

The specification's budget for every port without its own entry is 2 ns, which ``constraints/func.sdc`` gave to
``scan_in`` and ``scan_out`` against the 941 ps ``clk``. Before scan these ports were tied or unloaded, so no
path existed. OpenSTA times the scan input of an ``SDFH`` even with ``scan_en`` held low. The scan port buffers
were also placed at the chain ends, which left a 250 um unbuffered wire to the south pins (1.18 ns slew on
``scan_out[7]``). ``repair_timing`` spent its passes on these endpoints, and the logic paths ended at -88 ps.

Fix, in the next run: functional setup is cut from ``scan_in`` and to ``scan_out`` (hold stays), with the
reason in the constraint file, and the scan port buffers are placed at their pins.
