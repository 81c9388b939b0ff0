Snowfinch-MCE integration notes
===============================

``snowfinch_mce`` is one flat ASAP7 hard macro with eight SRAM macros inside. It abuts the FFT
and IFFT column on its west edge and takes its configuration stream on the north edge. The
ports and their protocols are specified in the Snowfinch-MCE interface specification, and the
floorplan and clocking in the Snowfinch-MCE design plan.

Views
-----

``make views`` writes the hand-off views into the flow's build folder (``pnr/views``) from the
routed database. Every view comes from the committed scripts; none is committed.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``snowfinch_mce.gds``
     - layout, streamed with the kit's layer map; the SRAM cells are empty, because the kit's
       SRAM abstracts have no layout
   * - ``snowfinch_mce.lef``
     - abstract, with VDD and VSS as M7 pins
   * - ``snowfinch_mce_slow.lib``, ``_fast.lib``, ``_typical.lib``
     - timing models at SS, FF and TT, each written in a session of its own with the clock tree
       propagated, from the functional constraints without input drivers
   * - ``snowfinch_mce_slow.spef``, ``_fast.spef``, ``_typical.spef``
     - parasitics; the kit's extraction rules hold one model, so the three files are one
       extraction
   * - ``snowfinch_mce.v``
     - netlist without taps and fill, for integration
   * - ``snowfinch_mce_physical.v``
     - netlist of every cell with its supply connections
   * - ``snowfinch_mce_func.sdc``, ``_shift.sdc``
     - constraints of both modes as read after the clock tree
   * - ``snowfinch_mce_pins.csv``
     - every signal pin with its edge, layer, centre and width, in order along each edge

The SRAM macros have a typical view only, which each timing model uses at its own corner. The
timing models list VDD and VSS as inputs without arcs.

Outline and pins
----------------

The die is 153.90 um wide and 246.24 um tall, with the origin at its south-west corner. The 134
data pins are on M4 along the west edge, the 68 configuration pins on M5 along the north edge,
and the 22 clock, reset and test pins on M5 along the south edge. The east edge has no pins.
Signals route on M1 to M7 and nothing of the block is above M7, so M8 and M9 are free for the
chip.

Column
------

The chip places 64 unchanged instances of ``snowfinch_mce`` in one column beside the FFT and
IFFT column. Every slice is placed in R0 with its west edge on the west edge of the column, and
slice n has its origin at y = 246.24 n um, the height of the die. The slices therefore abut
edge to edge in a column 153.90 um wide and 15,759.36 um tall, and each west pin repeats every
246.24 um at the same x. Along the column the data pins follow the pin order of the interface
specification once per slice, from slice 0 at the south end.

The slices share no signal with each other. ``clk`` and ``cfg_clk`` of every slice come from the
chip's two clocks, and every other port of a slice is wired at the chip level on its own.

``make column-check`` builds a netlist of that column, with both clocks shared and every other
port of each slice on a top-level port of its own. It reads the netlist with the abstract and
the three timing models from the views folder (``VIEWS_DIR``, ``build/pnr/views`` by default),
places the slices as above and reports the following items in ``build/checks/column_check.txt``.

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
   * - ``slice_overlaps``, ``slices_outside_die``, ``slice_seams_not_abutted``
     - no two slices overlap, every slice lies inside the column, and each slice starts at the
       north edge of the one below it with the same west and east edges
   * - ``west_pins_misaligned``
     - every west pin has the x of the same pin in the slice below and lies exactly 246.24 um
       above it
   * - ``west_pin_order``
     - the west pins of the whole column, sorted from the south, are the order of the interface
       specification repeated for slices 0 to 63
   * - ``setup_paths_clk``, ``setup_paths_cfg_clk``
     - ``report_checks`` finds a setup path of each clock at SS

The setup report puts the port budgets of the interface specification on the top-level ports
and keeps the top clocks ideal. OpenSTA then leaves the clock tree delay carried by each timing
model out of the slice arcs, so the reported slack shows that the column links and times, not
that the chip meets its port budgets. The check reads abstracts only, so the layout across the
seams is left to the chip's own DRC.

``make column-check-bad`` moves ``fft_valid`` 2.736 um north in a copy of the abstract, between
``ifft_valid`` and ``fft_block_start``, and expects ``west_pin_order`` to miss. On the views of
run ``route_02`` every item passes, with a worst setup slack at SS of 358.5 ps on ``clk`` and
1,341.4 ps on ``cfg_clk``.

Power
-----

VDD and VSS are vertical M7 straps 0.544 um wide, one pair every 10.8 um over the whole core.
The chip's grid is expected to cross them with horizontal M8 straps. Sign-off feeds the block
where M8 straps at a pitch of 21.6 um for each net cross the M7 straps of that net: VDD straps
centred at y = 5.4 + 21.6 n um and VSS straps at y = 16.2 + 21.6 n um. The feed points are
written by ``scripts/power_sources.tcl`` into ``signoff/power_sources.toml``. A chip grid of
another pitch needs those points written again and the drop measured again.

Fed at these points, the block's own static drop at the workload's power (95.2 mW at TT, of
which 69.2 mW are the SRAM macros) is 3.08% on VSS and 3.01% on VDD (run ``signoff_01``),
over the specification's 3% per rail. The worst points lie on the delay-ring macro
``ring_macro[1]`` and the weight macro ``bank_macro[2]``, which draw their current through
their own M4 rails and the M5 straps over them. The chip's share above M7 comes on top.

Clocks
------

``clk`` (941 ps) and ``cfg_clk`` (4.0 ns) enter on the south edge, and each has its own tree.
The timing models carry the insertion delay, so the chip's tree balances to the latency they give.

On the routed layout (run ``route_02``, extracted parasitics) ``clk`` reaches its 14,238
register and macro clock pins between 371 and 498 ps at SS (mean 412 ps) and between 228 and
307 ps at FF (mean 255 ps), and ``cfg_clk`` its 677 pins with a mean of 335 ps at SS and 219 ps
at FF (``make clock-tree``). The port registers are timed against the mean arrival of their
clock, so the port budgets of the interface specification count from the clock pin plus that
mean. The port registers of ``clk`` lie within 42 ps of that mean at SS.

Scan
----

Eight chains run from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 6 hold 1,862 flops each on
``clk``; chain 7 holds the 674 ``cfg_clk`` flops, a lockup latch and 1,187 ``clk`` flops. Every
flop inverts along its chain. In shift mode ``test_mode`` and ``scan_en`` are high and both clocks
run at 10 ns; ``rst_n`` and ``cfg_rst_n`` then act directly and must be held high. In functional
use both controls are low and ``scan_out`` carries no meaning.
