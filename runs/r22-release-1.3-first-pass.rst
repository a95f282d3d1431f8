r22: release 1.3, first full pass
=================================

Both levels were built anew from revision 2's RTL (the line mask in the RTL,
ID 0x504E4302), with spare cells in every level, on outlines derived again,
and then judged by the whole sign-off and every own check. The layouts and
checks are those of commit 6fac990; the first whole run started on commit
77cf455 with the checks of 39781cb and e45210a in the working tree, and two
faults that it found were fixed before the last top was built (below).

Sources and configuration
-------------------------

rtl/, tb/ and tests/cases/ are the locked revision 2 files, and model/ took
the same model patch. The model's tests pass (27 of 27) and the case
generator gives the committed cases unchanged. The ECO configuration's
revision 2 entries moved into ``signoff/pnc_top.toml``: the [[allow]] for
unread inputs without apb_pwdata[31:25], and ``u_apb_regs.snapshot_mask*``
in the handshake rule. The sign-off's structure and crossings checks pass at
the top with them (S5).

Outline and spares
------------------

The cell areas of revision 2 as placed on release 1.1's outline were
423,272 um2 in the partition and 525,026 um2 in the top. With 1.5% of spares
at 62% and 64% they give a partition of 820.8 x 1,641.6 um and a column of
220.8 um, so the block is 3,624.0 x 1,812.0 um (6.567 mm2). The
specification's section Outline of release 1.3 has the derivation.

.. list-table::
   :header-rows: 1

   * - level
     - die
     - core (rows)
     - release 1.1 die
   * - pnc_part
     - 820.8 x 1,641.6 um, 1,347,425 um2
     - 818.88 x 1,632.96 um at (0.96, 3.78), 1,337,198 um2
     - 813.6 x 1,627.2 um, 1,323,890 um2
   * - pnc_top
     - 3,624.0 x 1,812.0 um, 6,566,688 um2
     - 3,622.08 x 1,803.06 um at (0.96, 3.78), 6,530,828 um2
     - 3,580.8 x 1,790.4 um, 6,411,064 um2

.. code-block:: text

   PASS utilization            62.1% of 692225 um2 (target 62%, cells 430189 um2)
   PASS spares                 28 groups, 560 cells, 6401 um2, 1.49% of the cell area
   PASS spare-regions          180 in the spine, 380 in the lane bands, 0 outside
   PASS utilization            63.6% of 835220 um2 (target 64%, cells 531472 um2)
   PASS spares                 36 groups, 720 cells, 8230 um2, 1.55% of the cell area
   PASS spare-regions          320 in the west column, 400 in the north strip, 0 outside

The spare stage's first grid (one per region row, 30 of 34 groups at the top)
left the strip east of the report RAMs 577 um from any group. Square tiles at
the pitch, with groups added where a region end is more than 1.25 pitches
away, bring the greatest distance to 230 um in the partition and 197 um in
the top (``spares.rpt`` of each level).

Clock schedule (S1)
-------------------

The trim now aims at 1.163 ns, 0.137 ns short of the plan, the drift that
release 1.1 showed from the tree's estimate to the extracted tree.

.. list-table::
   :header-rows: 1

   * - RAMs, slow corner
     - release 1.1, estimate
     - release 1.1, routed
     - release 1.3, estimate
     - release 1.3, routed
     - release 1.3, routed, fast
   * - tap RAMs
     - 1.283 to 1.363 ns
     - 1.443 to 1.476 ns
     - 1.148 to 1.205 ns
     - 1.321 to 1.347 ns
     - 0.532 to 0.538 ns
   * - report RAMs
     - 1.269, 1.270 ns
     - 1.405, 1.408 ns
     - 1.221 ns
     - 1.354, 1.358 ns
     - 0.555, 0.556 ns

Every RAM lands within 0.06 ns of 1.30 ns at the slow corner and within
0.02 ns of 0.55 ns at the fast corner. The drift was +0.11 to +0.20 ns, as on
release 1.1 (``make check-schedule``; the clock schedule note gives its two
parts).

Faults found and fixed
----------------------

The first whole run (90 minutes) gave SIGNOFF OPEN at both levels, with only
the pending die-area goals open, but two own checks failed on the top:

.. code-block:: text

   pnc_top          VSS        29.9   1512    53.41   4.451      1.0 OVER
   CHECK FAIL: pnc_top VSS drops 4.451%, over 1.0% (and 1 more)

The strip's lowest row stood on a VSS rail at y = 1,644.3 um, below the start
of the top's straps in the strip (1,644.88 um). The straps that carry them
down over the partitions are added after pdngen has made its vias, so that
rail had no via over the partitions and was fed from the column, 1.3 mm
away. The clock root and its eight delay stages had been placed on it. The
grid stage now removes a strip row below the straps' start. The sign-off's
own drop check, fed over every TopMetal1 pin, had read 0.67% on the same
rail, under its 1% bar.

On the rebuilt top, flat timing then missed hold at the fast corner:

.. code-block:: text

   Startpoint: scan_in[19] (input port clocked by clk_dsp)
      1.265    1.265   clock network delay (propagated)
     -0.200    1.065 v input external delay
      1.540    1.540   clock network delay (propagated)
     -0.033   slack (VIOLATED)

Flat timing counts the budgets from the block's mean arrival of clk_dsp,
which the partitions' registers pull earlier than the top's own at the fast
corner (1.27 against 1.54 ns). A tighter committed budget moves both readings
alike, so it was tried once (scan_in[18] to [20] held 0.4 ns) and failed by
0.031 ns; the repair and ECO sessions of the top now give rpt_ready and the
top's own chain inputs 0.35 ns more hold instead. Flat hold is then +0.049 ns
(func) and +0.014 ns (shift) at the fast corner.

Sign-off
--------

``signoff run --record`` on the final layouts (excerpts in
``runs/signoff/r22_pnc_part.txt`` and ``r22_pnc_top.txt``):

.. code-block:: text

   SIGNOFF OPEN pnc_part (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN pnc_top (not signed off): 28 passed; open: levels, goals; not applicable: frozen, rebuilt, faults, record

The only open items are the die-area goals, which still hold release 1.1's
outline (``signoff/pending``), and at the top the levels check, which wants a
partition run that passed and finds it OPEN for the same goal. The partition
run is that of the first whole run, whose partition layout the later builds
reproduced bit for bit (GDS sha256 51550792...).

Results against release 1.1
---------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (r17)
     - release 1.3 first pass (r22)
   * - cells synthesized, partition and top
     - 18,689 and 22,297
     - 18,689 and 23,474
   * - cell area at sign-off, partition and top
     - 444,385 and 512,891 um2
     - 452,275 and 557,940 um2
   * - utilization placed, partition and top logic
     - 63.3% and 64.4%
     - 62.1% and 63.6%
   * - spares, partition and top
     - none
     - 28 groups (1.49%) and 36 groups (1.55%)
   * - setup at sign-off, slow, partition and top
     - +0.077 and +0.634 ns
     - +0.138 and +0.423 ns
   * - hold at sign-off, partition and top
     - +0.031 and +0.088 ns
     - +0.089 and +0.074 ns
   * - flat timing, func setup slow, func hold fast, shift hold fast
     - +0.150, +0.051, +0.002 ns
     - +0.144, +0.049, +0.014 ns
   * - insertion from the port and from a partition pin, slow
     - 3.659 and 2.316 ns
     - 3.720 and 2.166 ns
   * - skew in a partition and across the block, slow
     - 0.240 and 0.412 ns
     - 0.216 and 0.597 ns
   * - hold buffers, partition, top and block
     - 0.947%, 0.497%, 0.846%
     - 0.615%, 0.985%, 0.702%
   * - static drop VDD, partition, top and block
     - 0.130%, 0.156%, 0.286%
     - 0.236%, 0.198%, 0.434%
   * - power from the workload, own run (typical)
     - 247.7 mW
     - 248.7 mW
   * - power at sign-off, partition and block
     - 55.1 and 248.9 mW
     - 54.85 and 249.85 mW
   * - mutants, partition and top
     - 28 of 30 and 26 of 30
     - 28 of 30 and 26 of 30 (survivors 11, 19, 20, 32 as before)
   * - coverage, top lines and branches
     - 99.1% and 98.6%
     - 99.2% and 98.7%

Power by group
--------------

From the project's own power run (``make check-ir``, typical corner, the
workload's activity), in mW. Release 1.1's figures come from the same script
on release 1.1's routed databases and workload activity (r17's build), for
the top and partition u_part0:

.. list-table::
   :header-rows: 1

   * - session
     - macro
     - sequential
     - clock
     - combinational
     - total
   * - partition u_part0, release 1.1
     - 32.44
     - 10.76
     - 4.25
     - 7.53
     - 54.98
   * - partition u_part0, release 1.3
     - 32.44
     - 10.76
     - 4.09
     - 7.39
     - 54.68
   * - top, release 1.1
     - 0.00
     - 19.13
     - 8.12
     - 1.29
     - 28.53
   * - top, release 1.3
     - 0.00
     - 20.12
     - 9.23
     - 1.25
     - 30.61
   * - block, release 1.3
     - 129.73
     - 62.83
     - 25.61
     - 30.49
     - 248.66

The top's report RAMs read 0 mW in the power report at the typical corner,
at both releases, so the macro group of the block is the tap RAMs alone. The
line mask's 256 flops add about 1 mW of sequential power at the top, and its
clock tree draws 1.1 mW more.

Own checks
----------

All pass on the final layouts: skew schedule, insertion and skew, hold
buffers, flat timing, static drop with power by group, scan shift through
every chain with the spare census (28 and 36 groups, every kind in every
group, none on a chain or a clock, scan or reset net), four-state, the
floorplan check at both levels with its spare lines, and the equivalence of
both levels' final netlists with the RTL. Each new check fails on its
doctored input (``make check-floorplan-broken``, ``check-spares-broken``,
and ``check-ir-groups-broken``, whose top table lacks the clock group).

Not run or not closed
---------------------

- No ``signoff run --release``: the die-area goals are open by design until
  the limits hold the derived outlines.
- The stricter antenna deck of the closing notes was not run on these GDS.
- The spares are placed and checked, but no metal-only change has used them
  yet; that is release 1.4.
- The partition's grid pitch is 186 um against the plan's 135 to 150 um
  (specification, Spare cells).
- Block skew rose to 0.597 ns (0.8 ns limit), since the top's own registers
  are reached later than the partitions' at both corners.

CI
--

``.ci/run`` from a clean clone with an empty HOME at 67f6576 (the layouts and
checks of r22): 13 passed, 0 failed, in 43 minutes. The top's sign-off run
shared the machine for its first 34 minutes. The top's mutants, now apart
from its bench and coverage, took 1,697 s, and the partition's run of lock,
design, bench, coverage and mutants on four cores became the longest step
(2,567 s). CI therefore splits the partition's mutants off as well: four
sign-off runs side by side (bench and coverage on two and three cores,
mutants on five each). On that split, at f7cb8d4, from a clean clone with
an empty HOME and nothing else on the machine: 14 passed, 0 failed, in 1,590 s
(26.5 minutes). The longest steps were the top's mutants (1,560 s), the
top's bench and coverage (1,312 s), the partition's bench and coverage
(1,259 s) and its mutants (1,074 s); the flow took 330 s.
