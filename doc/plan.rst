Snowfinch-MCE design plan
=========================

Snowfinch-MCE is one slice of a coherent receiver's frequency-domain equalizer. Every
``clk`` cycle it takes two frequency bins of both polarizations from the overlap-save
FFT, and returns two combined bins to the IFFT 390 cycles later. From pilot blocks it
estimates the 2x2 Jones matrix of each of its 64 bins, smooths the estimate over pilot
periods, tracks the noise covariance and computes whitened MMSE weights, which the
combiner applies to every later block. The slice is the flat hard macro
``snowfinch_mce`` in ASAP7, with a clock period of 941 ps (1.0625 GHz) at SS, 0.63 V, 100 C.

The ports, packets and registers are specified in the Snowfinch-MCE interface
specification. This document covers the units, their pipelines
and memories, the arithmetic, the floorplan and the clocking.

Block diagram
-------------

.. code-block:: text

   fft_* --> port registers --+--> delay ring (3 x 128x64, 384 cycles) --> combiner --> output registers --> ifft_*
                              |                                              ^
                              +--> pilot capture (64x64) --> LS estimator    | weight banks (3 x 64x64)
                                         |                       |           |
                                   refresh control        smoothing (64x256) |
                                                                 |           |
                                                        update engines (N) --+-- weight writer
                                                           register file

   cfg_* --> packet decoder --> configuration registers ==crossing==> core shadow registers
                         status <==crossing== core status

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - memory
     - clock gate
   * - reset synchronizers
     - ``mce_reset_sync``
     -
     -
   * - port registers, block windows
     - ``mce_block_tracker``
     -
     -
   * - delay ring and side queue
     - ``mce_delay_ring``
     - 3 x ``fakeregfile_128x64``
     -
   * - combiner and output registers
     - ``mce_combiner``
     -
     - pipeline, when no window is in flight
   * - weight banks
     - ``mce_weight_banks``
     - 3 x ``fakeregfile_64x64``
     -
   * - pilot capture and lock
     - ``mce_pilot_capture``
     - 1 x ``fakeregfile_64x64``
     -
   * - refresh control and bank swap
     - ``mce_refresh_control``
     -
     -
   * - LS estimator
     - ``mce_ls_estimator``
     -
     - during a refresh
   * - smoothing and noise covariance
     - ``mce_smoothing``
     - 1 x ``fakeram7_64x256``
     - during a refresh
   * - update engines
     - ``mce_engine`` (N copies), ``mce_reciprocal``
     -
     - during a refresh
   * - register file
     - ``mce_regfile``
     -
     - each write port
   * - weight writer
     - ``mce_weight_writer``
     -
     -
   * - configuration decoder and registers
     - ``mce_cfg_decoder``
     -
     - register writes
   * - configuration crossing, configuration side
     - ``mce_cfg_crossing``
     -
     -
   * - core configuration, shadow and status
     - ``mce_core_config``
     -
     - shadow registers
   * - SRAM, clock gate and synchronizer wrappers
     - ``mce_sram_rf64x64``, ``mce_sram_rf128x64``, ``mce_sram_sp64x256``,
       ``mce_clock_gate``, ``mce_sync``
     -
     -

Every flip-flop has a synchronous reset or none. The reset synchronizers are the only
flops with asynchronous assertion. The sizing parameter ``ENGINES`` (N) is 2.

Number formats
--------------

All arithmetic is on two's-complement integers. The operations below are used
throughout, and the reference model implements exactly these.

.. list-table::
   :header-rows: 1

   * - operation
     - definition
   * - ``rne(x, s)``
     - x / 2^s rounded to the nearest integer, ties to the even integer. For s <= 0 it is
       x * 2^-s exactly.
   * - ``sat(x, n)``
     - x clamped to the signed n-bit range [-2^(n-1), 2^(n-1)-1]
   * - ``usat(x, n)``
     - x clamped to [0, 2^n - 1]
   * - ``bitlen(v)``
     - for v >= 0, the number of bits of v (bitlen(0) = 0)
   * - ``mag(x)``
     - x for x >= 0, otherwise -x-1 (the bitwise complement)
   * - ``norm(list, n)``
     - the shift e = max(0, bitlen(max of mag over the list) - (n-1)), so that every
       x / 2^e fits n signed bits before rounding

A complex value is a pair (re, im) and every rounding or saturation applies to each part
separately. conj(a) negates the imaginary part.

Word layouts
------------

Data word (port, delay ring and pilot SRAM), 64 bits. Lane ``b{B}_{P}{C}`` occupies bits
[8k+7:8k] with k = 4B + 2P + C, P = 0 for x and 1 for y, C = 0 for I and 1 for Q.

Weight row, 192 bits over the three weight macros (bits [63:0] in macro 0, [127:64] in
macro 1, [191:128] in macro 2). Bin 0 of the pair (bin 2p) occupies [79:0] and bin 1
(bin 2p+1) occupies [159:80]. Bits [191:160] are never written and never read. Within the
80 bits of one bin, w11, w12, w21 and w22 follow from the least significant end, each 20 bits
with the real part in the lower 10 bits. The row address is 32 x bank + pair.

Smoothing word, 256 bits at address = bin (0 to 63):

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - format
   * - [127:0]
     - smoothed H, entries h11, h12, h21, h22 from bit 0, each 32 bits (re in the lower 16)
     - signed Q8.8, in input LSB
   * - [143:128]
     - r11
     - unsigned 16 bits, LSB^2
   * - [159:144]
     - r22
     - unsigned 16 bits
   * - [175:160]
     - Re r12
     - signed 16 bits
   * - [191:176]
     - Im r12
     - signed 16 bits
   * - [255:192]
     - last raw H, entries h11, h12, h21, h22 from bit 192, each 16 bits (re in the lower 8)
     - signed 8 bits, input LSB

Data path
---------

.. list-table::
   :header-rows: 1

   * - stage
     - cycles
     - contents
   * - port registers
     - 1
     - every west input registered next to its pin
   * - delay ring
     - 384
     - three ``fakeregfile_128x64``. The word sampled at edge n is written at edge n+1 into
       macro (n+1) mod 3, address ((n+1) div 3) mod 128, and read 383 edges later. The read
       of each cycle goes to the macro that the write of that cycle does not use.
   * - combiner
     - 4
     - weight row read, 8x10 products, sums, rounding and saturation
   * - output registers
     - 1
     - every west output driven by a flop next to its pin

A bin sampled at edge n therefore appears on ``ifft_*`` from edge n + 390, two cycles inside
the limit of 392. Every cycle is written into the ring, valid or not. Block windows travel
beside the ring as events in a 16-entry side queue (stamp of the opening cycle mod 512 and
the pilot flag). A window opens at most once every 32 cycles, so at most 12 events are in
flight and the queue never fills.

Combiner. For each bin and each output polarization i, with received y = (y_x, y_y) and
the weight row of the live bank::

   acc_i = w_i1 * y_x + w_i2 * y_y                      (complex, 20-bit parts)
   out_i = sat(rne(acc_i, 13 - scale), 8)

where scale is the output scale field (0 to 7). With bypass set, out = y. Until the first
bank swap after a core reset the output words are zero, with correct flags, whether bypass is
set or not. Outside a
window the output word and flags are zero.

Update path
-----------

A refresh runs once per accepted pilot pair. It starts at the edge after the one that
samples the last bin of the Y pilot block (edge t0 + 1, where t0 is that sampling edge),
so every pilot word has been written before it is read and a broken pair can be cancelled
before any state changes. The refresh writes all 64 bins into the bank that is not live.

LS estimator. For bin b of pair p = b div 2 the estimator reads the X row p and the Y row p
of the pilot SRAM. With the pilot symbol bits (s_i, s_q) of that bin and block
(sign +1 for bit 0, -1 for bit 1) and the received lane value r = (r_i, r_q)::

   ls(r, s) = ( sat(rne(r_i*s_i + r_q*s_q, 1), 8),  sat(rne(r_q*s_i - r_i*s_q, 1), 8) )
   raw11 = ls(X block, x lane, X symbol)      raw21 = ls(X block, y lane, X symbol)
   raw12 = ls(Y block, x lane, Y symbol)      raw22 = ls(Y block, y lane, Y symbol)

This is r * conj(p) / |p|^2 for the symbol p = s_i + j s_q, so H maps a transmitted symbol
with components of +-1 onto the received lanes.

Smoothing and noise covariance. Each bin's word is read, updated and written back (two
SRAM cycles per bin). With the pair count c since the last core reset or restart
(c = 1 for the first accepted pair), the raw estimate h (8-bit parts), the stored raw estimate
h_old, the stored smoothed value H_s (Q8.8) and the stored R, and the k in use::

   c = 1:  H_s = h * 256,   R = 0,                    raw = h
   c = 2:  H_s = h * 256,   R = S,                    raw = h
   c >= 3: H_s = H_s + rne(h*256 - H_s, k)  (each part, then sat 16)
           R   = R + rne(S - R, k)          (r11, r22 by usat 16; r12 parts by sat 16)
           raw = h

with e = h - h_old (9-bit parts) and the sample covariance over both columns j::

   S11 = usat(|e_1j|^2 summed over j, 16)    S22 = usat(|e_2j|^2 summed over j, 16)
   S12 = sat(e_1j * conj(e_2j) summed over j, 16)   (each part)

The noise floor is not stored. It is added to the diagonal when the engines read R, so R
after the first pair is the floor alone.

Update engines. Each engine takes one bin every 8 cycles. Its inputs are H_s, R and the
floor f of the refresh (f = 0 is used as 1). The engine computes the weights in five steps,
all exactly as written::

   E1  h_ij = sat(rne(H_s_ij, 4), 12)                              (Q8.4, 12-bit parts)
       a = min(r11 + f, 65535)      d = min(r22 + f, 65535)
       q = a*d - (Re r12)^2 - (Im r12)^2
       if q > 0:  b = r12, D = q      else:  b = 0, D = a*d

   E2  C = H^H adj(R), with adj(R) = [[d, -b], [-conj(b), a]]:
       C11 = conj(h11)*d - conj(h21)*conj(b)     C12 = -conj(h11)*b + conj(h21)*a
       C21 = conj(h12)*d - conj(h22)*conj(b)     C22 = -conj(h12)*b + conj(h22)*a
       eC = norm(all eight parts of C, 12)
       Cq = sat(rne(C, eC), 12)

   E3  dH = h11*h22 - h12*h21                                      (complex, exact)
       eD = norm([Re dH, Im dH], 12)
       dq = sat(rne(dH, eD), 12)
       N = conj(dq) * adj(H) * 2^eD + Cq * 2^(8 + eC), with adj(H) = [[h22, -h12], [-h21, h11]]
       eN = norm(all eight parts of N, 12)
       Nq = sat(rne(N, eN), 12)

   E4  t = max(0, Re(Cq11*h11 + Cq12*h21 + Cq21*h12 + Cq22*h22))
       sigma = rne((Re dq)^2 + (Im dq)^2, 4 - 2*eD) + t * 2^(eC + 4) + 4096 * D
       l = bitlen(sigma)
       m = floor(sigma * 2^(16 - l))         (m in [2^15, 2^16), truncating)
       r = min(65535, floor(2^31 / m))       (the 16-bit reciprocal)

   E5  sh = 2 + l - eN
       W_ij = sat(rne(Nq_ij * r, sh), 10)                            (each part)

The steps compute W = (H^H R^-1 H + I)^-1 H^H R^-1 = adj(B) C / det(B), with
C = H^H adj(R) and B = C H + det(R) I. For a 2x2 matrix adj(B) C and det(B) share the factor
det(R), and dividing it out gives

   W = (conj(det H) adj(H) + C) / (|det H|^2 + tr(C H) + det(R))

which the engine evaluates. Every term of the denominator is non-negative and det(R) is at
least one, so the reciprocal never sees zero or a negative value, whatever rounding does.
The numerator has no cancelling terms either. Forming adj(B) C from a 12-bit B instead
cancels to zero for a rank-1 channel, because the part of B that carries the noise is below
its last bit. The integers above carry 4096 times the true numerator and denominator (H in
Q8.4 and R in LSB^2). Where the floor leaves R not positive definite (an effect of integer
smoothing), r12 is dropped for that bin's refresh. The weights are scaled by 2^13 against
input LSB, so for H = 64 I in input LSB and the default floor W is 128 I, and an output scale
of 6 returns a symbol with components of +-1 at 64 LSB.

Register file. ``mce_regfile`` holds 32 entries of one complex 12-bit value (24 bits) with
eight registered read ports and four write ports. Any port reaches any entry. It holds Cq
and Nq of the bins in flight (8 writes per bin), and the engines read Cq back for N and t and
Nq for W (12 reads per bin). A read in
the cycle of a write to the same entry returns the old value, and two writes to one entry
in one cycle leave the value of the higher-numbered port. Engine e owns write ports 2e and
2e+1 and read ports 4e to 4e+3 in every cycle, and uses entries 16e to 16e+15 (two sets of
eight, alternating by bin, for C and Nq). The per-cycle use is in the engine schedule
below.

.. include:: engine_schedule.rst

Weight writer. An engine's W for bin b is written into row 32 x (not live bank) + b div 2,
through the bit mask of its half of the row. Engine 0 writes bins 2p and engine 1 bins
2p+1, in disjoint cycles, so the shared write port of each weight macro never sees two
writes in one cycle.

Refresh length and bank swap. The refresh is complete at edge t0 + L with L = 310, a fixed
count. Every weight write of the refresh has happened by then. The combiner takes the new
bank at the first window whose opening cycle n satisfies n + 384 >= t0 + L, that is, the first
window that leaves the ring at or after completion. With the pilot blocks back to back the X
window opened at t0 - 63 and leaves the ring at t0 + 321, so the pilot pair and every later
block use the new weights, and the block before the pair does not.

Refresh budget (N = 2). 64 bins at 4 cycles a bin is 256 cycles of engine issue.

.. list-table::
   :header-rows: 1

   * - step
     - edge
   * - last Y word sampled
     - t0
   * - pilot reads of bin b (X row, then Y row)
     - t0 + 1 + 4b, t0 + 2 + 4b
   * - smoothing read of bin b
     - t0 + 2 + 4b
   * - engine takes bin b
     - t0 + 13 + 4b
   * - weight write of bin b (engine depth 40)
     - t0 + 53 + 4b
   * - last weight write (bin 63)
     - t0 + 305
   * - refresh complete, L
     - t0 + 310
   * - limit
     - t0 + 320

The last write lands 5 cycles before the fixed refresh length, and L leaves 10 cycles
against the limit.

Size and engine count
---------------------

The first synthesis of the full RTL (two engines) gave 105,758 cells (run ``place_01_first_rtl``),
against the plan's estimate of 47,500 logic cells. The estimate undercounted the engines most: one
engine needs about 70 multiplications per bin in 8 cycles, so about ten 12 x 17 multipliers with
their registers, and a hierarchical synthesis of the same RTL, kept in that run's record,
counted 59,819 cells for the two engines against 16,000 estimated. ``ENGINES`` is therefore 2,
the smallest count the refresh rate allows; 3 would move the slice further from its planned
size. The pipelining that closed placement timing added registers, and the run
``place_04_engine_stages`` (RTL commit e07ee64) has:

.. list-table::
   :header-rows: 1

   * - item
     - count
   * - synthesized cells
     - 125,393
   * - placed standard cells
     - 133,727
   * - of which flops, clock gates
     - 14,899, 76
   * - of which buffers, inverters
     - 11,279, 10,013
   * - of which taps, ties
     - 5,646, 1,132
   * - register file (kept as a module through synthesis)
     - 9,208
   * - cell area, macro area
     - 16,771 um2, 3,335 um2

Run ``place_05_constants_into_regfile`` placed the same RTL with the register file's constant
address bits pushed into it during synthesis, which took the register file from 9,208 to 3,838
cells and the placed count to 128,777, about 2.6 times the statement of work's figure of about
50,000 cells, which was an estimate. The specification's ceiling of 100,000 cells bounds the
synthesized logic (150,000 with the size check's allowance for buffers and ties). In run
``release_10`` synthesis gives 126,175 cells, of which the size check counts 118,258 without
buffers and ties, and the finished layout holds 128,273 placed cells.

Floorplan
---------

The macro is a rectangle 1.6 times as tall as wide, 153.90 x 246.24 um, with a core of
151.74 x 244.08 um inside a 1.08 um margin. The outline was derived from the synthesized netlist
of the frozen RTL (commit 13362f4) at 50% starting utilization of cells and macros: with A the
cell and macro area, the core (w - 2m) x (1.6 w - 2m) must hold A / 0.5, and the die width w is
rounded up to a 1.35 um step, which puts both edges on the site and row grids. That synthesis
gave 14,929 um2 of cells (after synthesis buffers are removed) and 3,335 um2 of macros (run
``place_09_scan_repair``, as compared in ``place_11_fast_mul``). The outline is now fixed in
``flow/floorplan.tcl`` (the specification's die-area goal), and the stage stops if a netlist needs
more than 55% of the core at the start. The RTL changes of the wide adds and of the multiplies
(see RTL freeze) give 15,585 and 16,431 um2 of synthesized cells (runs ``place_10_fast_add`` and
``place_11_fast_mul``), and no run record gives their utilization at the start. Scan, the clock
trees and repair then raise the utilization, which the run records give for each stage. On the
finished layout of run ``release_10`` cells and macros fill 57.79% of the core
(``make layout-figures``).

The floorplan follows the data flow from the west edge, where the FFT and IFFT column abuts.

.. list-table::
   :header-rows: 1

   * - region (west to east)
     - width
     - contents
   * - data strip
     - 20 um
     - port registers, block windows and the combiner, bin 0 lanes in the south half and bin 1
       in the north half, as the pins run
   * - column W1
     - 8.36 um and halos
     - the three delay macros stacked at mid-height (101 um), pins facing west
   * - channel
     - 7 um
     - weight read registers, write staging, pilot write register
   * - column W2
     - 8.36 um and halos
     - the three weight macros and the pilot macro above them (112 um), pins facing west
   * - update region
     - the rest, 99.9 um (run ``place_05_constants_into_regfile``)
     - ``fakeram7_64x256`` in the north-east corner with its pins facing west, the
       estimator and smoothing unit beside it, the engines and register file, and the
       configuration decoder at the north edge

Every macro has R0 orientation, which puts its pins on its west edge. Rows are cut around each
macro with a halo, and a soft blockage 2 um wide in front of each column's pin edge keeps
cells out of its pin channel. The 134 west pins are on M4 at an even pitch over the core
height, in the order of the interface specification. The 68 configuration pins are on M5
along the north edge, and clocks, resets and scan along the south edge with ``clk`` and
``cfg_clk`` near the middle. The east edge has no pins. Signals route on M1 to M7.

Power grid. Rails on M1 and M2 follow the rows, a mesh of M5 and M6 at a 5.4 um pitch covers
the core, and M7 straps 0.544 um wide at a 10.8 um pitch are the block's supply pins, where
the chip's M8 straps connect. The V6 cut arrays get an explicit pitch of 0.34 um, because the
grid generator's default packs them below the layout rules' spacing.

The SRAM power is an estimate. Sign-off counts what the macros' typical Liberty view states (clock
and pin energies) and adds the limits file's assumed power to each instance (``power.macro_mw``: 3
mW for each register file and 4 mW for ``fakeram7_64x256``, 25 mW over the eight macros), so every
power and IR-drop figure of the block is an estimate. On that basis the SRAMs draw most of the
block's current through horizontal M4 rails (on the first routed layout 69.2 of 95.2 mW at TT on
the workload, run ``signoff_01``, about 99 mA at 0.7 V, so 12 mA a macro on average). The core's M5
pairs cross an 8.36 um wide register-file macro only once or twice, so a macro's rails reached M5
at 44 to 88 cuts a net, and the drop peaked there (3.08% on VSS at ``ring_macro[1]``, 3.01% on VDD
at ``bank_macro[2]``, against a limit of 3%, run ``signoff_01``). The macro grid therefore has its
own M5 pairs (0.12 um wide) at a quarter of the core pitch, 1.35 um, which replace the core's M5
over each macro and tie down to every M4 rail and up to the core's M6. On a delay-ring macro that
gives six pairs and 246 cuts a net instead of one or two pairs, which divides the share of the drop
in the rail-to-M5 path by about five. The aim is 2.7% or less on each rail. On the finished layout
of run ``release_10`` the drop is 1.90% on VSS (at ``bank_macro[1]``) and 2.09% on VDD (at
``bank_macro[2]``), with the SRAMs at an estimated 69.11 of 97.42 mW at TT on the workload. The macro
grid has no halo above and below the macros, because the macros of a column abut and overlapping
macro grids cut each other's M5 short of the end rails. The power-grid stage counts the M4 to M5
cuts on every M4 rail of every macro and stops if a rail has fewer than three (six on every
register-file rail and 25 on the state macro's).

Configuration and clocking
--------------------------

The configuration domain (``cfg_clk``, 250 MHz) decodes packets, keeps the configuration
registers and sends them to the core as one held word with a toggle handshake. The core
keeps the received word in shadow registers and applies each field at a defined point in the
stream (see the interface specification). Status returns the same way. The crossing in each
direction is a qualified crossing: a two-flop synchronizer on the request (or acknowledge)
toggle, and data registers that are loaded only while the held word is stable.

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - domain
   * - ``clk``
     - 941 ps (func), 10 ns (shift)
     - everything but the configuration decoder and registers
   * - ``cfg_clk``
     - 4.0 ns (func), 10 ns (shift)
     - configuration decoder, registers, configuration side of both crossings

Clock gates are ``ICGx1_ASAP7_75t_R`` behind ``mce_clock_gate`` in the netlist; the flow clones
them by location and sizes the clones up to ``ICGx5_ASAP7_75t_R`` (below). Their test enable is
``test_mode | scan_en``, and every enable includes its domain's reset, so a reset reaches
gated registers. Each synchronized reset lasts at least two cycles of its clock. In
``test_mode`` the reset synchronizers pass ``rst_n`` and ``cfg_rst_n`` straight through.

Clock tree. The stock builder's tree below the netlist's 76 clock gates (release 1.1) left a ``clk``
spread at SS of 91.84 ps over every register and SRAM clock pin, 84 of its own pins over 60 ps at TT
and 7,476 hold buffers. Read group by group on that layout (run ``clock_cause_01``), the spread was
set by two SRAM clock pins 46 ps either side of the groups' centres, and among the registers by
engine 1's clock gate alone, whose 2,927 registers hung on a six-level subtree with level-5 nets of
up to 20 leaf buffers over 44 x 89 um (72.9 ps inside that one group). The tree therefore changes
the structure below the clock gates, not the balance between them:

- Clock gates by location (``flow/clock_gate_clones.tcl``, at global placement, before scan stitching).
  The registers of each clock gate are split at the median of the longer side of their box until each
  part has at most 24 registers and a box of at most 20 um a side; each part gets a clone of the gate
  (same master, clock, enable and test enable) placed at its centre. The 76 gates became 789. The bounds
  are what one driver can clock within the 60 ps limit with a short net: 24 clock pins of about 0.5 fF
  and the wire of a 20 x 20 um box load an ``ICGx3`` to ``ICGx5`` to about 25 fF, and the spread inside
  a cluster came out at most 5 ps on placement estimates (``cts_04``). The enables now fan out to the
  clones; placement repair buffers them like any other net.
- No subtree below a clone. The tree builder builds only the port nets' trees (``-clk_nets {clk
  cfg_clk}``), with the clones and the ungated registers as its sinks, and each clone drives its cluster
  itself. With a builder's subtree below every clone (``cts_04`` to ``cts_10``) the clock network read
  27.8 mW against 18.4 mW for release 1.1's tree on the same default-activity estimate; without it 17.0
  mW and 360 tree buffers against 2,759 (``cts_11``).
- The trunk. Each clock port drives a ``BUFx16f`` at its pin (the port net ran 94 to 122 um to the
  tree's root and read 76 to 102 ps at TT), and a clock net of one or two loads whose far load lies more
  than 50 um away gets ``n - 1`` repeaters for ``n`` equal segments. A general repair of long clock
  wires was tried and dropped: it also buffered branch nets and left the registers 139 ps apart ahead
  of the balance (``cts_06``).
- Sizing for the transition limit. Every driver of a clock net (tree buffer or clone) is sized up one
  step of its family while a pin of its net is over 58 ps at SS, in up to eight rounds; a buffer at the
  top of its family has its loads split by location between it and a copy. The flow loads no TT view,
  so the SS limit is taken at the TT one: a transition that the wire sets is about the same at both
  corners. Sizing runs before the balance, again after it (with the balance run once more, without
  moves, since a split moves branches by up to 30 ps), and once after the tree stage's repairs. Global
  routing sizes and splits again on its own parasitics, one round between incremental routes, ahead of
  its balance: an upper net that the tree stage had split (a ``BUFx24`` with three loads over 55 x 83
  um) read 16 fF on placement estimates and 25.6 fF and 77.6 ps at TT on the global routes
  (``grt_11``).
- Balance by delay (``flow/clock_balance.tcl``), as before: branches are the clones' clock pins, the
  ungated leaves and the SRAM clock buffers; the target is the centre that 95% of the branches reach;
  a late branch moves once to an earlier net of its domain, an early one gets ``BUFx2`` delay cells.
  The delay cells go as high in the tree as the branches allow: a tree buffer's input needs the least
  delay that any branch below it needs, and each round puts its cells at the highest inputs whose need
  exceeds the tolerance. Put at each branch instead, as in ``route_05``, they came to 4,567 cells in
  chains of four to six under each leaf buffer, mostly equal under one net, and took 7.1 of that
  layout's 13.3 mW of clock network; hoisted, the tree stage made 891 in place of 4,001 for the same
  spread (``cts_12``, ``runs/tree_02.rst``). The SRAM branches are aimed 10 ps ahead of the target:
  the lead eases the SRAM inputs' 50 ps of hold and gives the read paths time, and it counts in the
  spread.
- Balance again at global routing. On the global router's parasitics the registers came 13 ps further
  apart than on placement estimates (``cts_08`` to ``grt_08``: 37.3 to 50.8 ps), so the global-routing
  stage balances the branches again with delay cells, routing the new nets between rounds (``grt_10``:
  37.4 to 26.0 ps among the registers).
- Clock wires on the layers they are estimated on. The tree is built and balanced with clock wires
  estimated on M5 (``set_wire_rc -clock -layer M5``), and global routing puts the clock nets on M4 to
  M7, whose resistance is near M5's; on M2 and M3 the far leaves of a long clock net came late
  (``grt_05_clock_layers``). Every stage that routes clock nets sets the same layers: detailed
  routing, the ECO's incremental global route and its routing session, and the route report. The
  column check routes the chip's stubs to the slices' clock pins as plain signal nets, since they
  belong to the chip's own tree. The global router applies the clock layers only to the tree's own
  nets, those that drive no flop, latch, clock gate or SRAM clock pin. The nets that do (1,503 register
  nets against 925 tree nets) are routed on M2 to M7 like signal nets, and 73% of their guide length
  lies on M2 and M3, against 16% for the tree nets, whose guides there are only the via stacks up from
  their pins (``make clock-guides``, ``runs/release_09.rst``). The detailed router follows the guides,
  so 62.0% of the routed clock wire lies on M2 and M3 (``release_10``). The
  register nets are the tree's last and shortest wires; the global-routing stage balances the branches
  again on the global router's parasitics of those wires, and the spread and the transitions are
  measured on the extracted final layout, so both include them. Holding the register nets to M4 and
  above as well has not been tried.
- No trunk or H-tree of the project's own and no non-default rule beyond the builder's: with the
  clones as sinks, the builder's H-tree on the port nets and the balance gave the spread, and the upper
  tree's pins were brought under the limit by the trunk repeaters and the sizing.

Hold at its cause. The tree stage repairs hold to the SDC's 8 ps of uncertainty alone, and global
routing to 8 ps over it: 6 ps for the chip's flat timing and 2 ps for detailed routing (in
``grt_03`` detailed routing moved the worst hold at FF by -1.0 ps). Margins of 12 ps at both stages
cost buffers: in ``grt_06`` and ``grt_07`` the second alone took back the saving of the clones
(3,887 and 3,891 buffers in the two stages, 685 of them on shift links). The ECO's useful skew keeps
a delayed flop's clock within 42 ps of the earliest ``clk`` pin, 8 ps inside the plan's 50 ps for
the new nets' missing parasitics and the derate.

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - reason
   * - ``clk`` spread at SS, register and SRAM clock pins
     - 50 ps or less
     - the spread adds to every path between groups and to the hold repair
   * - clock transition at TT, every register, latch, clock-gate and macro clock pin, and every pin
       of the tree's buffers and clock gates
     - 60 ps or less
     - the specification's limit on clock pins; the tree's own pins are held to it as well, so that
       the tree's slews do not depend on a corner's margin
   * - mean ``clk`` insertion at SS
     - reported, against 490 ps in release 1.1
     - the port timing follows the built tree
   * - hold buffers, all stages
     - at most 3,738 (half of release 1.1's 7,476), against the aim of about 1,300
     - a buffer costs area and power and is repaired on estimates

``make clock-tree`` reports the spread and insertion of both clocks at every corner, judges the
``clk`` spread at SS, and counts the clock pins and the tree's own buffer and
clock-gate pins over 60 ps at TT, reading each pin's slew at the typical corner alone. ``make
clock-tree-bad`` must fail on a tree whose most loaded clock buffer is the weakest one. ``make
clock-report`` (``flow/report_clock.tcl``) gives each clock domain's sinks, box, own spread and
centre, the levels below it, the slow tree pins by net, the hold buffers by what they feed and each
instance's kind, from which ``scripts/reports/power_split.py`` splits the sign-off command's power.

Results. On the layout of release 1.3, release run ``release_10`` (commit 85c5538, SIGNOFF PASS),
``make clock-tree`` on the hand-off SPEF gives a ``clk`` spread at SS of 41.52 ps, a mean insertion
of 467.2 ps, no clock pin and no tree pin over 60 ps at TT (the worst clock pin 59.1 ps, the worst
tree pin 53.1 ps), and a ``cfg_clk`` spread of 30.37 ps with a mean of 410.2 ps at SS. Hold repair
added 2,941 buffers: 1,955 at the tree stage, 949 at global routing and 37 in the ECO, within the
target but well over the aim of about 1,300. Power at TT on the workload is 97.42 mW against
release 1.1's 96.0 mW, so the aim of less power is missed (``runs/release_10.rst``). On the layout of
``release_07`` the clones took 1.82 mW where release 1.1's 76 gates took 0.03 mW, and the balance's
1,208 delay cells took 2.27 mW (``runs/release_07.rst``). Three trees were
tried for the clock network's power: a builder's subtree below every clone (``cts_04`` to ``cts_10``,
27.8 mW of clock network on the default-activity estimate), no subtree below the clones (``cts_11``,
17.0 mW on that estimate; 102.5 mW on the workload with the delay cells at each branch, ``route_05``),
and the delay cells hoisted up the tree (``tree_02``, 97.8 mW). What would lower it further is fewer
clones (a coarser cluster bound, against the spread inside a cluster) and fewer delay cells (branches
equal by construction rather than by padding); neither has been tried.

The block is one flat level with no hardened partition inside it, so the flat timing that a
hierarchy would need is the sign-off command's own timing of the whole block: both modes at
SS, TT and FF, on parasitics extracted from the final layout. The hand-off timing models are
written from the same layout, one corner to a session, for the chip's own flat or
hierarchical timing.

Scan is full scan in eight chains. Before placement every ``DFFHQN`` flop becomes the
``SDFH`` flop of the same drive (``flow/scan_swap.tcl``). The kit's scan flops have only a
``QN`` output, so the value inverts at every flop along a chain. The four flops of the two
reset synchronizers have an asynchronous set and no scan twin, and stay out of the chains.
After global placement, and after the clock gates are cloned by location, ``flow/scan_stitch.tcl``
orders the ``clk`` flops group by group, and each group by location in a serpentine through 4 um
strips. A group is one clone's cluster (at most 24 flops within 20 um a side),
and the 834 ungated flops are split into clusters of the same bounds (94 of them), so that a group
is what one driver clocks. The groups follow a serpentine over their centres through 30 um strips,
and each chain is a consecutive piece of that order. Consecutive flops then share one small clock
net, so a shift link sees the few picoseconds inside a cluster, and only the link from one cluster
to the next sees the balance between branches (on the first routed layout the chains ran in
location bands across all groups, and hold repair added 12,945 buffers in run ``cts_02``, most of
them on shift links). The ``cfg_clk`` flops follow a
serpentine of their own. The flop list is written to ``scan_chains.txt`` in the flow's build
folder.

.. list-table::
   :header-rows: 1

   * - chain
     - flops
     - contents
   * - 0
     - 1,869
     - ``clk`` flops, the first piece of the group order
   * - 1 to 6
     - 1,868 each
     - ``clk`` flops, consecutive pieces of the group order
   * - 7
     - 1,868
     - the 674 ``cfg_clk`` flops, a lockup latch, then the last ``clk`` flops of the order

The lockup latch (``DLLx1``, open while ``cfg_clk`` is low) holds the last ``cfg_clk``
flop's value over the ``clk`` edge. Chain 7 ends on a ``clk`` flop, because functional mode
times ``scan_out`` against ``clk``. No chain ends on a synchronizer's first stage. In shift
mode both clocks run at 10 ns, ``test_mode`` opens every clock gate and bypasses the reset
synchronizers, and ``scan_en`` selects the scan input of every flop. ``scan_en`` reaches the
flops through a buffer tree that placement repair builds.

Timing closure. Each stage repairs on its own parasitics. Placement repairs slew and setup with the
scan controls free, the tree stage repairs hold to the SDC's uncertainty, and global routing repairs
setup to 10 ps and hold to 8 ps on the global router's parasitics (see "Hold at its cause" above).
Those margins come from the step to the routed layout: in ``route_03`` detailed routing took 5.7 ps
of setup at SS and 5.9 ps of hold at FF from the figures of global routing (``grt_03``), and hold
inside a block reads some picoseconds worse in the chip's flat timing than in the block alone. Hold
is always repaired with ``scan_en`` and ``test_mode`` free, so that the shift links are repaired
with the rest.

The ECO stage (``flow/eco.tcl``) is the last step before the finish. It extracts the routed
layout, and where setup, hold, slew or capacitance miss it repairs design rules, setup (by
sizing and pin swaps only) and hold, legalizes only the new and resized cells, and takes the
wires off the nets whose pins changed or lost their wires. It writes that database and ends; a
routing session of its own (``flow/eco_route.tcl``) then routes those nets on the whole block,
and a check session (``flow/eco_report.tcl``) reads the result (below). A
useful-skew step delays the clock of a flop whose setup miss sizing cannot close, one
``BUFx2`` at a time, while its launched paths and the hold checks at every input keep 10 ps.

Two repairs of the ECO stage work on the extracted wires themselves, because its
``repair_design`` sees wire-load models only (EST-0027) once the parasitics come from a SPEF.
Each net with a slew miss has its loads halved by location, along the longer side, until a group
holds at most 12 loads within 30 um of half-perimeter, and each group gets a ``BUFx6f`` at its
centre, or half-way to the driver where that centre lies over 60 um from it, because a buffer at a
far centre leaves the long wire on the driver (``runs/release_09.rst``). Each clock sink over 60 ps
at TT, where the specification gives the limit, has its net's slow sinks grouped the same way. The
stage loads the typical corner beside the slow and fast ones for this, because a clone's transition
is set by the clone rather than by the wire, so a rule read at SS finds far more sinks (8,455 on
``route_05``'s layout against 7 at TT, ``eco_10``). Behind a clock gate each group gets a copy of
the gate at its centre, driven by the gate's own clock, enable and test enable, so that the group
keeps the gate's insertion delay and gains no stage; a buffer there made its sinks up to 30 ps late
(``runs/release_08.rst``). Elsewhere each group gets a ``BUFx12``, so that it gains one buffer's
delay.

The routing session reads the ECO's database, in which every other net keeps its routed wire as an
ordinary wire, and runs the detailed router's incremental pass (rip-up mode 3 of its single-step
passes), which routes the nets without a wire and keeps the rest, and then its repair passes, which
reroute any net at a marker, until two passes in a row mend nothing. The router thus keeps every
rule between all nets, as in detailed routing itself. A session that opens only the area of the
nets' guides must hold every other wire there as special wiring, against which the detailed router
keeps neither the technology LEF's corner rule nor the deck's M2.S.6 and M3.S.6, and rounds of
repair after such sessions did not converge in the register file (``runs/eco_12.rst``). In
``release_10`` the session routed 114 nets in 1,879 s and left no violation (``runs/release_10.rst``).

The check session then reads every tile of the layout with the router's own rule check
(``drt::check_drc``, in 25 um tiles) and the whole layout with the deck's corner rules on M2 and
M3, in the background beside the extraction and the timing report at both corners, and counts what
they find; it changes nothing, and sign-off judges the layout. On the layout of ``release_10`` the
tile check found 19 markers between two nets, which sign-off's ``routing`` group did not find and
which are not repaired (the README lists them), and the deck's corner rules found none between two
nets. For a marker that sign-off finds, the repair is to route that marker's net again under an
obstruction over it; the flow has no such step.

Verification
------------

The top-level testbench ``snowfinch_mce_tb`` is written from the interface specification
and this plan, without the RTL. It instantiates ``snowfinch_mce`` as ``dut`` and runs one
case per run, named by ``+test=<run>``. Each case is three files in ``tests/cases/<run>/``,
written by the reference model's case generator (``model/gen_cases.py``): the stimulus, with
one line per ``clk`` cycle holding both resets, the input flags and the input word; the
configuration operations; and the expected output cycles with the latency. ``clk`` runs at
the period given by ``+period_ns`` (941 ps by default), and ``cfg_clk`` at 4.0 ns with the
phase given by ``+cfg_phase_ps``. ``test_mode``, ``scan_en`` and ``scan_in`` are held low.

Stimulus line n is applied at the falling edge before ``clk`` edge n, so that edge n samples
it. The resets follow the same timeline. Configuration operations run in order on
``cfg_clk``, each from the first ``cfg_clk`` edge after its ``clk`` cycle has passed and the
previous operation has finished. The case generator simulates the crossing under five
timing sets (clock phase, synchronizer depth, running-flag hold) and stops if the expected
output differs between them, so every configuration change lands at least 200 cycles from the
point where it takes effect. Read bits that differ between the timing sets are masked.

.. list-table::
   :header-rows: 1

   * - check
     - rule
   * - output samples
     - Every cycle with ``ifft_valid`` high matches the next expected line in block start,
       pilot flag and 64-bit word. Every ``ifft_*`` output is low while ``ifft_valid`` is
       low, and every expected line is used.
   * - latency
     - Each window's ``ifft_block_start`` comes exactly 390 edges after its opening edge.
   * - window shape
     - ``ifft_valid`` is high for 32 consecutive cycles from each ``ifft_block_start`` and at
       no other time.
   * - reads
     - The response AND the mask equals the expected value AND the mask.
   * - configuration handshake
     - ``cfg_ready`` and ``cfg_rsp_valid`` are low while ``cfg_rst_n`` is low, ``cfg_ready``
       is low while ``cfg_rsp_valid`` is high, and ``cfg_rsp_valid`` is high only for an
       outstanding read.

.. list-table::
   :header-rows: 1

   * - run
     - contents
   * - ``workload``
     - configuration, a sustained gapless stream over three pilot periods, then two probe
       pilot pairs
   * - ``reset_core``
     - core reset alone in mid-traffic and 100 cycles into a refresh, a block at the first
       sampling edge after release, configuration written while the core is held in
       reset, and status reads during the reset
   * - ``reset_cfg``
     - configuration reset alone in mid-traffic, then a read of every register from the
       first edge that accepts it
   * - ``cfg_packets``
     - every register written and read back, unmapped and read-only addresses, malformed
       headers, back-pressured responses and ``clear_status``, and 2,040 windows before
       its pilot pairs, so that ``APPLIED`` shows a window number above 2^11
   * - ``restart_k``
     - restart, a k write and a second restart, and a restart followed by an output scale
       write
   * - ``cfg_timing`` (0 ps and 1,700 ps)
     - writes during a refresh and mid-block, with the same expected output at both
       ``cfg_clk`` phases
   * - ``stream_errors``
     - a gap in a block, an early block start, valid outside a block, a pilot pair inside
       the lock and an unpaired pilot block, with ``STATUS`` reads
   * - ``arith_limits``
     - full-scale inputs, saturating outputs, a rank-1 channel and the det(R) <= 0 case
   * - ``short_reset``
     - a two-cycle core reset with the crossing idle, after which the core gets its
       configuration back
   * - ``early_pilot``
     - an X pilot block 5 cycles after a core reset, before any configuration word, which
       passes as data
   * - ``reset_clear``
     - ``clear_status`` written while the core is held in reset, then valid outside a block at
       the first sampling edge after the release, which ``STATUS`` must keep

The workload run prints three figures. ``bins_per_cycle`` is twice the number of output
cycles ahead of the first probe pair, divided by the cycles from the first to the last of
them. ``latency_cycles`` is the largest latency measured. ``weight_live_cycles`` comes from
the probe pairs, whose X and Y windows are apart, so that the X window leaves the ring at
offset o = n + 384 - t0 from the last Y sampling edge t0. The first probe has o = 309 and
must use the old bank, and the second has o = 310 and the new one. Every output word of
both X windows differs between the two banks and is checked bit-exactly, so the refresh is
shown from the ports to complete by t0 + 310 and not by t0 + 309.

Mutants and coverage. The bars are 26 of 30 mutants caught over all modules and 14 of 20 in
control logic. Every survivor of earlier runs was examined, and those that a better test could
kill were killed by new stimulus (the output scale sweep with exact ties in ``arith_limits``,
k = 15 in ``restart_k``, status reads during a core reset, more than 2^11 windows in
``cfg_packets``, and a bin in ``arith_limits`` whose q is not positive and whose Im r12 is
negative). Run ``release_10``, on the RTL of commit 85c5538, caught 29 of 30 and 16 of 20 with
the default draw and left these five survivors, none of which can change an output:

.. list-table::
   :header-rows: 1

   * - mutant
     - why no output changes
   * - estimation clock gate enable without ``core_reset``
     - The smoothing stage flags and ``feed_valid`` are non-zero only during a refresh. At the
       first reset edge in a refresh ``refresh_active`` is still high, so the gated clock
       ticks and clears them. Outside a refresh they are already zero. This assumes that they
       start at zero, since a power-up state with flags set and ``refresh_cycle`` at zero would
       keep them through the first reset.
   * - smoothing settings loaded in every refresh cycle
     - ``pair_count`` and ``active_k`` change only at a refresh start, a restart or an X
       window, and none of these can happen during a refresh, because the lock lasts until
       the swap.
   * - estimator Y reads past refresh cycle 256
     - The extra pilot reads change only the read data and symbol registers, which the
       estimator no longer loads into its columns after cycle 255.
   * - engine ``sigma_length`` loaded at every engine edge
     - ``sigma_length`` is read only at feed + 22 and feed + 23. The extra load at feed + 22
       takes the same count, because ``sigma_high`` and ``gd_low`` last change at feed + 20,
       and the engine's next bin, fed 8 edges later at the earliest, loads ``gd_low`` at this
       bin's feed + 23. A core reset in between drops the bin. Every later load is replaced
       at the next bin's feed + 21, before that bin reads it.
   * - pilot write enable high in every cycle out of core reset
     - The held word is written again to its own row in every cycle. It was already written,
       except where a core reset fell between its capture and its write, and such a word is
       overwritten before any refresh reads it, because a refresh follows a complete X and Y
       block, whose 64 words rewrite every row.

Coverage over all runs is 98.2% of lines (882 of 898) and 96.96% of branches (319 of 329) in
run ``release_10``, and CI runs the same check. No code is excluded, and the tool leaves out only
the 9 points in constant functions or in code that constants switch off. The branches not reached
are the saturation of a + f at 65535 in the engine, an eD of exactly 1, the low and high clamps
of the weight shift, two arms of the pilot capture's state decode, the saturation of the smoothed
sample in ``mce_smoothing``, and the ``test_mode`` bypass of the reset synchronizers, which the
functional bench holds low.

Four-state simulation. ``tb/fourstate`` holds both resets, releases them and runs idle
cycles, configuration words, a pilot pair and data blocks in Icarus Verilog, and fails if a
control output (``ifft_valid``, ``ifft_block_start``, ``ifft_pilot``, ``scan_out``,
``cfg_ready``, ``cfg_rsp_valid``) is unknown after reset. It runs on the RTL (``make
fourstate``) and on the processes Yosys reads from the RTL (``make fourstate-elaborated``). The
second form turns every ``if`` into a multiplexer, which is more pessimistic about unknown
selects than the RTL. Both pass with no unknown control output in 973 samples (run
``release_10``).

Layout checks. Beside the sign-off command, ``make signoff`` writes the hand-off views and runs
the project's own checks on the finished layout and its views. Their results are written to
``build/checks/``. ``make signoff`` runs them as ``make own-checks`` beside the sign-off command,
and every part runs even when another fails. A ``MISS`` of any check, a check that cannot run, and
any fault of the views check or ``scan-sim`` fail the target. ``make own-checks-bad`` swaps two
west pins on the finished layout and expects that one miss to fail ``make own-checks``; on the
layout of ``release_09`` it did, with ``west_pin_order`` the only miss of every own check. A miss
accepted for a release would be named by key in the Makefile and listed in the README. None is.

.. list-table::
   :header-rows: 1

   * - target
     - what it reports
     - bound
   * - ``views`` (the views check)
     - every hand-off view present, the ports of the abstract, the pin list and each timing
       model against the netlist, the pin list's centres against the abstract, supplies on M7
       alone, and the arcs that each timing model must carry
     - no missing view, port or arc, and no difference
   * - ``layout-figures``
     - share of SLVT cells, utilization of cells and macros over the core, west pin order,
       pins on the east edge
     - SLVT at most 25%, order as in the interface specification, no east pin; utilization
       reported only
   * - ``clock-tree``
     - spread, mean and largest insertion delay of each clock at every register and macro
       clock pin, per corner, from the hand-off SPEF; the transition at TT of every register,
       latch, clock-gate and macro clock pin, and of the tree's own buffer pins
     - ``clk`` spread at SS at most 50 ps, and no register, latch, clock-gate or macro clock
       pin over 60 ps at TT; the other spreads, the insertion delays and the tree's buffer
       pins reported only
   * - ``regfile-ports``
     - worst setup and hold slack through each of the register file's 8 read and 4 write
       ports, in both modes at the slow, fast and typical corners, from the hand-off SPEF
     - not negative in ``func``; in ``shift`` the ports carry no captured path and are
       reported as untimed
   * - ``column-check``
     - 64 slices in one column at a pitch of 259.20 um from the abstract and timing models of
       the views, and the chip's nets of every north and south pin routed in the channels, as
       described in the Snowfinch-MCE integration notes ("Column")
     - every item passes; the setup slack with ideal top clocks reported only
   * - ``scan-sim``
     - a pattern flushed through every chain of the final netlist, and each chain's length
     - every chain at its listed length
   * - ``fourstate``, ``fourstate-elaborated``
     - unknown control outputs after reset
     - none

Synthesis merges equal engine registers, so write ports 1 and 3 share their enable and
address nets with ports 0 and 2, and read ports 1 and 2 (and 5 and 6) share address bits. A
shared net is reported under the port whose name it kept, so the write 1 and write 3 figures
cover their data paths only.

Each check has a run on a bad input that must fail (``make checks-bad``, which includes the
abutted column of release 1.0 and a routed net cut open, ``make views-check-dropped-port``,
``make views-lef-notch-bad`` and ``make scan-sim-bad``), and ``make signoff`` runs
``scan-sim-bad`` alone among them. The throughput and both latencies are judged by the sign-off
command's goals, from the ``FIGURE`` lines of the workload run.

RTL freeze
----------

The RTL is frozen at commit 13362f4. Every later change needs a reason from a report, a review
row or a failing test, named in its commit. Two reasons led to the changes of commits 9e90123
and 0fcfea5, which leave every cycle of the engine schedule as it was:

.. list-table::
   :header-rows: 1

   * - unit
     - reason
     - change
   * - ``mce_engine``, the clamp t = max(0, trace) and the read of register-file ports 3 and 7
     - The 27-bit add of the trace misses setup by 92 ps after placement (run
       ``place_08_scan``) and by 90.1 ps on the routed layout (run ``signoff_01``), and the
       20-bit add behind read ports 3 and 7 into ``n_low`` by 75.5 and 34.4 ps. Synthesis
       mapped the trace add as a ripple of 24 ``MAJx2`` cells, about 985 ps of logic, because
       the mapper recovers area on every cone shorter than the engine's deepest one.
     - The adds of the trace, of sigma's low half, of ``dq`` and of the ``n_low`` halves are
       instances of ``mce_fast_add``, a module that synthesis keeps and maps alone and then
       flattens. The synthesized trace add is 9 cells deep (153 cells), the ``n_low`` add 8.
       After that change (run ``place_10_fast_add``) the multiplies missed by up to 58.2 ps for
       the same reason, so the wide, narrow and W multiplies are ``mce_fast_mul`` instances and
       the C entries' and the W product's adds ``mce_fast_add`` instances as well (commit
       0fcfea5, run ``place_11_fast_mul``: +8.1 ps at SS after placement).
   * - ``mce_combiner``, ``mce_smoothing``, ``mce_engine``
     - The four-state run could not compile them in Icarus 13.0 (a loop variable that indexes a
       packed array ahead of a further select).
     - Those loops are generate loops, so that the index is a constant. ``make fourstate``
       passes on the RTL.
