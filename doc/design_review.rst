Snowfinch-MCE design review
===========================

The architecture plan was reviewed against the statement of work before design work
started, and twice more as the plan changed: once for a second set of cases worked through
the plan, and once for the changes that the specification made to it (windows of fixed
length, and a refresh that starts after the Y window). Each row gives a case that failed on
the plan as it stood, its severity, what was changed, and the test or run that covers it.
Bench runs are named as in ``design.json`` (``tb/snowfinch_mce_tb.sv`` with
``+test=NAME``), and model checks are in ``model/test_model.py``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - A pilot pattern fixed in logic rotates a column of H for every slice whose bins carry
       other symbols.
     - high
     - 256 pattern bits in ``PILOT_X0`` to ``PILOT_Y3``, taken at each X window.
     - bench ``workload`` (non-default pattern), ``short_reset``
   * - DR-2
     - The first pair after reset or restart forms R from a raw field that was never
       written, and R then recovers over hundreds of periods.
     - high
     - Pair count rules: the first pair loads H_s and sets R to zero (the floor alone), the
       second loads R from the first difference, smoothing from the third.
     - bench ``workload`` from random SRAM contents (gate-level starts), ``restart_k``
   * - DR-3
     - A rank-1 channel with R = 4I makes det(B) zero or negative once b12 is rounded.
     - high
     - Floor always on the diagonal, and the denominator formed as
       abs(det H)^2 + tr(C H) + det(R), whose terms are never negative, normalized before the
       16-bit reciprocal.
     - bench ``arith_limits``, model checks of the reciprocal ends and the rank-1 case
   * - DR-4
     - Close pilot pairs overwrite the pilot rows of a running refresh, and a second refresh
       writes the live bank.
     - high
     - Capture locked from the X window to the swap. Other pilot windows pass as data and set
       ``pilot_in_lock``.
     - bench ``stream_errors``
   * - DR-5
     - A configuration reset alone never clocks gated registers, so old values are re-sent.
     - high
     - Every clock gate's enable includes its domain's reset. Synchronized resets last two
       cycles or more.
     - bench ``reset_cfg``, four-state simulation after reset
   * - DR-6
     - A configuration change lands mid-refresh or mid-block at a phase-dependent cycle.
     - medium
     - Shadow registers in the core, stream fields at the next X window, output fields at the
       next window leaving the ring, ``APPLIED`` reports where.
     - bench ``cfg_timing`` at two clock phase offsets
   * - DR-7
     - A write during core reset hangs the host, a core reset alone re-sends nothing, and a
       second read overwrites a waiting response.
     - medium
     - Writes land in the configuration registers and are sent once the core runs. Core
       release marks all dirty. ``cfg_ready`` low while a response waits.
     - bench ``reset_core``, ``cfg_packets``
   * - DR-8
     - Restart stored as a level restarts again at every later write.
     - medium
     - ``restart`` is a command field that reads as zero and acts once per write.
     - bench ``restart_k``
   * - DR-9
     - The update region of the first floorplan held 88 to 99% of its area in cells.
     - high
     - Pilot macro in column W2, channel 7 um, update region 58 um, fakeram7 in a corner,
       register file between the engine areas.
     - runs ``place_08_scan`` and ``place_09_scan_repair``: rows filled to 48.7 to 53.5% in
       every region; run ``route_02``: routed with no violation after seven passes, congestion
       map in ``runs/route_congestion.png``
   * - DR-10
     - About 830 SRAM input nets need 50 ps of hold each, about 4,100 buffers not in the
       estimate.
     - medium
     - SRAM clock pins joined to the register tree after clock tree synthesis.
     - run ``cts_01_scan``: the SRAM clock pins arrive at 466 to 494 ps against a register
       mean of 451 ps at SS, and hold is met; the 13,192 hold buffers are mostly on scan
       shift paths across a clock spread of 148 ps, so the SRAM share was not separated;
       run ``signoff_01``: no SRAM input among the hold misses of the routed layout, but the
       register leaf that carries the worst clock-slew pin also drives two SRAM clock pins, and that pin breaks the clock slew limit at TT
   * - DR-11
     - At N = 3 the write ports split by engine cannot take the intermediates of a bin.
     - medium
     - H and R go straight into engine registers, det(R), det(H) and the denominator stay
       inside the engine,
       only Cq and Nq use the register file (8 writes per bin).
     - engine schedule in the plan, bench ``workload`` (refresh length)
   * - DR-12
     - A core reset during an X window makes its Y window look like X. With no pilot window
       after it, capture stays locked and the output stays zero until the next reset.
     - high
     - An X window followed by a window that is not a pilot window is discarded, the lock is
       released and ``unpaired_pilot`` is set.
     - bench ``stream_errors``, ``reset_core`` (core reset inside an X window)
   * - DR-13
     - Integer smoothing of R (k = 5, floor 1) reaches r11 = 97, r22 = 100, r12 = 100, so
       det(R) = -102 after the floor and the weights are wrong.
     - high
     - r12 is dropped for that bin's refresh whenever a d - abs(r12)^2 is not positive, and
       a floor of zero is used as one.
     - model check of the case, bench ``arith_limits``
   * - DR-14
     - A two-cycle core reset between two ``cfg_clk`` edges is never seen by the
       configuration side, so the core runs on reset values while reads return the user's.
     - medium
     - The core holds its running flag low for at least 16 ``clk`` cycles after each reset.
     - bench ``short_reset``
   * - DR-15
     - An X pilot block that starts a few cycles after a core reset is estimated with the
       default pattern before the configuration arrives.
     - medium
     - Capture stays disabled after a core reset until the first configuration word has
       arrived.
     - bench ``early_pilot``
   * - DR-16
     - A restart waiting in the shadow register is replaced by the next word, which carries
       restart as zero.
     - medium
     - A received restart sets a pending bit that only its application or a core reset
       clears.
     - bench ``restart_k``
   * - DR-17
     - With the refresh starting during the Y block, a gap inside the Y block lets the
       estimator read a Y row before it is written.
     - medium
     - The refresh starts after the Y window ends. This costs 31 cycles of the weight
       deadline, and L = 310 still leaves 10 cycles to the limit of 320.
     - bench ``workload`` probe pairs (refresh length bounded from the ports)
   * - DR-18
     - Block starts closer than 32 cycles would fill the 16-entry side queue.
     - low
     - A window always lasts 32 cycles and a block start inside it is ignored
       (``early_block_start``), so at most 12 windows are in the ring.
     - bench ``stream_errors``
   * - DR-19
     - Every H entry 64 and R = 4I: with B rounded to 12 bits, b11 = b22 = b12 and
       adj(Bn) Cq is exactly zero, so the weights are zero where MMSE gives 32. Channels near
       rank 1 were off by 10 to 50%.
     - high
     - The engine divides det(R) out of adj(B) C and det(B), and evaluates
       (conj(det H) adj(H) + C) / (abs(det H)^2 + tr(C H) + det(R)). No B is formed.
     - model checks (rank-1 weights 32, random channels against floating-point MMSE), bench
       ``arith_limits``
