r20: sign-off runs of the line-mask ECO
=======================================

Whole run on the ECO build
--------------------------

``signoff run signoff/pnc_top_line_mask.toml -j 8 --record`` ran on the
build of commit 19a9801, whose ECO GDS (sha256 45208167...) a clean CI build
of the same commit repeated bit for bit. These checks passed:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  frozen       7 of 7 items passed
           note: placement: frozen.except allows 1186 changes
           note: clock_tree: frozen.except allows 289 changes
   PASS  antenna      1 of 1 items passed
   PASS  placement    3 of 3 items passed
   PASS  crossings    10 of 10 items passed
   PASS  grid         7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   19 of 19 items passed
   PASS  corners      12 of 12 items passed
   PASS  slack        45 of 45 items passed
   PASS  power        6 of 6 items passed
   PASS  coverage     3 of 3 items passed
   PASS  bench        18 of 18 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  sdc          25 of 25 items passed
   PASS  ir           2 of 2 items passed
   PASS  macros       11 of 11 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  rtl          7 of 7 items passed
   PASS  mutants      2 of 2 items passed

LVS ended with an error, not a mismatch: the build held no sign-off run of
the partition when the check looked for one (``nothing shows that this
macro is clean``). In ``make signoff`` the partition is signed off first, so
the check finds it there. The top's DRC deck was still running after more
than 100 minutes when these lines were written, slowed by two other runs
on the machine (release 1.1's top took 32 minutes for it in r17), so the run
gave no verdict, and goals, levels, faults and record had not run.

The sign-off's slack on the ECO top, against release 1.1's (r17):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup 1.1
     - setup ECO
     - hold 1.1
     - hold ECO
   * - func, slow
     - +0.634
     - +0.151
     - +0.370
     - +0.337
   * - func, fast
     - +2.720
     - +2.712
     - +0.088
     - +0.058
   * - shift, slow
     - +3.166
     - +2.814
     - +0.340
     - +0.337
   * - shift, fast
     - +7.127
     - +7.054
     - +0.135
     - +0.081

The worst setup path is a new one, from ``u_pos.best_part[1]`` to
``u_pos.mag_left[12]``, the left neighbour's magnitude, whose cone the
mask rule changed and the ECO copied. (An earlier text of this record named
the clk_dsp reset's recovery into ``u_ref_hist.source_hist`` here; that
path has 1.754 ns, as the report of r21 shows.) The worst hold at the fast
corner is the new path from ``apb_pwdata[17]`` into
``u_apb_regs.line_mask[17]``. The mutant draw is the released top's: 26 of 30 with
the same four survivors (11, 19, 20 and 32), and 20 of 20 in control logic.

Stopped runs
------------

- A ``make signoff SIGNOFF_FLAGS="--record -j 4"`` from a clean clone of
  19a9801 rebuilt both levels and the ECO (release 1.1's GDS unchanged) and
  had passed 18 of the partition's checks when we stopped it, 55 minutes in,
  because it could not end within the session together with CI.
- ``signoff run signoff/pnc_top_line_mask.toml --release`` on the same build
  as the whole run was stopped after its first checks for the same reason.

Release 1.2 is not made. It needs both runs to their end.

CI
--

``.ci/run`` from a clean clone of commit 72a2d93, with an empty HOME: 15
passed, 0 failed, in 37 minutes (function_top 2,182 s, function_part
1,623 s, function_line_mask 675 s beside them, flow with the ECO 480 s,
equiv_line_mask 21 s). The same run at 19a9801 also gave 15 passed, 0
failed, in about 40 minutes. The flow's ECO GDS was 45208167... in both.
