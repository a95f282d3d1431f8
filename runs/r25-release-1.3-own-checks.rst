r25: release 1.3, the whole sign-off with the added own checks
==============================================================

Run: ``make signoff SIGNOFF_FLAGS=--record`` at commit 56e3e2f, 60 minutes.
No RTL, constraint or layout script changed since r23, so the layouts are
r23's (the build was kept; the GDS written again came out bit for bit the
same: pnc_part sha256 51550792..., pnc_top 6ce0867a...). The run adds the
own checks of this stop: the stricter antenna deck (r24), the floorplan
check on the routed layouts as well as after the spare stage, and strobe3
and presetnwin on the final netlists.

Sign-off (excerpts in ``signoff/r25_pnc_part.txt`` and
``signoff/r25_pnc_top.txt``):

.. code-block:: text

   SIGNOFF OPEN pnc_part (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN pnc_top (not signed off): 28 passed; open: levels, goals; not applicable: frozen, rebuilt, faults, record

The figures equal r23's (``signoff.csv`` unchanged by the recording):
setup +0.138 / +0.595 ns and hold +0.089 / +0.085 ns (partition / top),
power 54.85 / 249.78 mW, the same mutant survivors (partition 17 and 24,
top 11, 19 and 20) and coverage.

Own checks, all CHECK PASS: skew schedule, insertion and skew, hold
buffers, flat timing, static drop (block power 248.6 mW), scan shift with
the spare census, four-state reset, the stricter antenna deck (31 rules, 0
violations at both levels), the floorplan check on spares.def and
final.def of both levels; strobe3 and presetnwin pass on the final
netlists; both levels are equivalent to the RTL.

A first attempt at commit 40393d8 stopped after the partition with SIGNOFF
FAIL on the lock check: the bench's APB monitor had been changed
(ee57694), and tb/pnc_tb.sv is a locked file. CI, run from a clone with no
lock beside it, had not compared it. The change was reverted (5ef93a4),
and shiftfunc on the final netlists from an unknown start is a listed miss
(README).
