Engine schedule. An engine takes a bin at a feed edge and writes its weights into the bank
35 edges later. Every unit of the engine is used at fixed offsets from the feed edge, and no
two offsets of one unit differ by a multiple of eight, so a new bin can enter every eight
edges while up to five bins are in flight. The feed of one engine must therefore come
exactly eight edges apart within a refresh, or after the engine has drained.

The operands of each multiplier are selected and negated at one edge and multiplied in the next
cycle. Six 13 x 17 multipliers form ``a*d`` and ``|r12|^2`` from 11-bit halves, then C, then
``P = conj(dq) adj(H)``. Each leaves as two partial products, split at bit 9 of the 17-bit
operand, and the consumer adds them, together with the sum that follows, one edge later through
3:2 compressors and a single carry-propagate add. Two 12 x 17 multipliers form W from read port
4e and r in the same way, split at bit 9 of r, and the rounding of W follows one edge after the
sum. Four 13 x 12 multipliers form det H, ``|dq|^2`` and the trace terms as complete products.
The sign of q picks between the sums of C with and without the products of r12, which drops
them when ``q <= 0``. P is scaled by 2^eD one edge before a single combiner adds Cq to it, one
entry of N per cycle. The reciprocal takes two restoring steps per cycle within one
carry-propagate delay, forming ``4R - 3d`` and ``4R - d`` beside ``2R - d``. The denominator is
carried as ``sigma = sigma_high * 2^k + low`` with ``k = eC + 4``, so that t is added to
sigma_high without a shift, and m and l are taken from ``sigma * 2^(22 - k)``.

In the table, cycle c of the slot holds the edges c, c + 8, c + 16, c + 24 and c + 32 after
the feed edges of the bins in flight, and each entry names what is registered at that edge.
Register file entries of engine e are 16e + 8s + i, where the set s is bit 1 of the bin and
i is 0 to 3 for Cq11, Cq12, Cq21, Cq22 and 4 to 7 for Nq11, Nq12, Nq21, Nq22. Writes are
listed at the edge where the entry takes the value, reads at the edge where the read port
registers it.

.. list-table::
   :header-rows: 1

   * - cycle
     - stage contents (edge)
     - write ports (edge)
     - read ports (edge)
   * - 0
     - input registers (0), C21 with the C22 partial products and the ``|dq|^2`` operands
       (8), the first P operands with the second trace products and the first trace sum (16),
       eN with reciprocal steps 9 and 10 (24), W21 rounded with W22 summed (32)
     -
     -
   * - 1
     - h, a and d (1), C22 with the ``|dq|^2`` products (9), the first P partial products
       with the second P operands and t (17), Nq11 and Nq12 rounded with steps 11 and 12 (25),
       W22 rounded and the 80 bits of W complete (33)
     -
     -
   * - 2
     - the operands of ``a*d`` and ``|r12|^2`` with the first det H operands (2), eC and
       ``|dq|^2`` (10), P11 and Re P12 with the second P partial products and sigma_high
       (18), Nq21 and Nq22 rounded with steps 13 and 14 (26), W staged by the weight writer
       (34)
     - 2e and 2e+1 Nq11 and Nq12 (26)
     -
   * - 3
     - their partial products with the second det H operands and the first det H products
       (3), Cq11 and Cq12 rounded with g (11), Im P12 and P21 with the third P operands, P11
       scaled, the divisor and the shift base (19), r and sh (27), weight write (35)
     - 2e and 2e+1 Nq21 and Nq22 (27)
     - 4e+3 Cq11 for N (19), 4e Nq11 for W (27)
   * - 4
     - ``a*d`` and ``|r12|^2`` summed with the C11 operands and the second det H products
       (4), Cq21 and Cq22 rounded with ``g + 4096 D`` (12), the third P partial products with
       N11, P12 scaled and steps 1 and 2 (20), W11 partial products (28)
     - 2e and 2e+1 Cq11 and Cq12 (12)
     - 4e+3 Cq12 for N (20), 4e Nq12 for W (28)
   * - 5
     - q and its sign with the C11 partial products, the C12 operands and det H (5),
       ``g + 4096 D`` split at ``2^k`` (13), P22 with N12, P21 scaled and steps 3 and 4 (21),
       W11 summed with the W12 partial products (29)
     - 2e and 2e+1 Cq21 and Cq22 (13)
     - 4e+1 and 4e+2 Cq11 and Cq12 for t (13), 4e+3 Cq21 for N (21), 4e Nq21 for W (29)
   * - 6
     - D and C11 with the C12 partial products, the C21 operands and eD (6), the first trace
       operands (14), N21 with P22 scaled and steps 5 and 6 (22), W11 rounded, W12 summed and
       the W21 partial products (30)
     -
     - 4e+1 and 4e+2 Cq21 and Cq22 for t (14), 4e+3 Cq22 for N (22), 4e Nq22 for W (30)
   * - 7
     - C12 with the C21 partial products, the C22 operands and dq (7), the second trace
       operands with the first trace products (15), N22 with steps 7 and 8 (23), W12 rounded,
       W21 summed and the W22 partial products (31)
     -
     -

The depth from the feed edge to the weight write is 35 edges. The engines take bin b at
t0 + 11 + 4b, so the last bin is written at t0 + 298, twelve cycles before the refresh
completes. The two engines write in different cycles because their feeds are four edges
apart.
