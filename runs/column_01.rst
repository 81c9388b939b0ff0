Column of 64 slices routed by the chip's router
===============================================

Release 1.0 placed the 64 slices of the column edge to edge at their height, 246.24 um. The column
check passed, because it tested placement, pin order and timing links but not pin access. In that
column the north pins of one slice and the south pins of the next share a seam, and the abstract
obstructs M1 to M7 over the whole slice, so nothing tells whether the chip can wire the 68
configuration pins and the 22 clock, reset, test and scan pins of any slice. These runs route
them. Every run read the views of the layout of ``release_03`` (commit 7a1be8b); the layout was not
rebuilt or changed.

Column and channel
------------------

A channel of 12.96 um below each slice and above the last gives a pitch of 259.20 um, twelve
periods of the chip's M8 grid, 48 standard-cell rows and 270 M4 tracks. It carries 90 nets, fed
from the column's east side, and the integration notes ("Column") derive the height.
``scripts/checks/column_route.tcl`` gives every north and south pin a net to a port on the column's
east edge, on every other M4 track of its channel, and runs ``global_route`` and
``detailed_route`` on M2 to M7. ``scripts/checks/column_route.py`` then joins the routed shapes of
each net and counts the pins reached against the abstract's pin list.

The first run on the whole column was stopped by the kernel at 40 GB, and a second at 48 GB, both
inside the global router's set-up. The global router's memory grows faster than the column's
height:

=======  =============  =============
slices   die height     peak memory
=======  =============  =============
4        1,049 um       0.85 GB
8        2,087 um       2.30 GB
16       4,160 um       7.35 GB
64       16,602 um      over 48 GB
=======  =============  =============

A routing-cell grid of 2.16 um (``dbGCellGrid``) left the 16-slice figure unchanged, so the router
does not take it. The check therefore routes eight windows of eight channels (the last one nine),
each with the slices on both sides of its channels at their place in the column, two at a time at
four threads. No net or track crosses from one channel into another, so the windows route the
same nets as the column would. One window takes about 170 s and 3.5 GB.

Abstract
--------

With the abstract of ``release_03``, whose obstruction covers the pins on their own layer, the
detailed router still found an access point on every pin and routed the whole column with no
violation (656 s). It takes an obstruction over a pin of the same macro as open. A router that
reads the obstruction literally would reach no edge pin, so the abstract was changed to open a
notch at each edge pin, as wide as the pin and one minimum spacing on each side, and as deep as the
pin and one spacing more. With that abstract the detailed router stopped at the first pin:

.. code-block:: text

   [ERROR DRT-0073] No access point for slice_0/cfg_clk (snowfinch_mce).

The M5 spacing table asks 0.072 um next to a wire wider than 0.025 um, and the router takes the
obstruction as one wide wire, so a notch of one spacing holds no legal wire. The notched layers are
now written with ``DESIGNRULEWIDTH 0.024``, the layers' minimum width, and the notch proof also
fails if a shape wider than that lies within 0.072 um of a pin in the layout. None does, and none
lies within ten times that reach. The M5 straps, which end 1.06 um from the south edge, are
reported when the reach is widened sixtyfold (``make views-lef-notch-bad``).

Results
-------

=================================  ===================  ===================  ===================
item                               abstract of          notched abstract     abutted column of
                                   ``release_03``                            release 1.0
=================================  ===================  ===================  ===================
pitch, channel                     259.20, 12.96 um     259.20, 12.96 um     246.24, 0 um
global route overflow (gcells)     0                    0                    20,000 in each
                                                                             window (where the
                                                                             report stops)
detailed route violations          0                    0                    not routed
nets, open nets                    5,760, 0             5,760, 0             5,760, 5,760
pins reached (of 5,760)            5,760                5,760                0
time                               656 s                812 s                2,286 s
=================================  ===================  ===================  ===================

The 812 s and 2,286 s runs shared the machine with each other. The congestion report lists
20,000 routing cells at most, so the abutted figure is a floor. The router's own total overflow in
the window of channels 8 to 15 was 128,029. In the abutted column the ports sit
on the east edge beside each seam, and the global router spent 50 extra iterations on each window
before it stopped with congestion:

.. code-block:: text

   MISS   global_route_overflow            160000       limit max 0      congested gcells
   MISS   detailed_route_violations        -            limit max 0      not detail routed, global routing overflowed
   MISS   edge_pins_reached                0            limit 5760       slice_0/cfg_clk slice_0/cfg_data[0] slice_0/cfg_data[10]

The column part of the check fails there as well, on ``pitch_off_m8_period`` (8.64 um, 11 whole
periods). ``make column-route-open`` took the routed window of channels 0 to 7, removed the wires of
``slice_0_clk`` and found it:

.. code-block:: text

   MISS   open_nets                        1            limit max 0      slice_0_clk

The column check with routing now runs in ``make signoff`` beside the sign-off command. The
abutted run and the cut net are part of ``make checks-bad``.
