Engine schedule. An engine takes a bin at a feed edge and writes its weights into the bank
32 edges later. Every unit of the engine is used at fixed offsets from the feed edge, and no
two offsets of one unit differ by a multiple of eight, so a new bin can enter every eight
edges while up to four bins are in flight. The feed of one engine must therefore come
exactly eight edges apart within a refresh, or after the engine has drained.

Each multiplication has a cycle of its own, between a registered operand pair and a
registered product, and the operands are selected and negated one edge earlier. Six 13 x 17
multipliers form ``a*d`` and ``|r12|^2`` from 11-bit halves, then C, then ``P = conj(dq)
adj(H)``. Four 13 x 12 multipliers form det H, ``|dq|^2`` and the trace terms, and two 12 x
17 multipliers form W from read port 4e and r. The products of r12 in C are dropped in the
sum when ``q <= 0``. The reciprocal takes two restoring steps per cycle. The denominator is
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
     - input registers (0), eC and the ``|dq|^2`` operands (8), sigma_high with P11 and Re P12
       summed (16), reciprocal steps 13 and 14 (24), weight write (32)
     -
     - 4e+3 Cq11 for N (16)
   * - 1
     - h, a, d and the operands of ``a*d`` and ``|r12|^2`` (1), Cq11 and Cq12 rounded with the
       ``|dq|^2`` products (9), m and l with N11 (17), r and sh (25)
     -
     - 4e+1 Cq12 and 4e+2 Cq21 for N (17), 4e Nq11 for W (25)
   * - 2
     - products of ``a*d`` and ``|r12|^2`` (2), Cq21 and Cq22 rounded with g (10), steps 1 and 2
       with N12 and N21 (18), W11 products (26)
     - 2e and 2e+1 Cq11 and Cq12 (10)
     - 4e+3 Cq22 for N (18), 4e Nq12 for W (26)
   * - 3
     - q with r12 kept or dropped and the C11 and det H products (3), ``g + 4096 D`` (11),
       steps 3 and 4 with N22 (19), W11 rounded with the W12 products (27)
     - 2e and 2e+1 Cq21 and Cq22 (11)
     - 4e+1 and 4e+2 Cq11 and Cq12 for t (11), 4e Nq21 for W (27)
   * - 4
     - D and C11 with the C12 and det H products (4), ``g + 4096 D`` split at ``2^k`` (12),
       steps 5 and 6 with eN (20), W12 rounded with the W21 products (28)
     -
     - 4e+1 and 4e+2 Cq21 and Cq22 for t (12), 4e Nq22 for W (28)
   * - 5
     - det H and C12 (5), the first trace products (13), steps 7 and 8 with Nq11 and Nq12
       rounded (21), W21 rounded with the W22 products (29)
     -
     -
   * - 6
     - eD and C21 (6), the second trace products with the first trace sum (14), steps 9
       and 10 with Nq21 and Nq22 rounded (22), W22 rounded and the 80 bits of W complete (30)
     - 2e and 2e+1 Nq11 and Nq12 (22)
     -
   * - 7
     - dq and C22 (7), t with the P11 and Re P12 products (15), steps 11 and 12 (23), W
       staged by the weight writer (31)
     - 2e and 2e+1 Nq21 and Nq22 (23)
     -

The P products for Im P12 and P21 follow at edge 16 and for P22 at 17. The depth from the
feed edge to the weight write is 32 edges. The smoothing unit feeds bin b at t0 + 8 + 4b, so
the last bin is written at t0 + 292, eight cycles before the refresh completes. The two
engines write in different cycles because their feeds are four edges apart.
