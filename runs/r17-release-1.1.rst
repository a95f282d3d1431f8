r17: release run of 1.1
=======================

One ``make signoff`` ran from a clean checkout of commit e6d3054 into an
empty build: synthesis, layout, ECO, GDS and views of both levels, the
hand-off views, the whole sign-off of the partition and then of the top, the
project's own checks with the workload's activity, and the equivalence runs.
It ran without ``--record``, so the sign-off's record check compared every
main figure with ``signoff.csv`` as r15 wrote it. The make exited 0.

.. code-block:: text

   SIGNOFF PASS pnc_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS pnc_top: 31 passed; not applicable: frozen, rebuilt, faults
   PASS  record       17 of 17 items passed, 0 s

Against r15 (commit 20a2157) the commit adds the assertion check, the three
directed bench runs, which the sign-off's bench does not run, and the
interface note's steps from shift mode to functional use. No RTL,
constraint or flow file changed. The GDS of the partition (sha256
f8d59f5c...) and of the top (137bd739...) are the same as in r12, r15 and
r16, and so are the sign-off's slacks, power, mutant draws and coverage and
every own-check report.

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
   * - bench, all runs
     - 27 s
     - 133 s (CI ran beside it; 106 s in r15)
   * - static IR drop from the workload's activity (own check)
     - 0.130% VDD (worst instance)
     - 0.156% VDD (block 0.286% VDD, 0.150% VSS, 247.7 mW)
   * - flat timing (own check), worst of both modes
     - setup +0.150 ns slow, hold +0.002 ns fast
     -
   * - skew schedule, insertion and skew, hold buffers, scan shift, four-state (own checks)
     - pass
     - pass

After the make, ``signoff run --release`` ran on the same build, one level at
a time, each with its own output folder. Both pass the release bars:

.. code-block:: text

   SIGNOFF PASS pnc_top: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS pnc_part: 30 passed; not applicable: frozen, rebuilt, levels, faults

At a release of over 10,000 cells the sign-off leaves out the kit's extra
DRC rules and says so in a note; the ordinary runs above ran them and
passed.

CI (``.ci/run``) ran from a clean clone of the same commit, with an empty
HOME, beside the release run: 12 passed, 0 failed, in 40 minutes. It ran
again, alone, from a clean clone of eb46f5a, which adds only this record and
the documents: 12 passed, 0 failed, in 34 minutes. Its
function checks repeat the draws above (top survivors 12, 19, 20 and 32;
partition survivors 17 and 24).

The floorplan check (``make check-floorplan``) is not part of ``make
signoff`` and was not run on this build; CI ran it on the placed designs of
the same commit. The top's bench takes over the sign-off's 40 s guideline,
most of it in the stall run's overfull frame.
