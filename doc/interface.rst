Snowfinch-MCE interface specification
=====================================

This document specifies what is seen at the ports and in the configuration registers of
``snowfinch_mce``, fully enough to verify the slice from. The arithmetic that produces
the output samples is specified in the Snowfinch-MCE design plan, sections
"Data path" and "Update path", and the reference model in ``model/`` implements both.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - function
   * - ``fft_valid``
     - in
     - 1
     - clk
     - west
     - input word valid
   * - ``fft_block_start``
     - in
     - 1
     - clk
     - west
     - first word of a block
   * - ``fft_pilot``
     - in
     - 1
     - clk
     - west
     - block is a pilot block (sampled with the block start)
   * - ``fft_b{0,1}_{x,y}{i,q}``
     - in
     - 8 each
     - clk
     - west
     - two bins of both polarizations, I and Q, signed
   * - ``ifft_valid``, ``ifft_block_start``, ``ifft_pilot``
     - out
     - 1 each
     - clk
     - west
     - output flags
   * - ``ifft_b{0,1}_{x,y}{i,q}``
     - out
     - 8 each
     - clk
     - west
     - combined bins
   * - ``cfg_valid``, ``cfg_data[31:0]``
     - in
     - 1, 32
     - cfg_clk
     - north
     - packet word stream
   * - ``cfg_ready``
     - out
     - 1
     - cfg_clk
     - north
     - word accepted when ``cfg_valid`` and ``cfg_ready`` are high at a rising edge
   * - ``cfg_rsp_valid``, ``cfg_rsp_data[31:0]``
     - out
     - 1, 32
     - cfg_clk
     - north
     - read response
   * - ``cfg_rsp_ready``
     - in
     - 1
     - cfg_clk
     - north
     - response taken when ``cfg_rsp_valid`` and ``cfg_rsp_ready`` are high at a rising edge
   * - ``clk``, ``cfg_clk``
     - in
     - 1 each
     -
     - south
     - core clock (941 ps) and configuration clock (4 ns), asynchronous to each other. The
       crossings' cycle counts need a ``clk`` period of at most 1.25 ``cfg_clk`` periods and a
       ``cfg_clk`` period of at most seven ``clk`` periods.
   * - ``rst_n``, ``cfg_rst_n``
     - in
     - 1 each
     -
     - south
     - core and configuration resets, active low, asynchronous assertion
   * - ``test_mode``, ``scan_en``
     - in
     - 1 each
     -
     - south
     - held low in functional use
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - 8 each
     -
     - south
     - scan chains; in functional use ``scan_out`` follows the last flop of its chain and
       carries no meaning

West pin order, from the south corner northward: ``fft_valid``, ``ifft_valid``,
``fft_block_start``, ``ifft_block_start``, ``fft_pilot``, ``ifft_pilot``, then for each
lane in the order b0 x i, b0 x q, b0 y i, b0 y q, b1 x i, b1 x q, b1 y i, b1 y q, the input
lane (bits 0 to 7) followed by the output lane (bits 0 to 7). Bin b0 is bin 2p and bin b1 is
bin 2p+1 of pair p.

Data stream
-----------

Every signal on ``fft_*`` is sampled at the rising edge of ``clk`` (the sampling edge). A
block is 32 consecutive valid cycles, the first with ``fft_block_start`` high. Cycle k of a
block (k = 0 to 31) carries pair p = k, that is, bins 2k and 2k+1 of the slice. Gaps, with
``fft_valid`` low, fall between blocks. ``fft_block_start`` and ``fft_pilot`` are looked at
only where ``fft_valid`` is high.

Block windows. A window opens at a sampling edge where ``fft_valid`` and
``fft_block_start`` are both high and no window is open. It lasts exactly 32 cycles,
offsets 0 to 31, whatever ``fft_valid`` does, and offset k is pair k. The pilot flag of a
window is ``fft_pilot`` at its opening edge. Windows are numbered from 1 after each core
reset, modulo 2^16.

Output. The word sampled at edge n is presented on ``ifft_*`` from edge n + 390 until the
next edge. ``ifft_valid`` is high exactly for the 390-cycle-delayed cycles of every window,
``ifft_block_start`` at offset 0, ``ifft_pilot`` over the window with the window's pilot flag,
and the lanes carry the combined bins. Outside windows every ``ifft_*`` output is low.

Breaking the protocol. Each break has a defined outcome and a sticky status bit.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
     - status bit
   * - ``fft_valid`` low at an offset of an open window
     - the window continues and the cycle's word is combined as it stands
     - ``gap_in_block``
   * - ``fft_valid`` and ``fft_block_start`` high inside an open window
     - ignored, the window continues
     - ``early_block_start``
   * - ``fft_valid`` high outside a window without ``fft_block_start``
     - the word is not output
     - ``valid_outside_block``
   * - a pilot window while capture is locked (other than the Y window of the pair)
     - passes as data
     - ``pilot_in_lock``
   * - an X window followed by a window that is not a pilot window
     - the X capture is discarded and the lock released. The second window is data, and the
       next pilot window counts as X.
     - ``unpaired_pilot``

Pilot pairs and weights
-----------------------

Capture states. After a core reset, capture is disabled until the core has received its
first configuration word (see "Configuration crossing"), and pilot windows pass as data
until then, with no status bit. The pair that the first word enables uses that word's stream
values. Once enabled, a pilot window that opens while capture is unlocked is an X window. It
locks capture and its 32 words are written to the pilot SRAM.
If the next window is a pilot window it is the Y window, and its words are written too. The
refresh then starts at the edge after the last Y sampling edge t0. If the next window is not
a pilot window, the X capture is discarded as above. The lock is released at the bank swap of
the refresh, so a pilot window that opens at the edge of the swap is accepted as an X window.

The polarization of a pilot window is not signalled. A core reset in the middle of an X
window leaves its Y window to be taken as an X window, which is then discarded by the data
window after it, and the slice recovers at the next pair.

Weights. Refresh r completes at t0 + 310. The first window whose opening edge n satisfies
n + 384 >= t0 + 310 uses bank r, as does every later window up to the next swap. Until the
first swap after a core reset the combined lanes are zero (flags as usual), also with
``bypass`` set. The refresh count
(register ``REFRESH_COUNT``) increments at each swap.

Configuration packets
---------------------

Words are accepted on ``cfg_*`` at rising edges of ``cfg_clk`` where ``cfg_valid`` and
``cfg_ready`` are high. A packet starts with a header word.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [31:24]
     - opcode: 0x01 write, 0x02 read
   * - [23:8]
     - reserved, must be zero
   * - [7:0]
     - register address

A write packet is the header and one data word. A read packet is the header alone, and its
response is one word on ``cfg_rsp_data``, valid from the edge that accepts the header until
the edge where ``cfg_rsp_ready`` is high. ``cfg_ready`` is low while ``cfg_rst_n`` holds the
configuration domain in reset and while ``cfg_rsp_valid`` is high, so a read while a
response waits is never accepted.

A header with another opcode or a non-zero reserved field is dropped alone, and the next
word is taken as a header (status ``bad_header``). A write to an address that is not a
writable register, or a read of an address that is not mapped, sets ``bad_address``. Such a
write is ignored and such a read returns zero.

Registers
---------

.. list-table::
   :header-rows: 1

   * - address
     - name
     - bits
     - reset
     - function
   * - 0x00
     - ``CONTROL``
     - [3:0] ``smooth_k``, [6:4] ``out_scale``, [7] ``bypass``, [8] ``restart``,
       [9] ``clear_status``
     - 0x064
     - smoothing factor 2^-k (0 to 15), output scale, weight bypass. ``restart`` and
       ``clear_status`` are commands: each write with the bit set acts once, and both read
       as zero.
   * - 0x01
     - ``NOISE_FLOOR``
     - [15:0]
     - 16
     - added to r11 and r22 in LSB^2. A value of zero is used as one.
   * - 0x02 to 0x05
     - ``PILOT_X0`` to ``PILOT_X3``
     - [31:0]
     - 0
     - X pilot symbols. Bin b uses bits [2j+1:2j] of ``PILOT_X{b div 16}``, j = b mod 16.
       Bit 2j is the sign of I and bit 2j+1 the sign of Q (0 is +1, 1 is -1).
   * - 0x06 to 0x09
     - ``PILOT_Y0`` to ``PILOT_Y3``
     - [31:0]
     - 0
     - Y pilot symbols, as for X
   * - 0x10
     - ``STATUS``
     - see below
     - 0
     - read only
   * - 0x11
     - ``REFRESH_COUNT``
     - [15:0]
     - 0
     - read only, bank swaps since the core reset
   * - 0x12
     - ``APPLIED``
     - [15:0] stream group, [31:16] output group
     - 0
     - read only, the window number at which the last received word took effect for each
       group. Until then it keeps its previous value.

Unused bits read as zero and are ignored on write.

.. list-table:: ``STATUS``
   :header-rows: 1

   * - bit
     - name
     - set by
   * - 0
     - ``gap_in_block``
     - core
   * - 1
     - ``early_block_start``
     - core
   * - 2
     - ``valid_outside_block``
     - core
   * - 3
     - ``pilot_in_lock``
     - core
   * - 4
     - ``unpaired_pilot``
     - core
   * - 8
     - ``bad_header``
     - configuration
   * - 9
     - ``bad_address``
     - configuration
   * - 16
     - ``core_configured``: the core has received a word since its last reset
     - core

Core bits, ``REFRESH_COUNT`` and ``APPLIED`` reach their registers through the status crossing
within 16 ``cfg_clk`` cycles of the ``clk`` edge that changes them (for a break, the edge that
samples it). A change made while the core holds its running flag low after a core reset counts from
the first edge after the hold, 34 ``clk`` cycles after the first ``clk`` edge that sees ``rst_n``
high. From one ``clk`` cycle and four ``cfg_clk`` cycles after ``rst_n`` falls until the
core reports again, the core's fields read zero. An earlier read may return the values from
before the reset.

Sticky bits are cleared by ``clear_status`` (configuration bits at the write, core bits when the
word reaches the core) or by the reset of the domain that sets them. A break sampled between the
write and the word's arrival may be cleared with it. One sampled in the cycle of the arrival
stays set. A ``clear_status`` is dropped if it is written during a core reset or before the
configuration side sees the core running again (up to 34 ``clk`` cycles and three ``cfg_clk``
cycles after the first ``clk`` edge that sees ``rst_n`` high), or if it is not yet sent when that
side sees the core stop. A break sampled after the release then stays set.

Configuration crossing
----------------------

A write lands in the configuration registers at the edge that accepts its data word and
marks the word dirty. Whenever the crossing is idle, the word is dirty and the core is
running (its release from reset has been seen), the configuration side sends every register,
with the command bits of all writes since the last send, as one held word, and clears dirty.
A write that lands during a transfer is sent with the next one. While the core runs, a write
reaches the core within four ``cfg_clk`` cycles of the edge that accepts its data word (at the
nominal periods). The core's release from reset marks the word dirty, so a core reset alone gets
every register back. The core holds its running flag low for 32 ``clk`` cycles after each core
reset ends, so the configuration side always sees the reset, and the word reaches the core
within 37 ``clk`` cycles and three ``cfg_clk`` cycles of the first ``clk`` edge that sees
``rst_n`` high. A configuration reset alone returns the registers to their reset values and
marks them dirty, so the defaults are sent. The first send after a configuration reset waits
eight ``cfg_clk`` cycles for the core's acknowledge to settle, so it comes at the eleventh edge,
counting the first edge that sees ``cfg_rst_n`` high as the first, and reaches the core within
three ``clk`` cycles of it.

The core keeps the received word in shadow registers, and each field takes effect at a defined
point:

.. list-table::
   :header-rows: 1

   * - group
     - fields
     - takes effect
   * - stream
     - ``smooth_k``, ``NOISE_FLOOR``, pilot symbols, ``restart``
     - at the opening edge of the next X window. The pair and its refresh use these values.
   * - output
     - ``out_scale``, ``bypass``
     - at the next window that opens at the ring output (opening edge n with n + 384 after
       the word is received)
   * - status
     - ``clear_status``
     - when received

A received ``restart`` sets a pending bit in the core that later words do not clear. At the
next X window the pending bit is cleared, the pair count returns to zero, and that pair is
the first after restart (design plan, "Update path"). Two restarts
before one X window act as one. A ``restart`` written during a core reset is sent with the word
after the release and acts at the first X window, where the pair count is already zero. A
configuration word that reaches the core less than four cycles before an X window opening, or
before a window opening at the ring output, may take effect there or at the next one.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - what it resets
     - ports while in reset
   * - ``rst_n`` low
     - every core register: windows, ring pointers and side queue (ring contents stay), the live
       bank (outputs return to zero lanes until the next swap), capture state and pair count,
       shadow registers, sticky core status, refresh count and window numbers
     - ``fft_*`` ignored, every ``ifft_*`` output low from the first ``clk`` edge after ``rst_n``
       falls
   * - ``cfg_rst_n`` low
     - configuration registers to their reset values, packet state, a waiting response,
       configuration status bits, and the configuration side of both crossings. The status
       word is kept, so the core's fields of ``STATUS``, ``REFRESH_COUNT`` and ``APPLIED`` read
       correctly from the first read.
     - ``cfg_ready`` and ``cfg_rsp_valid`` low

Each reset is asserted asynchronously and released through a two-flop synchronizer.
Counting the first rising edge that sees the reset pin high as the first, ``fft_*`` is
sampled from the third rising ``clk`` edge, and ``cfg_ready`` is high from the third
rising ``cfg_clk`` edge, so the fourth is the first that can accept a word. Each
reset may be applied while the other domain runs.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - resource
     - case
     - outcome
   * - register file entry
     - read in the cycle of a write to it
     - the old value
   * - register file entry
     - two writes in one cycle
     - the higher-numbered write port wins
   * - weight bank row
     - combiner read and engine write
     - never the same row: the combiner reads the live bank and the engines write the other.
       The swap follows the last write.
   * - pilot SRAM row
     - estimator read and capture write
     - the refresh starts after the Y window, and no pilot window is captured while locked, so
       every read finds the word of this pair
   * - delay ring macro
     - read and write in one cycle
     - never the same macro
   * - configuration registers
     - write during a transfer to the core
     - kept and sent with the next transfer
   * - configuration registers
     - write of ``smooth_k`` during a refresh
     - the refresh keeps its values, the next X window takes the new one
   * - read response
     - read header while a response waits
     - not accepted (``cfg_ready`` low)
   * - ``restart`` and a later write
     - both received before the next X window
     - the restart still acts at that window
   * - sticky core status bit
     - a break in the cycle that ``clear_status`` reaches the core
     - the bit stays set
   * - ``clear_status`` and a core reset
     - the clear written during the reset or before the configuration side sees the core running
       again, or not yet sent when it begins
     - dropped; a break sampled after the release stays set
