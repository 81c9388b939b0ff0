Snowfinch-MCE integration notes
===============================

``snowfinch_mce`` is one flat ASAP7 hard macro with eight SRAM macros inside. It abuts the FFT
and IFFT column on its west edge and takes its configuration stream on the north edge. The
ports and their protocols are specified in the Snowfinch-MCE interface specification, and the
floorplan and clocking in the Snowfinch-MCE design plan.

Views
-----

``make views`` writes the hand-off views into the flow's build folder (``pnr/views``) from the
routed database. Every view comes from the committed scripts, and none is committed. The
figures in these notes come from the layout of release 1.3, run ``release_10`` (commit 85c5538,
tag ``v1.3``), which gave SIGNOFF PASS, and from the views written from it, unless a run is named.
Release 1.3 has the same outline, pins and abstract rules as releases 1.1 and 1.2 (runs
``release_04`` and ``release_07``), but its own placement, clock tree and routing inside, so its
timing models, netlists and parasitics replace release 1.2's (see Clocks).

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``snowfinch_mce.gds``
     - layout, streamed with the kit's layer map; the SRAM cells are empty, because the kit's
       SRAM abstracts have no layout
   * - ``snowfinch_mce.lef``
     - abstract, with VDD and VSS as M7 pins and the M4 and M5 obstructions open at the edge
       pins (see Column)
   * - ``snowfinch_mce_slow.lib``, ``_fast.lib``, ``_typical.lib``
     - timing models at SS, FF and TT, each written in a session of its own with the clock tree
       propagated, from the functional constraints without input drivers
   * - ``snowfinch_mce_slow.spef``, ``_fast.spef``, ``_typical.spef``
     - parasitics; the kit's extraction rules hold one model, so the three files are one
       extraction
   * - ``snowfinch_mce.v``
     - netlist without taps, fill and decap, for integration
   * - ``snowfinch_mce_physical.v``
     - netlist of every cell with its supply connections
   * - ``snowfinch_mce_func.sdc``, ``_shift.sdc``
     - constraints of both modes as read after the clock tree
   * - ``snowfinch_mce_pins.csv``
     - every signal pin with its edge, layer, centre and width, in order along each edge

The SRAM macros have a typical view only, which each timing model uses at its own corner, so
every arc or delay of the SS and FF models in which an SRAM pin counts is an estimate. The
timing models list VDD and VSS as inputs without arcs.

Outline and pins
----------------

The die is 153.90 um wide and 246.24 um tall, with the origin at its south-west corner. The 134
data pins are on M4 along the west edge, the 68 configuration pins on M5 along the north edge,
and the 22 clock, reset and test pins on M5 along the south edge. The east edge has no pins.
Signals route on M1 to M7 and nothing of the block is above M7, so M8 and M9 are free for the
chip.

``flow/floorplan.tcl`` places the west pins in the order of the interface specification from
the south. It divides the core height, y = 1.08 to 245.16 um, into 134 equal slots and snaps
the middle of each slot to the nearest M4 track, so the centres do not keep one pitch.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - slot pitch
     - 244.08 / 134 = 1.8215 um
   * - centre grid
     - M4 tracks, y = 0.012 + 0.048 k um
   * - distance between adjacent centres
     - 1.824 um (38 tracks), and 1.776 um (37 tracks) at 7 of the 133 gaps
   * - first pin (``fft_valid``)
     - centre at y = 1.980 um
   * - last pin (``ifft_b1_yq[7]``)
     - centre at y = 244.236 um
   * - pin shape
     - M4, 0.24 um deep from the west edge and 0.024 um tall

The exact centre of every pin is in ``snowfinch_mce_pins.csv``.

Column
------

The chip places 64 unchanged instances of ``snowfinch_mce`` in one column beside the FFT and
IFFT column, with a routing channel 12.96 um tall below every slice and one above the last. The
slice pitch is therefore 259.20 um, twelve periods of the chip's M8 grid (21.6 um per net).
Every slice is placed in R0 with its west edge on the west edge of the column. With the column's
origin at the floor of the lowest channel, slice n has its origin at y = 12.96 + 259.20 n um, and
the column is 153.90 um wide and 64 x 259.20 + 12.96 = 16,601.76 um tall.

Channel k lies below slice k (k = 0 to 63), and channel 64 lies above slice 63. Channel k carries
the 68 north pins of slice k - 1 (the configuration port) and the 22 south pins of slice k (the
clocks, resets, test and scan pins), and the chip feeds all of them from the column's east side.
The slice's east edge has no pins, so the chip's wires reach every channel along the east side
of the column.

Channel height
~~~~~~~~~~~~~~

The channel must hold one horizontal track for each of its 90 nets and a row for the chip's
clock buffers, which drive the ``clk`` and ``cfg_clk`` pins of each slice from the channel. At
every other M4 track (0.096 um, which leaves room for the vias down from M5), the nets take
8.64 um, and four standard-cell rows of 0.27 um for the buffers and their taps take 1.08 um,
so at least 9.72 um is needed. The next height at which the pitch is a whole number of M8
periods is 12.96 um (246.24 + 12.96 = 12 x 21.6). That height is 48 standard-cell rows,
270 M4 tracks and 162 M8 tracks, so every slice also meets the chip's rows and routing tracks at
the same offset. M6, the other horizontal layer below M8, adds 202 tracks of 0.064 um.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - slice pitch
     - 259.20 um (12 periods of 21.6 um)
   * - channel height
     - 12.96 um (48 rows, 270 M4 tracks)
   * - nets of one channel
     - 90 (68 north pins of the slice below, 22 south pins of the slice above)
   * - chip's layers in the channel
     - M2 to M7, horizontal wires on M4 and M6, M5 down to the pins
   * - chip's feed
     - east side of the column, at the height of each channel

Pin positions in the column
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A west pin with centre y_pin in the slice's own frame (``snowfinch_mce_pins.csv``) lies at
y = 12.96 + 259.20 n + y_pin um in slice n, at x = 0.120 um, so the FFT and IFFT column must
present its pins at the same 259.20 um pitch. ``fft_valid`` of slice 0, for example, is at
y = 14.940 um and that of slice 1 at y = 274.140 um. ``make column-check`` writes every west pin
of the column in that frame to ``build/checks/column_west_pins.csv`` (8,576 pins). The north pins
of slice n lie at y = 259.20 (n + 1) um and its south pins at y = 12.96 + 259.20 n um, on M5 at
the x of ``snowfinch_mce_pins.csv``.

R0 is the only orientation allowed, and no slice is mirrored. Under MX the west pins of a slice
would run in the reverse order from the south (``ifft_b1_yq[7]`` first), and they would leave
the M4 tracks, because the pins sit at y = 0.012 + 0.048 k um and a mirrored pin lands 0.024 um
off that grid. MX would also swap the configuration edge with the clock edge. MY and R180 put
the data pins on the east edge.

The slices share no signal with each other. ``clk`` and ``cfg_clk`` of every slice come from the
chip's two clocks, ``test_mode`` and ``scan_en`` may be shared (see Scan), and every other port
of a slice is wired at the chip level on its own.

Abstract
~~~~~~~~

The abstract obstructs M1 to M7 over the slice. ``write_abstract_lef -bloat_occupied_layers``
writes each occupied layer as one rectangle, which also covers every edge pin on the pin's own
layer. OpenROAD's detailed router still reaches such a pin, but a router that takes an
obstruction as it is written cannot. ``flow/views_lef.tcl`` therefore cuts a notch into the M4
and M5 obstructions at each of the 224 edge pins. A notch is the pin's rectangle widened by the
layer's minimum spacing (0.024 um) on both sides and deepened by the same amount past the pin's
inner end, so it is 0.072 um wide and 0.264 um deep for a north or south pin, and it admits a wire
on the pin's own track only. Before the abstract is written, ``flow/views_lef_notches.py`` reads
every notch in the stream and fails if any shape lies there that does not touch the pin, and if
an SRAM lies there. ``make views-lef-notch-bad`` runs the same proof with notches ten spacings
wide, and it must fail. On the layout of run ``release_03`` it found 29 other shapes, and on that of
``release_07`` (release 1.2) 23.

Column check
~~~~~~~~~~~~

``make column-check`` reads the abstract and the three timing models from the views folder
(``VIEWS_DIR``, ``build/pnr/views`` by default). It builds a netlist of the column, with both
clocks shared and every other port of each slice on a top-level port of its own, places the
slices as above and reports the following items in ``build/checks/column_check.txt``.

.. list-table::
   :header-rows: 1

   * - item
     - passes when
   * - ``undefined_pins``
     - every pin of the abstract is a port of each timing model and the reverse, and every
       connection of the netlist lands on its pin after ``link_design``
   * - ``unconnected_pins``
     - every signal pin of a slice has a net, VDD and VSS are on the column's VDD and VSS nets,
       and every top-level port reaches a slice
   * - ``column_slices``
     - the column holds 64 slices
   * - ``slice_overlaps``, ``slices_outside_die``, ``slices_off_pitch``
     - no two slices overlap, every slice lies inside the column, and each slice starts exactly
       one pitch above the one below it with the same west and east edges
   * - ``pitch_off_m8_period``
     - the pitch is a whole number of periods of 21.6 um
   * - ``west_pins_misaligned``
     - every west pin has the x of the same pin in the slice below and lies exactly one pitch
       above it
   * - ``west_pin_order``
     - the west pins of the whole column, sorted from the south, are the order of the interface
       specification repeated for slices 0 to 63
   * - ``setup_paths_clk``, ``setup_paths_cfg_clk``
     - ``report_checks`` finds a setup path of each clock at SS

The setup report puts the port budgets of the interface specification on the top-level ports
and keeps the top clocks ideal. OpenSTA then leaves the clock tree delay carried by each timing
model out of the slice arcs, so the reported slack shows that the column links and times, not
that the chip meets its port budgets.

The same target then routes the chip's nets of the channels with OpenROAD's global and detailed
routers on the abstract (``scripts/checks/column_route.sh``), and reports the following items in
``build/checks/column_route.txt``. Each of the 5,760 north and south pins gets a net of its own
to a chip port on the column's east edge, on M4 at the height of its channel: the north pins of
the slice below on every other track upward from the channel's floor, the south pins of the
slice above on every other track downward from its ceiling. The clock pins get a net each too,
because the chip's clock buffers in the channel drive them. The west pins are left out, since
they abut the FFT and IFFT column. The routers may use M2 to M7.

.. list-table::
   :header-rows: 1

   * - item
     - passes when
   * - ``edge_pins_in_abstract``
     - the abstract has 90 signal pins on its north and south edges
   * - ``global_route_overflow``
     - the global router leaves no congested routing cell
   * - ``detailed_route_violations``
     - the detailed router leaves no violation
   * - ``channel_nets``
     - the column has a net for every north and south pin of every slice (5,760)
   * - ``open_nets``
     - in every net the wires join the chip port and the slice pin, read from the routed shapes
   * - ``edge_pins_reached``
     - every north and south pin of every slice, as the abstract lists them, is joined by a wire

A router run on the whole column, 16.6 mm tall, needs more memory than the 47 GB of the machine
(the global router took 7.4 GB for 16 slices and grows faster than the height), so the column is
routed in eight windows of eight channels (the last one nine), two at a time with four threads
each. Each window holds its channels and the slices on both sides of them, at their place in the
column. No net or track crosses from one channel into another, since every net runs from its
channel's east end to its pin, so the windows together route the same nets as the whole column.

On the views of the layout of run ``release_03`` with the notched abstract, every item passes:
5,760 nets and pins, no overflow, no violation and no open, in 812 s with another routing run
sharing the machine (``runs/column_01.rst``), again in run ``release_04`` in 798 s beside the
sign-off command, on the views of release 1.2 in run ``release_07`` and on those of release 1.3 in
run ``release_10``. The worst setup slack at SS is 243.3 ps on ``clk`` and 1,412.6 ps on ``cfg_clk``
in ``release_10`` (276.2 and 1,458.0 ps in ``release_07``, 332.8 and 1,406.6 ps in ``release_04``). The check reads abstracts only, so the
layout across the channel is left to the chip's own DRC.

Three targets show that the check fails where it must. ``make column-check-bad`` moves
``fft_valid`` 2.736 um north in a copy of the abstract, between ``ifft_valid`` and
``fft_block_start``, and expects ``west_pin_order`` to miss. ``make column-check-abutted`` runs
both parts on the column of release 1.0, with the slices abutted at 246.24 um, and expects
``pitch_off_m8_period``, ``global_route_overflow`` and ``edge_pins_reached`` to miss. There the
north pins of one slice and the south pins of the next lie on the same seam under the
obstruction, and the global router finds no way to them. ``make column-route-open`` removes the
wires of one routed net and expects ``open_nets`` to find it.

Power
-----

VDD and VSS are vertical M7 straps over the whole core height, and they are the block's only
supply pins. ``flow/pdn.tcl`` draws them in pairs, VSS first, with the first VSS strap centred
2.0 um east of the west core edge.

.. list-table::
   :header-rows: 1

   * - item
     - VSS
     - VDD
   * - strap width
     - 0.544 um
     - 0.544 um
   * - gap between the straps of a pair
     - 0.544 um
     - 0.544 um
   * - centre of the first strap
     - x = 3.080 um
     - x = 4.168 um
   * - pitch, straps
     - 10.8 um, 14
     - 10.8 um, 14
   * - M8 crossings, centres in the slice's own frame
     - y = 16.2 + 21.6 n um, n = 0 to 10
     - y = 5.4 + 21.6 n um, n = 0 to 11

The chip's grid must cross every M7 strap with horizontal M8 straps of the same net at the
crossings of the table, because sign-off feeds the block at exactly those points (154 on VSS and
168 on VDD). The feed points are written by ``scripts/power_sources.tcl`` into
``signoff/power_sources.toml``. The slice pitch of the column (259.20 um) is twelve periods of
21.6 um, so one uniform M8 grid over the whole column meets every slice at the same offset. With
the column's origin at the floor of the lowest channel, the chip's VDD straps on M8 are centred at
y = 18.36 + 21.6 m um and its VSS straps at y = 29.16 + 21.6 m um (m = 0, 1, 2 and so on), and
each slice then sees the crossings of the table and the feed points of ``power_sources.toml``
unchanged. In each slice pitch one VSS strap falls in the channel and feeds no slice. M9 runs vertically
like M7, so the chip's M9 straps need no alignment with the block and only feed the M8 straps.

Every crossing is joined by an array of V7 cuts. A V7 cut is 32 nm square, and the technology
LEF of the kit generates M7 to M8 arrays at a cut pitch of 0.078 um, which leaves 46 nm between
cuts against the 45 nm of the kit's layout rules. The block's own M6 to M7 arrays have an
explicit cut pitch of 0.34 by 0.08 um, because the grid generator's default packs V6 cuts 34 nm
apart. The LEF limits an M8 wire to 2.0 um in width.

Fed at these points, the block's own static drop at the workload's power at TT (97.42 mW per
instance, run ``release_10``) is 1.90% on VSS (13.3 mV) and 2.09% on VDD (14.6 mV), under the
specification's 3% per rail (1.91% and 2.08% at 97.8 mW in release 1.2, run ``release_07``). The worst points lie on the weight macros (VDD on ``bank_macro[2]``,
VSS on ``bank_macro[1]``), which draw their current through their own M4 rails and the M5 straps
over them. The first routed layout, before the M5 and M6 straps over and beside the SRAM columns
were made denser, dropped 3.08% on VSS and 3.01% on VDD (run ``signoff_01``). The SRAM macros'
power is an estimate, made of what their typical Liberty view states and the power that the
limits file assumes for each instance (``power.macro_mw``, 25 mW over the eight macros), as the
Snowfinch-MCE design plan gives under "Floorplan". On that basis the SRAMs account for 69.1 of
the 97.42 mW, and the block's power and these drops are estimates too.

Sign-off takes the feed points as ideal sources, so the block's figure covers the M7 straps and
everything below them. The drop of the chip's grid from its own supply down to the feed points
(M9, M8 and the V7 cuts) adds to it on the same rail, and the specification's 3% holds for the
sum. The block takes what its layout needs, and the chip's grid gets the rest on each rail.

.. list-table::
   :header-rows: 1

   * - rail
     - block, supply to cells (run ``release_10``, TT)
     - chip, supply to feed points
     - sum
   * - VSS
     - 1.90% (13.3 mV)
     - at most 1.09% (7.6 mV)
     - 3%
   * - VDD
     - 2.09% (14.6 mV)
     - at most 0.91% (6.3 mV)
     - 3%

The chip's share holds at the workload's power at TT with every slice of the column drawing
97.42 mW, measured at the crossings of the table, which the chip's grid must keep. The block's
figures are estimates, because the SRAM views are typical only, so the chip should keep margin
below its share. The block is judged against the whole 3% (``ir_drop_pct`` in its limits), so the
limits file does not hold this split, and the block's figure must not grow in a later release
without the chip's share being set again. Release 1.2 did: its VSS drop grew from 1.90% to 1.91%
with the power from 96.0 to 97.8 mW, so the chip's share on VSS became 1.09% (1.10% for release 1.1).
Release 1.3 did too: its VDD drop reads 2.09% (2.0861%, run ``release_10``) against release 1.2's
2.08%, although its power fell to 97.42 mW, so the chip's share on VDD is now 0.91% (0.92% for
release 1.2), while VSS stays at 1.09%.

Clocks
------

``clk`` (941 ps) and ``cfg_clk`` (4.0 ns) enter on the south edge, and each has its own tree.

The insertion delays of the finished layout of release 1.3 (run ``release_10``) are given below in
ps. The mean, latest arrival and spread over every register and macro clock pin (14,288 on ``clk``,
677 on ``cfg_clk``) come from ``make clock-tree`` on the hand-off SPEF. The port figures come from the
sign-off command's ``clocks`` group: the mean arrival to which the constraints refer the port
delays, and the largest offset of a port register's clock from that mean (134 ``clk`` and 326
``cfg_clk`` port registers in ``func``). The SRAM clock pins are among the ``clk`` pins, and their
load comes from the macros' typical view, so the ``clk`` figures are estimates. The last column
gives release 1.2's mean and sign-off mean (run ``release_07``), from which the chip's tree was
balanced until now.

.. list-table::
   :header-rows: 1

   * - clock, corner
     - mean
     - latest
     - spread
     - sign-off mean
     - port register offset (limit)
     - release 1.2 mean, sign-off mean
   * - ``clk``, SS
     - 467.2
     - 487.3
     - 41.52
     - 457.1
     - 8.1 (47.05)
     - 454.4, 444.4
   * - ``clk``, TT
     - 345.3
     - 358.1
     - 24.88
     - 338.6
     - 13.8 (47.05)
     - 336.2, 329.5
   * - ``clk``, FF
     - 275.8
     - 294.1
     - 29.45
     - 270.9
     - 17.9 (47.05)
     - 269.0, 264.1
   * - ``cfg_clk``, SS
     - 410.2
     - 428.8
     - 30.37
     - 401.0
     - 11.2 (200)
     - 481.0, 470.9
   * - ``cfg_clk``, TT
     - 305.1
     - 330.0
     - 34.75
     - 298.9
     - 10.6 (200)
     - 356.3, 349.4
   * - ``cfg_clk``, FF
     - 246.2
     - 274.7
     - 37.43
     - 241.6
     - 13.4 (200)
     - 285.6, 280.6

The port registers are timed against the sign-off mean of their clock, so the port budgets of
the interface specification count from the clock pin plus that mean. The ``clk`` spread at SS is
within the design plan's 50 ps since release 1.2. Every port register lies within the sign-off
command's port-skew limit.

What moved for the chip in release 1.3: the mean ``clk`` insertion rose by 12.8 ps at SS (9.1 ps at
TT, 6.8 ps at FF), and the mean ``cfg_clk`` insertion fell by 70.8 ps at SS (51.2 ps at TT, 39.4 ps at
FF); the sign-off means moved alike. The cause of the ``cfg_clk`` fall has not been read out of the
tree. A chip tree balanced to release 1.2's models must be balanced again to the release 1.3 models.
In release 1.2 the ``clk`` insertion had fallen by 36 ps at SS and the ``cfg_clk`` insertion risen by
123 ps against release 1.1 (Snowfinch-MCE design plan, "Configuration and clocking"). The outline,
the pins, the abstract and the scan chain lengths did not change in either release.

The timing models carry this insertion delay, so the chip's own tree takes the ``clk`` and
``cfg_clk`` pins of every slice as sinks with the latency of the model and balances them against
the chip's registers on the far side of its ports.

Reset and configuration
-----------------------

Every slice has a configuration port of its own, and each is loaded with the pilot symbols of
the 64 bins that its slice holds. Apart from the two reset synchronizers, every register with
a reset resets synchronously, so both clocks must run whenever a reset is released. A clock
may stop only while its own domain is held in reset. The chip brings a slice up in this order.

#. With ``test_mode`` and ``scan_en`` low and both clocks running, ``rst_n`` and ``cfg_rst_n``
   are asserted (low). Assertion is asynchronous.
#. ``cfg_rst_n`` is released. ``cfg_ready`` rises after the third rising ``cfg_clk`` edge, so
   the fourth edge is the first that accepts a word.
#. ``CONTROL``, ``NOISE_FLOOR``, ``PILOT_X0`` to ``PILOT_X3`` and ``PILOT_Y0`` to ``PILOT_Y3``
   are written while ``rst_n`` is still low. The configuration side keeps the writes until the
   core runs, so the first word that crosses holds all of them.
#. ``rst_n`` is released. ``fft_*`` is sampled from the third rising ``clk`` edge, so data
   blocks may flow at once, and the combined lanes stay zero until the first bank swap.
#. The core holds its running flag low for a short time after its reset ends (Snowfinch-MCE
   interface specification, "Configuration crossing"). The configuration then crosses, and
   ``core_configured`` (``STATUS`` bit 16, read with the header 0x02000010) goes high. A
   ``clear_status`` written before then may be dropped (interface specification, "Registers").
#. Only pilot pairs that open after the word has arrived are captured. Earlier pilot windows
   pass as data without a status bit, so the first refresh follows the first pilot pair that
   opens after the word, whose arrival ``core_configured`` reports.
#. A restart (after a change of channel, for example) is a write of ``CONTROL`` with
   ``restart`` (bit 8) set. The write replaces ``smooth_k``, ``out_scale`` and ``bypass`` as
   well, so it carries their current values. The restart acts at the next X window.

A core reset alone needs no writes, because the core's release sends every register again. A
configuration reset alone returns the registers to their reset values and sends those, so the
chip writes every register again at once. A pilot pair that opens before the new values arrive
is estimated with the reset pattern, and a restart written after the rewrite clears its effect
on the smoothed state.

Scan
----

Each slice has eight chains, from ``scan_in[i]`` to ``scan_out[i]``. The scan pins are on M5
along the south edge. ``scan_in[0]`` to ``scan_out[3]`` lie west of the clock, reset and test
control pins and ``scan_in[4]`` to ``scan_out[7]`` east of them, each ``scan_in[i]`` followed by
its ``scan_out[i]``. Chain 7 starts with every ``cfg_clk`` flop and passes a lockup latch
(``DLLx1``, open while ``cfg_clk`` is low) to ``clk`` flops, so every ``scan_out`` is launched
by ``clk``. Every flop inverts along its chain, so a chain of odd length returns its input
inverted.

.. list-table::
   :header-rows: 1

   * - chain
     - flops
     - clock
   * - 0
     - 1,869
     - ``clk``
   * - 1 to 6
     - 1,868 each
     - ``clk``
   * - 7
     - 674, a lockup latch, then 1,194
     - ``cfg_clk``, then ``clk``

These lengths are those of the layouts of runs ``release_03``, ``release_07`` and ``release_10``
(releases 1.2 and 1.3, whose chains are stitched cluster by cluster), whose final netlists
``scan-sim`` flushed in those runs. They follow the netlist of each build, and the stitching stage writes the
flops of every chain in order to ``scan_chains.txt`` in the flow's build folder (``build/pnr``),
which is not one of the hand-off views.

In shift mode ``test_mode`` and ``scan_en`` are high and both clocks run at 10 ns
(``constraints/shift.sdc``). ``rst_n`` and ``cfg_rst_n`` then act directly and must be held
high. ``clk`` and ``cfg_clk`` of a slice must come in phase from one shift clock, because the
constraints bound the link from the lockup latch to the first ``clk`` flop by one period and
check no hold between the two clocks, and the scan simulation runs them in phase. The shift
constraints let ``scan_in``, ``scan_en`` and ``test_mode`` change up to 2 ns after a clock edge
but not before it, and need ``scan_out`` 2 ns before the next edge, counted like the functional
budgets from the clock pin plus the mean arrival. In functional use both controls are low and
``scan_out`` carries no meaning.

``test_mode`` and ``scan_en`` can each be one chip net shared by all 64 slices. The 512 chains
can stay on top-level ports of their own, as ``make column-check`` wires them, or be joined
from slice to slice, ``scan_out[i]`` of one slice driving ``scan_in[i]`` of the next. A joined
chain is as long as its pieces together and inverts when that sum is odd. Each link between
slices sees the chip's clock skew between them, which no latch inside the block covers, so the
chip times it and adds a lockup latch or hold repair where it needs one. The timing models are
written from the functional constraints, which hold both controls at 0, so shift timing at the
chip reads the netlist with the SPEF and ``snowfinch_mce_shift.sdc``.
