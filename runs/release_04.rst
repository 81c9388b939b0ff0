Fourth release run (release 1.1, SIGNOFF PASS)
===============================================

``make signoff SIGNOFF_FLAGS=--record`` as one command at commit 2b38901, in a clean clone with ``build/``
linked to an empty folder, on a machine of 15 cores and 47 GB. It started at 05:29:31 and ended at 08:38:49
(3 h 9 min) with exit status 0. The sign-off command gave **SIGNOFF PASS**, and every own check passed except
the clock spread item of ``clock-tree``, which stands in ``signoff/pending`` as in ``release_03``.

Since ``release_03`` only the hand-off abstract and the column check changed: the abstract opens its M4 and M5
obstructions at the 224 edge pins, and the column check places the slices at a pitch of 259.20 um and routes
the chip's nets of every north and south pin (``column_01``). The flow's scripts are unchanged.

=====================  ===================  ============================================================
stage                  wall time            result
=====================  ===================  ============================================================
synthesis              05:29 to 05:35       126,879 cells
floorplan, grid, scan  05:35 to 05:35
placement              05:35 to 05:41
clock tree             05:41 to 05:50       6,577 hold buffers
global route           05:50 to 06:00       886 hold buffers, no overflow
detailed route         06:00 to 06:50       0 violations after the same passes as ``release_03`` (14 threads)
ECO                    06:50 to 07:41       the same 39 buffers (13 for hold) and the same routing sessions
finish                 07:41 to 07:46       final database, GDS, pictures
sign-off command       07:46 to 08:38       SIGNOFF PASS, 28 groups
views, own checks      07:46 to 08:11       beside the sign-off command; the column check with routing
                                            took 798 s of it
=====================  ===================  ============================================================

The final DEF is identical to that of ``release_03`` byte for byte, and ``runs/signoff.csv`` came out unchanged
under ``--record``. The detailed router and the ECO ran the same passes and sessions with the same counts, but
the ECO's sessions took 10 to 45% longer (its first check of the routed layout 578 s against 472 s) with
nothing else running on the machine, so the run took 12 minutes more than ``release_03``.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 725 s
   PASS  slack        42 of 42 items passed, 1665 s
   PASS  ir           2 of 2 items passed, 2772 s
   PASS  routing      6 of 6 items passed, 2992 s
   SIGNOFF PASS snowfinch_mce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Own checks beside it:

.. code-block:: text

   views lef: 224 notches written and checked against build/pnr/final.gds (M4 134, M5 90), margin 1 minimum spacing(s), no foreign shape inside
   views check: passed
   PASS   pitch_off_m8_period              0            limit max 0      12 whole periods of 21.6 um
   PASS   global_route_overflow            0            limit max 0      congested gcells
   PASS   detailed_route_violations        0            limit max 0
   PASS   channel_nets                     5760         limit 5760
   PASS   open_nets                        0            limit max 0
   PASS   edge_pins_reached                5760         limit 5760
   MISS   clock_skew_clk_slow              91.84        limit max 50     ps, 14288 pins, parasitics extracted, tree built

=====================================  ===================  ===================
figure                                 ``release_03``       ``release_04``
=====================================  ===================  ===================
verdict                                SIGNOFF PASS         SIGNOFF PASS
setup at SS, func                      +7.6 ps              +7.6 ps
hold at FF, func                       +5.2 ps              +5.2 ps
IR drop VSS, VDD at TT                 1.90%, 2.08%         1.90%, 2.08%
power at TT (estimate)                 96.0 mW              96.0 mW
drc: judged markers (80 windows)       0                    0
placed cells, utilization              133,245, 58.95%      133,245, 58.95%
``clk`` spread at SS (own check)       91.84 ps             91.84 ps
abstract over the edge pins            obstructed           notched, 224
column pitch, channel                  246.24 um, none      259.20 um, 12.96 um
chip's channel nets routed             not tested           5,760 of 5,760
wall time                              177 min              189 min
=====================================  ===================  ===================

No figure of the layout moved. The register-file ports, layout figures, clock tree and four-state results are
the same files as in ``release_03``. The column check's result file differs only in its placement items, which
now judge the pitch and the M8 period in place of abutted seams.

Afterwards, on the same build, ``make views-check-dropped-port views-lef-notch-bad checks-bad`` ended with
status 0 in 2,203 s: every own check failed on its bad input as it must. The abutted column of release 1.0 took
2,134 s of it:

.. code-block:: text

   views check: snowfinch_mce.lef lacks port fft_valid
   views lef: 29 foreign shapes in 224 notches (M4 134, M5 90), abstract not written
   views lef: 426 foreign shapes in 224 notches (M4 134, M5 90), abstract not written
   MISS   pitch_off_m8_period              8.64         limit max 0      11 whole periods of 21.6 um
   MISS   global_route_overflow            160000       limit max 0      congested gcells
   MISS   edge_pins_reached                0            limit 5760       slice_0/cfg_clk slice_0/cfg_data[0] slice_0/cfg_data[10]
   MISS   open_nets                        1            limit max 0      slice_0_clk

``signoff run --release -j 8 --out build/signoff_release`` on the same build also gave SIGNOFF PASS (29 groups,
the record group finding every figure of ``runs/signoff.csv`` again) in 2,932 s.

Not run on this build: further DRC draws (``drc_seeds_01`` ran two on ``release_03``'s identical layout).
