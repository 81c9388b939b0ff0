Engine schedule. An engine takes a bin at a feed edge and writes its weights into the bank
40 edges later. Every unit of the engine is used at fixed offsets from the feed edge, and no
two offsets of one unit differ by a multiple of eight, so a new bin can enter every eight
edges while up to five bins are in flight. The feed of one engine must therefore come
exactly eight edges apart within a refresh, or after the engine has drained.

Each cycle holds at most one carry-propagate add of about 24 bits, or a compression followed
by a short add. Wider sums are carried between stages in carry-save form (two rows) or as a
low half with its carry, and the high half is added one edge later.

The operands of each multiplier are selected and negated at one edge and multiplied in the next
cycle. Six 13 x 17 multipliers form ``a*d`` and ``|r12|^2`` from 11-bit halves, then C, then
``P = conj(dq) adj(H)``. Each leaves as two partial products, split at bit 9 of the 17-bit
operand, and the consumer adds them one edge later through 3:2 compressors. Four 13 x 12
multipliers form det H, ``|dq|^2`` and the trace terms, each as two partial products split at
bit 6 of the 12-bit operand. Two 12 x 17 multipliers form W from a registered copy of read
port 4e and r, split at bit 9 of r, and the rounding of W follows one edge after the sum.
The sums ``a*d`` and ``|r12|^2`` are added in two halves after their compression, and q in
two halves after that. Each entry of C is therefore held as two sums, with and without the
products of r12, and the sign of q picks one of them where eC and Cq read the entry, which
drops those products when ``q <= 0``. P is kept as two rows, scaled by 2^eD, and a single
combiner adds Cq to it, one entry of N per cycle, the low 20 bits at one edge and the rest at
the next.

The denominator is carried as ``sigma = sigma_high * 2^k + low`` with ``k = eC + 4``, so that
t is added to sigma_high without a shift. The length of ``sigma * 2^(22 - k)`` and the leading
16 bits m are registered in turn before the reciprocal takes m. The reciprocal forms 3m when
it takes the divisor and then makes two restoring steps per cycle from the three trials
``2R - m``, ``4R - m`` and ``4R - 3m``, which are independent subtractions.

In the table, cycle c of the slot holds the edges c, c + 8, c + 16, c + 24, c + 32 and c + 40
after the feed edges of the bins in flight, and each entry names what is registered at that
edge. Register file entries of engine e are 16e + 8s + i, where the set s is bit 1 of the bin
and i is 0 to 3 for Cq11, Cq12, Cq21, Cq22 and 4 to 7 for Nq11, Nq12, Nq21, Nq22. Writes are
listed at the edge where the entry takes the value, reads at the edge where the read port
registers it.

.. list-table::
   :header-rows: 1

   * - cycle
     - stage contents (edge)
     - write ports (edge)
     - read ports (edge)
   * - 0
     - input registers (0), C21 with the C22 partial products, dq, q and its sign (8), the
       first trace sum in carry-save form with the second trace products, the first P operands
       and the Cq shift (16), N22 with steps 1 and 2 (24), the Nq11 operand of W (32), weight
       write (40)
     -
     - 4e Nq12 for W (32)
   * - 1
     - h, a and d (1), C22 with D and the ``|dq|^2`` operands (9), the trace in carry-save form
       with the first P products and the second P operands (17), eN with steps 3 and 4 (25),
       W11 partial products (33)
     -
     - 4e Nq21 for W (33)
   * - 2
     - the operands of ``a*d`` and ``|r12|^2`` with the first det H operands (2), eC with the
       ``|dq|^2`` products (10), t with P11 and Re P12 as rows and the second P products (18),
       steps 5 and 6 (26), W11 summed with the W12 partial products (34)
     -
     - 4e Nq22 for W (34)
   * - 3
     - their partial products with the second det H operands and the first det H products (3),
       Cq11 and Cq12 rounded with ``|dq|^2`` (11), the low half of sigma_high with Im P12 and
       P21 as rows, the third P operands and N11 scaled (19), steps 7 and 8 (27), W11 rounded,
       W12 summed and the W21 partial products (35)
     -
     - 4e+3 Cq11 for N (19)
   * - 4
     - ``a*d`` and ``|r12|^2`` in carry-save form with the C11 operands, the second det H
       products and the first det H sum (4), Cq21 and Cq22 rounded with g (12), sigma_high with
       the third P products, the low half of N11 and N12 scaled (20), steps 9 and 10 (28), W12
       rounded, W21 summed and the W22 partial products (36)
     - 2e and 2e+1 Cq11 and Cq12 (12)
     - 4e+3 Cq12 for N (20)
   * - 5
     - the low halves of ``a*d`` and ``|r12|^2`` with the C11 partial products, the C12
       operands and det H in carry-save form (5), the low half of ``g + 4096 D`` (13), the
       length of sigma with P22 as rows, N11, the low half of N12 and N21 scaled (21), Nq11 and
       Nq12 rounded with steps 11 and 12 (29), W21 rounded and W22 summed (37)
     - 2e and 2e+1 Cq21 and Cq22 (13)
     - 4e+1 and 4e+2 Cq11 and Cq12 for t (13), 4e+3 Cq21 for N (21)
   * - 6
     - ``a*d`` and ``|r12|^2`` with C11, the C12 partial products, the C21 operands and det H
       (6), ``g + 4096 D`` with the first trace operands (14), m with N12, the low half of N21
       and N22 scaled (22), Nq21 and Nq22 rounded with steps 13 and 14 and the weight shift
       (30), W22 rounded and the 80 bits of W complete (38)
     - 2e and 2e+1 Nq11 and Nq12 (30)
     - 4e+1 and 4e+2 Cq21 and Cq22 for t (14), 4e+3 Cq22 for N (22)
   * - 7
     - C12 with the C21 partial products, the C22 operands, eD and the low half of q (7),
       ``g + 4096 D`` split at ``2^k`` with the second trace operands and the first trace
       products (15), m and 3m taken by the reciprocal with the shift base, N21 and the low half of N22
       (23), steps 15 and 16 and r (31), W staged by the weight writer (39)
     - 2e and 2e+1 Nq21 and Nq22 (31)
     - 4e Nq11 for W (31)

The depth from the feed edge to the weight write is 40 edges. The engines take bin b at
t0 + 13 + 4b, so the last bin is written at t0 + 305, five cycles before the refresh
completes. The two engines write in different cycles because their feeds are four edges
apart.
