Third release run (SIGNOFF PASS)
================================

``make signoff SIGNOFF_FLAGS=--record`` as one command at commit 7a1be8b, in a clean clone with ``build/``
linked to an empty folder, on a machine of 15 cores and 47 GB. It started at 20:53:34 and ended at 23:50:59
(2 h 57 min) with exit status 0. The sign-off command gave **SIGNOFF PASS**, and every own check passed except
the clock spread item of ``clock-tree``, which stands in ``signoff/pending``.

=====================  ===================  ============================================================
stage                  wall time            result
=====================  ===================  ============================================================
synthesis              20:53 to 20:58       126,879 cells
floorplan, grid, scan  20:58 to 20:59
placement              20:59 to 21:05
clock tree             21:05 to 21:14
global route           21:14 to 21:24       setup +10.1 ps at SS, hold +4.3 ps at FF, no overflow
detailed route         21:24 to 22:11       0 violations after 8 passes (14 threads), as in ``route_04``
ECO                    22:11 to 22:51       39 buffers; no router or deck marker left; setup +7.6 ps at
                                            SS, hold +5.2 ps at FF on the extracted layout
finish                 22:51 to 22:58       final database, GDS, pictures
sign-off command       22:58 to 23:50       SIGNOFF PASS, 28 groups (``runs/signoff.csv``)
views, own checks      22:58 to 23:12       beside the sign-off command, at a fifth of the machine
=====================  ===================  ============================================================

The first routing session of the ECO's first corner round left the same pin-cluster short on M2 as in
``release_02``. The next two sessions routed every net of the earlier violations together (commit fb0209a),
and the third ended clean:

.. code-block:: text

   eco: router check of the routed layout, 70 tiles in 472 s, 20 markers between two nets, 5 of them corner spacing
   eco: repair routing session 1, 69 nets in 370 s, 2 violations left by the detailed router
   eco: repair routing session 2, 4 nets in 51 s, 0 violations left by the detailed router
   eco: 1. check after routing, 25 M2.S.6 and M3.S.6 markers and 35 router markers between two nets
   eco: corners_1 routing session 1, 24 nets in 384 s, 5 violations left by the detailed router
   eco: corners_1 routing session 2, 5 nets in 75 s, 1 violations left by the detailed router
   eco: corners_1 routing session 3, 6 nets in 60 s, 0 violations left by the detailed router
   eco: 2. check after routing, 8 M2.S.6 and M3.S.6 markers and 9 router markers between two nets
   eco: 3. check after routing, 1 M2.S.6 and M3.S.6 markers and 2 router markers between two nets
   eco: 4. check after routing, 1 M2.S.6 and M3.S.6 markers and 1 router markers between two nets
   eco: 5. check after routing, 0 M2.S.6 and M3.S.6 markers and 0 router markers between two nets

Sign-off, from the run's report:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 615 s
   PASS  slack        42 of 42 items passed, 1558 s
   PASS  clocks       16 of 16 items passed, 2298 s
   PASS  ir           2 of 2 items passed, 2882 s
   PASS  routing      6 of 6 items passed, 3135 s
   SIGNOFF PASS snowfinch_mce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=====================================  ===================  ===================
figure                                 ``signoff_03``       ``release_03``
=====================================  ===================  ===================
verdict                                SIGNOFF FAIL         SIGNOFF PASS
routing: LEF rule violations           12 (corner spacing)  0
drc: judged markers (80 windows)       1 (M2.S.6)           0
setup at SS, func                      +6.2 ps              +7.6 ps
hold at FF, func                       +5.2 ps              +5.2 ps
IR drop, VSS and VDD at TT             1.90%, 2.08%         1.90%, 2.08%
power on the workload at TT            96.0 mW              96.0 mW
clock slew at TT, worst (own check)    46.5 ps              46.5 ps
clk spread at SS (own check)           91.8 ps              91.8 ps
=====================================  ===================  ===================

Own checks, from ``build/checks/own_checks.log``: ``regfile-ports`` passes on all 12 ports at every corner in
func (least setup read 7 +47.5 ps and read 3 +56.2 ps at SS, least hold write 0 +8.0 ps at FF),
``layout-figures`` (SLVT 19.8% of 133,245 cells, west pin order, empty east edge), ``fourstate`` on the RTL and
the elaborated form (973 samples), the views check, ``column-check`` (64 slices, 63 abutted seams, 8,576 west
pins aligned and in order, timing links) and ``scan-sim`` (eight chains of 1,869 and 1,868 flops flushed in the
final netlist; the netlist with chain 3 cut fails chain 3 alone) pass. ``clock-tree`` misses one item:

.. code-block:: text

   MISS   clock_skew_clk_slow              91.84        limit max 50     ps, 14288 pins, parasitics extracted, tree built

That row stands in ``signoff/pending`` after three kinds of tree (see the README's open items). The sign-off
command does not judge it, so its verdict is PASS. The statement of work counts the design as signed off only
when those scripts pass too, so the slice is released with this miss listed. Afterwards ``signoff run
signoff/snowfinch_mce.toml --release -j 10 --out build/signoff_release`` read the same build with the release
bars, in 51 minutes, and also gave SIGNOFF PASS (29 groups; its ``record`` group found each of the 16 recorded
figures of ``runs/signoff.csv`` within its tolerance):

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS snowfinch_mce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

After the run, ``make views-check-dropped-port checks-bad`` on the same build (80 s) saw every own check fail
on its bad input, as it must: the views check on an abstract without ``fft_valid``, the four-state run with
the core reset held off and with an unknown valid, the layout figures on a placement with two west pins
swapped, the clock-tree and register-file checks on missing or unreadable SPEF, and the column check with
``fft_valid`` moved 2.736 um north (``west_pin_order`` missed in all 64 slices).

Not run in this run: a second drc draw with another ``--seed`` (the deck read 80 of the die's 400 windows), and
any check of the seams of an abutted column beyond the project's column check. The stage times come from the
modification times of each stage's database and report.
