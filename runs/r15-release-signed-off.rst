r15: release run of 1.1
=======================

One ``make signoff SIGNOFF_FLAGS=--record`` ran from a clean checkout of
commit 20a2157 into an empty build: synthesis, layout, ECO, GDS and views of
both levels, the hand-off views, the whole sign-off of the partition and then
of the top, the project's own checks with the workload's activity, and the
equivalence runs. The make exited 0 and rewrote ``signoff.csv`` with the
same figures as r12.

.. code-block:: text

   SIGNOFF PASS pnc_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS pnc_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   PASS  mutants      2 of 2 items passed, 1357 s

Against r12 (commit dbef9aa) the commit changes the bench and its clear case
(r14), the interface note's wait states after presetn, the IR check's
activity (r13) and documents. No RTL, constraint or flow file changed, and
the build came out the same: the GDS of the partition (sha256 f8d59f5c...)
and of the top (137bd739...), the hand-off timing table and every own-check
report other than the static drop are identical to r12's. The sign-off's
figures differ only in the top's mutant draw and the benches' run times.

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
     - 86.7% (26 of 30, bar 85%), 100%
   * - coverage, lines and branches
     - 99.3%, 99.2%
     - 99.1%, 98.6%
   * - bench, all runs
     - 27 s
     - 106 s
   * - power, typical corner (sign-off workload run)
     - 55.1 mW
     - 248.9 mW for the block
   * - static IR drop from the workload's activity (own check)
     - 0.130% VDD (worst instance)
     - 0.156% VDD (block 0.286% VDD, 0.150% VSS, 247.7 mW)
   * - skew schedule, insertion and skew, hold buffers, flat timing (own checks)
     - as r12
     - as r12
   * - scan shift and four-state (own checks)
     - pass
     - pass

After the make, ``signoff run signoff/pnc_top.toml --release`` was started
on the same build. A shutdown of the machine cut it off and removed the
build and the log, so no release verdict exists for this run. The excerpts
in ``runs/signoff/`` were copied from the log before that.

The floorplan check (``make check-floorplan``) is not part of ``make
signoff`` and was not run on this build; its figures in the README come from
the same layout. The top's bench still takes about 106 s, over the sign-off's
40 s guideline, most of it in the stall run's overfull frame.
