r12: release run of 1.0
=======================

One ``make signoff SIGNOFF_FLAGS=--record`` ran from a clean checkout of
commit dbef9aa into an empty build: synthesis, layout, ECO, GDS and views of
both levels, the hand-off views, the whole sign-off of the partition and then
of the top, the project's own checks and the equivalence runs. It recorded the
sign-off's figures in ``signoff.csv``.

.. code-block:: text

   SIGNOFF PASS pnc_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN pnc_top (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record
   OPEN  mutants      1 of 2 items passed, 1479 s
           fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent, 2 set aside)

Two earlier attempts at the same run did not count. The first stopped before
the sign-off, because the partition's GDS was copied into its view folder
before that folder existed (fixed in 9ee772c). The second was stopped on
purpose once flat timing was found to read the constraints before the
parasitics, which gave a shift hold of -0.008 ns at the fast corner that the
sign-off's order does not (fixed in dbef9aa).

.. list-table::
   :header-rows: 1

   * - check
     - pnc_part
     - pnc_top
   * - sign-off setup, slow
     - +0.077 ns
     - +0.634 ns
   * - sign-off hold
     - +0.031 ns
     - +0.088 ns
   * - DRC, LVS, gate-level bench, rtl, equivalence
     - pass
     - pass
   * - mutants, all draw and control draw
     - 93.3%, 100%
     - 80.0% (bar 85%), 100%
   * - coverage, lines and branches
     - 99.3%, 99.2%
     - 99.1%, 98.6%
   * - power, typical corner (sign-off workload run)
     - 55.1 mW
     - 248.9 mW for the block
   * - skew schedule (own check)
     - -1.443 to -1.476 ns slow, -0.594 to -0.615 ns fast
     - -1.405 to -1.408 ns slow, -0.549 to -0.550 ns fast
   * - insertion and skew (own check)
     - 2.316 ns from the pin, 0.240 ns skew
     - 3.659 ns from the port, 0.412 ns across the block
   * - hold buffers (own check)
     - 0.947%
     - 0.497% (block 0.846%)
   * - static IR drop, estimate (own check)
     - 0.307% VDD
     - 0.251% VDD (sum 0.558%)
   * - flat timing (own check)
     - func setup +0.150 ns, hold +0.051 ns; shift setup +3.354 ns, hold +0.002 ns
     -
   * - scan shift and four-state (own checks)
     - pass
     - pass

The shift hold of +0.002 ns in flat timing is on a front-end input
(afe_ref_data[17] into a FIFO word of the reference bus). In flat timing its
budget counts from the mean arrival over every register, the partitions'
included, so it differs from the top's own sign-off, which gives the top's
shift hold at the fast corner +0.135 ns.

``signoff run --release`` on the partition from the same checkout, after the
release run, gave ``SIGNOFF PASS pnc_part: 30 passed; not applicable: frozen,
rebuilt, levels, faults``. It was not run on the top, which has an open item
and cannot pass it. CI (``.ci/run`` from a
clean clone with an empty HOME) passed at 9318543 (27.8 minutes) and at
5f16343 (35.2 minutes, with the release run beside it).
