Snowfinch-MCE design review
===========================

Each row is a case that was worked through the architecture plan against the statement of
work and failed on the plan as it stood. The first cases were worked through before design
work started, a second set later as the plan changed, and a third for the changes that the
specification made to it (windows of fixed length, and a refresh that starts after the Y
window). A fault found later that changes what the chip sees is added in the same form. Each
row gives the case, its severity, what was changed, and the test or run that covers it.
Bench runs are named as in ``design.json`` (``tb/snowfinch_mce_tb.sv`` with
``+test=NAME``), model checks by the name each is given in ``model/test_model.py``
(``make model-test``), the project's own checks by their ``make`` target, sign-off groups by
their name in the sign-off command, and flow runs by their record in ``runs/``.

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
     - bench ``workload`` (non-default pattern), ``short_reset``, model check
       ``ls estimate bin {b}`` (bins 0, 1, 17, 62 and 63 with mixed patterns)
   * - DR-2
     - The first pair after reset or restart forms R from a raw field that was never
       written, and R then recovers over hundreds of periods.
     - high
     - Pair count rules: the first pair loads H_s and sets R to zero (the floor alone), the
       second loads R from the first difference, smoothing from the third.
     - bench ``workload``, ``restart_k``, sign-off ``gatesim`` (every bench run on the
       synthesized and final netlists from random and all-ones memory contents, 22 runs passed
       in ``signoff_01``, ``signoff_03`` and ``release_03``), model checks
       ``first pair R zero`` and ``second pair R zero``
   * - DR-3
     - A rank-1 channel with R = 4I makes det(B) zero or negative once b12 is rounded.
     - high
     - Floor always on the diagonal, and the denominator formed as
       abs(det H)^2 + tr(C H) + det(R), whose terms are never negative, normalized before the
       16-bit reciprocal.
     - bench ``arith_limits`` (every H entry 64 in bins 0 to 7, noise-free pairs, floor 0 used
       as 1), model checks ``reciprocal 2^15``, ``reciprocal 2^16-1``,
       ``reciprocal monotone``, ``rank-1 denominator positive`` (R = 4I) and
       ``rank-1 weights in range``
   * - DR-4
     - Close pilot pairs overwrite the pilot rows of a running refresh, and a second refresh
       writes the live bank.
     - high
     - Capture locked from the X window to the swap. Other pilot windows pass as data and set
       ``pilot_in_lock``.
     - bench ``stream_errors`` (a pair inside the lock, and a lone pilot window followed by
       data, which is how a lone Y block arrives because polarization is not signalled)
   * - DR-5
     - A configuration reset alone never clocks gated registers, so old values are re-sent.
     - high
     - Every clock gate's enable includes its domain's reset. Synchronized resets last two
       cycles or more.
     - bench ``reset_cfg``, ``make fourstate`` on the RTL and ``make fourstate-elaborated`` (no
       unknown control output in 973 samples, in the own checks of ``signoff_02``, ``signoff_03``
       and ``release_03``. The RTL failed to compile in Icarus in ``signoff_01``, before its loops
       were rewritten.)
   * - DR-6
     - A configuration change lands mid-refresh or mid-block at a phase-dependent cycle.
     - medium
     - Shadow registers in the core, stream fields at the next X window, output fields at the
       next window leaving the ring, ``APPLIED`` reports where.
     - bench ``cfg_timing`` at two ``cfg_clk`` phase offsets (0 and 1,700 ps). Other phases
       are tried in the model alone, by the case generator's five timing sets.
   * - DR-7
     - A write during core reset hangs the host, a core reset alone re-sends nothing, and a
       second read overwrites a waiting response.
     - medium
     - Writes land in the configuration registers and are sent once the core runs. Core
       release marks all dirty. ``cfg_ready`` low while a response waits.
     - bench ``reset_core`` (core reset alone, programming while the core is held in reset),
       ``reset_cfg`` (configuration reset alone), ``cfg_packets`` (back-pressured reads)
   * - DR-8
     - Restart stored as a level restarts again at every later write.
     - medium
     - ``restart`` is a command field that reads as zero and acts once per write.
     - bench ``restart_k``
   * - DR-9
     - The update region of the first floorplan held 88 to 99% of its area in cells.
     - high
     - Pilot macro in column W2, channel 7 um, update region 58 um in the first outline
       (99.9 um in the fixed outline, run ``place_05_constants_into_regfile``), fakeram7 in a
       corner, register file between the engine areas.
     - run ``place_09_scan_repair``: rows filled to 48.7 to 53.5% in every region; run
       ``place_11_fast_mul``: 56.2% over the core, per-region fill not recorded, pictures
       ``runs/place.png`` and ``runs/place_units.png``; run ``grt_03``: no overflow; run
       ``route_02``: routed with no violation after seven passes, congestion map in
       ``runs/route_congestion.png`` as committed at 1b955e1; run ``route_03``: routed with no
       violation after five passes; run ``route_04``: routed with no violation after eight passes,
       congestion map now in ``runs/route_congestion.png``; run ``release_03``: the same route,
       no violation after eight passes, and after the ECO sign-off's ``routing`` group found no
       violation, short or open
   * - DR-10
     - About 830 SRAM input nets need 50 ps of hold each (in the macros' typical view), about
       4,100 buffers not in the estimate.
     - medium
     - SRAM clock pins taken off the clock nets before the tree is built, then each driven by
       a ``BUFx12`` of its own from the nearest register leaf, aimed 20 ps ahead of the
       registers.
     - run ``cts_03``: hold met after repair (20.6 ps at SS, 7.5 ps at FF) with 6,577 hold
       buffers in 137,844 cells, of which 501 chains end at SRAM inputs (the 2,708 inner
       buffers are not split by endpoint), and the SRAM clock pins arrive up to 596.5 ps at
       SS, after the registers; run ``grt_03``: hold met at SS and FF (9.2 and 4.9 ps) with
       262 more buffers. A count by cell class after the tree was not recorded. Routed hold:
       run ``signoff_01`` found no SRAM input among the hold misses of the older layout of
       ``route_02``, where two SRAM clock pins hung on the register leaf with the worst clock
       slew; on the finished layout of ``release_03`` the slack group finds no hold miss in
       either mode at any corner (least hold +11.0 ps at SS and +5.2 ps at FF). Every SRAM hold
       and clock-pin figure is an estimate, because it rests on the macros' typical view, which
       the timing uses at every corner.
   * - DR-11
     - At N = 3 the write ports split by engine cannot take the intermediates of a bin.
     - medium
     - H and R go straight into engine registers, det(R), det(H) and the denominator stay
       inside the engine,
       only Cq and Nq use the register file (8 writes per bin).
     - bench ``workload`` (the probe pairs bound the refresh at 310 cycles,
       ``weight_live_cycles``); ``make regfile-ports`` times each port: in ``signoff_01`` read
       ports 3 and 7 missed setup at SS by 75.5 and 34.4 ps on the layout of ``route_02``, and
       on the layouts of ``signoff_02``, ``signoff_03`` and ``release_03`` every port passes at
       every corner in ``func`` (in ``release_03`` read 7 +47.5 ps and read 3 +56.2 ps at SS);
       the engine schedule in the plan ("Update path") gives the ports of every cycle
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
     - model checks ``det(R) = -102``, ``r12 dropped``, ``r12 dropped same as no r12``,
       ``floor 0 used as 1`` and ``r12 kept when det(R) positive``, bench ``arith_limits``
       (bins 20 and 22 at the fifth pair)
   * - DR-14
     - A two-cycle core reset between two ``cfg_clk`` edges is never seen by the
       configuration side, so the core runs on reset values while reads return the user's.
     - medium
     - The core holds its running flag low after each reset for the time that the
       Snowfinch-MCE interface specification gives ("Configuration crossing").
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
     - bench ``workload`` probe pairs (refresh length bounded from the ports),
       ``stream_errors`` (a pair with a gap in its Y window)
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
     - model checks ``rank-1 denominator positive``, ``rank-1 weights in range`` and
       ``random channels near MMSE`` (3,000 channels against floating-point MMSE), bench
       ``arith_limits``. Partly covered, because no check compares the rank-1 weights with the
       MMSE value of 32.
   * - DR-20
     - The kit's ``fakeregfile`` model ORs each write into the old word and has other ports
       than its LEF, and ``fakeram7_64x256`` ships an empty stub, so no simulation on the
       kit's models matches the macros.
     - medium
     - Each macro has its own model in ``models/`` with the LEF's pins (masked writes in the
       register files, whole-word writes in ``fakeram7_64x256``), named as the macro's model
       in the sign-off configuration.
     - sign-off ``macros`` (every model and Liberty file has the LEF's signal pins and
       directions), passed in ``signoff_01``, ``signoff_03`` and ``release_03``; every bench
       run and ``gatesim`` use these models. Their write and read behaviour is not covered,
       because the kit has no correct model to compare them with.
   * - DR-21
     - In a column of abutted slices the abstract covers the whole slice with one obstruction
       on every occupied layer (M1 to M7), so the chip's router cannot reach the configuration,
       clock, reset and scan pins on the north and south edges from outside the slice or from
       M6 above them.
     - high
     - Fixed in the column, with the slice unchanged. The chip leaves a routing channel of
       12.96 um below each slice and above the last, so the slice pitch is 259.20 um, twelve
       periods of the chip's M8 grid, and feeds every channel from the column's east side. The
       abstract cuts its M4 and M5 obstructions back around each of the 224 edge pins, each
       notch proven empty in the layout (Snowfinch-MCE integration notes, "Column").
     - ``make column-check`` places the 64 slices at that pitch and routes all 5,760 north and
       south pins to chip ports in the channels with OpenROAD's global and detailed routers on
       the abstract: no overflow, violation or open, every pin reached (views of
       ``release_03``). ``make column-check-abutted`` fails on release 1.0's abutted column,
       and ``make views-lef-notch-bad`` fails on notches wide enough to hold other wires.
   * - DR-22
     - Synthesis gives each enable one clock gate however many registers it has (2,927 on each
       engine's gate), and the tree builder hangs a six-level subtree below each: on the
       layout of release 1.1 the ``clk`` spread at SS was 91.84 ps, 84 of the tree's own pins
       were over 60 ps at TT, and hold repair needed 7,476 buffers.
     - medium
     - Fixed in the flow, with the RTL unchanged. The clock gates are cloned by placed location
       into clusters of at most 24 registers and 20 um a side, each clone drives its cluster
       without a subtree, scan is stitched cluster by cluster, the clock ports and the trunk are
       buffered, every clock driver is sized for the transition limit, and the branches are
       balanced by delay at the tree stage and again on the global router's parasitics
       (Snowfinch-MCE design plan, "Configuration and clocking").
     - ``make clock-tree`` (the spread, and since release 1.2 every tree pin at TT), ``make
       clock-tree-bad``; runs ``clock_cause_01``, ``tree_01``, ``tree_02``, ``release_06`` and
       the release run of release 1.2, ``release_07`` (SIGNOFF PASS; spread 40.39 ps at SS, no
       clock or tree pin over 60 ps at TT, 3,168 hold buffers). Not fully met: power at TT on
       the workload rose from 96.0 to 97.8 mW (the clones and the balance's delay cells), and
       the hold buffers stay well over the aim of about 1,300.
   * - DR-23
     - The ECO routed its nets in a session that held every other wire as special wiring, against
       which the detailed router keeps no corner rule, and mended the corners that this left in
       rounds of one net under an obstruction. In the register file of the rebuilt tree's layout
       the rounds did not converge: ``release_06`` failed sign-off's ``routing`` group on 11
       violations, and routing both nets of a marker (``eco_11``) or every short net around it
       (``eco_12``) together did no better.
     - high
     - Fixed in the flow. The ECO writes its database with the nets to route unwired, and a
       routing session on the whole block routes them with the detailed router's incremental
       pass and its repair passes, every other wire kept as an ordinary routed wire (Snowfinch-MCE
       design plan, "Configuration and clocking").
     - run ``eco_13`` on the development layout ``route_06``: 61 nets routed, no violation left by
       the router, sign-off's ``routing`` group passed; release run ``release_07`` (the same layout
       from an empty build folder) gave SIGNOFF PASS with ``routing`` and ``drc`` passing. The
       ECO's own tile check still reports nine markers between two nets there that sign-off does
       not (listed in the README).
   * - DR-24
     - ``clear_status`` is written while ``rst_n`` is low, and ``fft_valid`` is high outside a block at
       the first sampling edge after the release. The configuration side kept the clear across the
       core reset and sent it with the word that the release triggers, about 45 cycles later, so
       ``STATUS`` read 0x00010000 and the break was lost.
     - medium
     - The configuration side drops a pending ``clear_status`` while it does not see the core
       running, so that a clear written during a core reset never erases a later break; a break
       sampled after the release stays set (Snowfinch-MCE interface specification, "Registers"). A
       ``restart`` is still carried and acts at the first X window, where it has no effect.
     - bench ``reset_clear`` (fails on release 1.2's RTL with ``STATUS`` 0x00010000); ``bench`` and
       ``gatesim`` of ``release_08``, ``release_09`` and ``release_10``
   * - DR-25
     - The ECO buffered the far sinks of a clock net whose sinks read over 60 ps at TT. Behind a
       clock-gate clone the buffer added its delay to those sinks: 18 sinks came up to 30 ps late,
       and the ``clk`` spread at SS read 68.47 ps against the plan's 50 (``release_08``).
     - medium
     - Fixed in the flow. Behind a clock gate each far group gets a copy of the gate, driven by
       the gate's clock, enable and test enable, and gains no stage (Snowfinch-MCE design plan,
       "Configuration and clocking").
     - ``make clock-tree`` in ``release_09``: spread at SS 42.38 ps, two gate copies placed
   * - DR-26
     - The ECO split a net with a slew miss into groups and put each group's buffer at its centre.
       A group far from the driver left the long wire on the driver: a scan flop's ``QN`` drove
       104 um to such a buffer, whose input read 325.1 ps at SS against 320, and sign-off's
       ``electrical`` group failed (``release_09``).
     - high
     - Fixed in the flow. A group whose centre lies over 60 um from the driver gets its buffer
       half-way (Snowfinch-MCE design plan, "Configuration and clocking").
     - ``release_10``: the same split put the far buffer 52 um from the flop and 52 um from its
       load; sign-off ``electrical`` passed, worst slew at SS 314.2 ps at a clock gate's enable
