r21: release run of 1.2
=======================

One ``make signoff SIGNOFF_FLAGS=--record`` ran from a clean checkout of
commit 4df84ec into an empty build, from 01:09 to 03:50 UTC, alone on the
machine until the release run below began during its own checks, 20
minutes before its end: synthesis, layout, ECO, GDS and views of both released
levels, the line-mask ECO on the released top's routed database with its
GDS and views, the hand-off folders of all three, the whole sign-off of
pnc_part, then of pnc_top, then of pnc_top_line_mask, and the project's own
checks on both top layouts. The make exited without an error after 2 hours
41 minutes. ``--record`` wrote the figures of all three configurations to
``runs/signoff.csv``: the rows of pnc_part and pnc_top came out unchanged,
so the file only gains the ECO's rows.

.. code-block:: text

   SIGNOFF PASS pnc_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS pnc_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS pnc_top_line_mask: 31 passed; not applicable: rebuilt, faults, record

``record`` is not applicable in a run with ``--record``, which writes the
figures in place of comparing them; r17 compared the released levels'
figures with the same file and passed. The ECO's check lines and notes are
in ``runs/signoff/pnc_top_line_mask.txt``. Its ``frozen`` check passed 7
of 7 items against the released top's database (1,186 placement changes
and 289 clock-tree changes allowed by ``except``), ``goals`` 5 of 5, and
``lvs`` found the partition's sign-off in the same build
(``passed in build/signoff/pnc_part/report.json``), which r20's working
build lacked.

The build is the one that r19 and r20 describe: the ECO GDS has sha256
45208167..., and release 1.1's GDS of the partition (f8d59f5c...) and of the
top (137bd739...) came out unchanged (``make check-release-gds``: both
``OK``).

Sign-off figures of the ECO top
-------------------------------

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup 1.1 (r17)
     - setup 1.2
     - hold 1.1 (r17)
     - hold 1.2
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

The worst setup path runs from ``u_pos.best_part[1]`` to
``u_pos.mag_left[12]`` (a copied cone); the worst hold, at the fast corner,
from ``apb_pwdata[17]`` into ``u_apb_regs.line_mask[17]``. Recovery is
+1.754 ns at the slow corner. Other figures of the ECO row: 23,517 cells
synthesized, cell area 542,598 um2, logic utilization 65.3% by the goal's
measure (ceiling 67%), 24,732 timed endpoints, 250.5 mW for the block from
the bench's workload. The bench's runs took 168 s (the sign-off's guideline
is 40 s). Mutants: 26 of 30 in the draw of all logic, survivors 11
(``u_smp_dist.part_ref_start`` is never reset), 19 (a read-pointer
synchronizer bit of FIFO 2 stuck at 0), 20 (``u_part1.u_out.dem_valid`` is
never reset) and 32 (``u_part1.u_demod.g_line[15].line_q`` is never
reset), the released top's survivors; 20 of 20 in the control draw. The
``rtl`` check notes that 25 of its 16,046 compare points
(``u_ref_hist.power_square``) rest on 20,000 random cycles and not on a
proof; the equivalence run of the project (below) proves the whole netlist.

Own checks
----------

Read from the reports under ``build/checks/`` (released top) and
``build/eco/line_mask/checks/`` (ECO top) of this build; every one ends in
``CHECK PASS``.

.. list-table::
   :header-rows: 1

   * - check
     - released top
     - ECO top
   * - skew schedule, report RAM offsets, slow and fast (target -1.30 and -0.55 ns, within 0.2 ns)
     - -1.405 to -1.408 ns, -0.549 to -0.550 ns
     - -1.433 to -1.435 ns, -0.560 to -0.561 ns
   * - insertion and skew, clk_dsp (slow)
     - 3.659 ns, top skew 0.249 ns, block skew 0.412 ns
     - 3.893 ns, top skew 0.435 ns, block skew 0.633 ns (limits 5.1 and 0.8 ns)
   * - hold buffers
     - top 0.497%, block 0.846%
     - top 0.653%, block 0.878%
   * - static IR drop, workload activity
     - top 0.156% VDD, block 0.286% VDD and 0.150% VSS, 247.7 mW
     - top 0.156% VDD, block 0.286% VDD and 0.152% VSS, 249.3 mW
   * - flat timing with the partitions: func setup slow, func hold fast, shift hold fast
     - +0.150, +0.051, +0.002 ns
     - +0.150, +0.046, +0.003 ns
   * - scan shift through every chain
     - pass
     - pass (chains of 831, 490, 1,217, 1,298 and 1,266 flops by the floorplan check)
   * - four-state after reset
     - pass
     - pass
   * - floorplan check
     - pass (both levels)
     - pass, 65.2% of 830,435 um2 placed on the routed database
   * - equivalence to the RTL
     - equivalent (both levels)
     - equivalent to the patched RTL
   * - register names (``eco-registers``)
     -
     - 4,846 kept, 0 renamed or lost, 256 added
   * - assertions and the three directed runs
     -
     - pass on the patched sources

Release bars
------------

``signoff run signoff/pnc_top_line_mask.toml --release`` ran on the same
build from 03:30 to 04:07 UTC, with its own output folder, and passed the
release bars:

.. code-block:: text

   SIGNOFF PASS pnc_top_line_mask: 32 passed; not applicable: rebuilt, faults

Its ``record`` check compared 18 items with the figures that the make had
just written and passed. As at release 1.1, at a release of over 10,000
cells the sign-off leaves out the kit's extra DRC rules and says so in a
note; the make's run above ran them and passed. pnc_part and pnc_top were
not run with ``--release`` again: their sources, constraints, flow and GDS
are release 1.1's, whose ``--release`` runs passed in r17.

Stricter antenna deck
---------------------

The copy of the kit's antenna deck that r18 ran on release 1.1 ran on the
ECO top's GDS of this build with KLayout (4 threads, 23 minutes, partly beside
the ``--release`` run): 31 rule categories, Ant.a to Ant.i on every layer, and
0 violations, as on release 1.1. The deck was written to a scratch folder
at run time and is not committed.
The ECO's routing step repairs antennas with the router's own check, which
reads the partition abstract's antenna areas, but places no diode beside a
new gate that a partition drives, as the released flow does. The deck was
not seen to fail on a bad input, and it is not part of ``make signoff``.

Stopped run
-----------

A first ``make signoff SIGNOFF_FLAGS=--record`` of the same commit ran from
a clone in a folder with no locked copy beside it, so its ``lock`` check
gave "not applicable" for pnc_part. It was stopped during pnc_top's
sign-off, after pnc_part's SIGNOFF PASS, and the run above was started from
a fresh clone with the lock in place and an empty build.

CI
--

``.ci/run`` from a clean clone of commit 4df84ec, with an empty HOME,
beside the stopped run above: 15 passed, 0 failed, in 45 minutes. It ran
again, alone, from a clean clone of af5fd7d, which adds this record, the
ECO's sign-off figures and the documents: 15 passed, 0 failed, in 40
minutes (function_top 2,426 s, function_part 1,755 s and
function_line_mask 666 s side by side, flow with the ECO 412 s,
equiv_line_mask 15 s).
