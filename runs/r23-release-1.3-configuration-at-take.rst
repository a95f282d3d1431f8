r23: release 1.3, the set's configuration taken at its take
===========================================================

A configuration copy that landed while a set was processed changed that
set's CTRL.PEN_EN and SYMBOL.LENGTH. The top's RTL was repaired, the top was
laid out anew on release 1.3's outline, and both levels went through the
whole sign-off and every own check again. The partition's RTL, layout and
GDS are those of r22 (GDS sha256 51550792...). The floorplan check no longer
passes a placed layout that has lost its scan chains.

Fault and cause
---------------

The interface note (APB registers) lets a copy reach clk_dsp within 16 pclk
cycles of a write, and the sets taken after that use it. CTRL.PEN_EN and
SYMBOL.LENGTH, however, went from the clk_dsp copy through pnc_smp_dist
straight to the partition ports, and pnc_part_in takes them at its context
point, halfway through a set. The hop scheduler ends a symbol by the
SYMBOL.LENGTH held at the take, so a SYMBOL write that landed during a
symbol's last set ended the symbol at 64 sets and divided its sums by 2^7.
The new case cfgstep (played at the end of +test=cfgreset, and alone by
+test=cfgstep) shows it on the RTL before the repair:

.. code-block:: text

   word  expected   got
   1     893fc202   893fc101   MAG 514 against 257, sums divided by 2^7
   2     894001e4   89400472   next symbol's pen estimate halved
   4     8540028c   8540028b   PEN_EN toggled in mid-set
   5     8540025f   85400254
   6     854001e6   854001ef

The same check of every other field found two one-cycle windows of the same
kind: the set controller samples ADAPT_EN one cycle before the take, and the
carrier steps by PINC0 to PINC3 one cycle after it.

Repair
------

pnc_ref_hist takes PEN_EN, SYMBOL.LENGTH, ADAPT_EN and PINC0 to PINC3 on
set_take, beside MU_SHIFT and EPS, in the cycle in which the hop scheduler
takes SYMBOL.LENGTH and HOP_SEQ. The partitions' cfg_pen_en and cfg_sym_sel
come from those registers through the interface registers, so the partitions
are unchanged. ADAPT_EN joins the update enable in pnc_ref_hist, and the set
controller's own input is held at 1. GAP_LIMIT (a set's begin), HOP_LINE (a
strobe), THRESH and RPT_EN (the report write) and the line mask (once per
symbol) act at other events, and the interface note now gives each of those
rules. The top gains 68 registers (5,170 in all) and comes to 23,809 cells
synthesized (r22: 23,474).

Files changed that the lock holds in its previous revision: rtl/pnc_top.sv,
rtl/pnc_ref_hist.sv, rtl/pnc_smp_dist.sv, tb/pnc_tb.sv and
tests/cases/README.rst. tests/cases/cfgstep/ is a new case; the eight older
cases are unchanged (``python3 model/gen_cases.py --check``).

Floorplan check
---------------

``flow/check_floorplan.tcl`` printed SKIP for chains and spare-chains when it
found no chain and still ended with CHECK PASS. It now fails both lines on a
layout whose scan flops are placed and that holds no chain, and keeps SKIP
only while the scan flops are unplaced. ``make check-floorplan-broken`` has a
fourth partition case with every SCD pin taken off its net:

.. code-block:: text

   FAIL chains                 0 chains of 4, 0 of 3784 scan flops
   FAIL spare-chains           no chain stitched in a placed layout, so spares on chains cannot be judged
   CHECK FAIL: 2

A surviving mutant
------------------

The first whole run on the repaired top (commit f18f81b) gave the same
verdicts as below, but its mutant draw, which follows the RTL, left a new
survivor: bit 52 of the clk_dsp configuration copy (PINC2 bit 11) stuck at
0. No case wrote PINC2 with that bit set while hop 2 carried the pen. The
cfgstep case now runs its first part on hop 2 (HOP_SEQ 0xD8, a frame strobe
at set 32) with PINC2 = 0xCFFF, which differs from the reset value in every
bit, and the generator checks that PINC2 with any one bit left at its reset
value changes a report. The mutant is then caught by +test=cfgreset, and
the top's draw catches 27 of 30 (r22: 26). CI at the same commit failed its
assertion check, whose cases name the assertions of pnc_ref_hist by line,
24 lines up; the lines were moved and the check passes.

Top layout
----------

The top was built from synthesis on release 1.3's outline, with the flow
unchanged. Its utilization is 64.5% placed (r22: 63.6%), and the spare stage
placed 36 groups again (35 asked). The new registers moved the clock tree
and the repair:

.. list-table::
   :header-rows: 1

   * - figure
     - r22
     - r23
   * - report RAM offsets, slow and fast
     - -1.354 and -1.358 ns, -0.555 and -0.556 ns
     - -1.243 and -1.244 ns, -0.511 ns
   * - insertion from the port, slow
     - 3.720 ns
     - 3.474 ns
   * - skew across the block, slow
     - 0.597 ns
     - 0.493 ns
   * - hold buffers, top and block
     - 0.985% and 0.702%
     - 0.602% and 0.612%
   * - setup and hold at sign-off, top
     - +0.423 and +0.074 ns
     - +0.595 and +0.085 ns
   * - flat timing: func setup slow, func hold fast, shift hold fast
     - +0.144, +0.049, +0.014 ns
     - +0.144, +0.041, +0.114 ns
   * - static drop VDD, top and block
     - 0.198% and 0.434%
     - 0.161% and 0.397%

The report RAMs stay within 0.06 ns of -1.30 ns at the slow corner and
0.04 ns of -0.55 ns at the fast corner.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` at commit 201f672 (55 minutes;
excerpts in ``runs/signoff/r23_pnc_part.txt`` and ``r23_pnc_top.txt``):

.. code-block:: text

   SIGNOFF OPEN pnc_part (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN pnc_top (not signed off): 28 passed; open: levels, goals; not applicable: frozen, rebuilt, faults, record

As in r22, only the die-area goals are open, since the locked goals still
hold release 1.1's outline (``signoff/pending``), and at the top the levels
check, which finds the partition's run OPEN for the same goal. The top's
bench runs took 61 s (r22: 150 s), its
coverage is 99.2% of lines and 98.7% of branches, and its mutant draw
catches 27 of 30 (survivors 11, 19 and 20, each examined in the cases'
README). The partition's figures equal r22's.

Every own check gives CHECK PASS on the final layouts: skew schedule,
insertion and skew, hold buffers, flat timing, static drop from the
workload, scan shift with the spare census, four-state, and the floorplan
check at both levels; both levels' final netlists are equivalent to the
RTL. ``make check-floorplan-broken`` and ``check-assertions-broken`` fail
as they must.

CI (``.ci/run`` from a clean clone with an empty HOME) at b10cd9b, the
README commit after this record: 14 passed, 0 failed, in 1,149 s.

Not run: ``signoff run --release``, the stricter antenna deck, the
random-start bench runs other than cfgstep's, and the netlists under the
directed runs.
