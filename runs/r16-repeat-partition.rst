r16: repeat of the release run on a replaced machine
====================================================

The machine that ran r15 was shut down during the top's ``signoff run
--release``, and its build was lost with it. We started ``make signoff
SIGNOFF_FLAGS=--record`` again from a clean checkout of the same commit
(20a2157) into an empty build on the new machine, to see whether the release
run repeats there.

The layout of both levels came out bit for bit the same as in r12 and r15
(GDS sha256 f8d59f5c... for the partition and 137bd739... for the top), and
the whole sign-off of the partition gave the same verdict and figures:

.. code-block:: text

   SIGNOFF PASS pnc_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS  mutants      2 of 2 items passed, 804 s
   PASS  drc          3 of 3 items passed, 1139 s

Setup slack +0.077 ns (slow) and hold slack +0.031 ns (fast) equal r15's.
The partition's timing views were checked for the corner mix-up that loads a
slow delay into the fast view: each corner's view is written in a session of
its own, and the clock-to-output arcs span 4.67 to 6.29 ns in the slow view,
2.96 to 3.95 ns in the typical one and 1.95 to 2.59 ns in the fast one.

We stopped the run once the top's sign-off had begun, because the next
commits add bench runs and the release run was then repeated at the final
commit (r17). The top's sign-off, the own checks and the equivalence runs of
r16 were not run.
