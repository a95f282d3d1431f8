r10: the first reset from a random start, and register names in pnc_pos
========================================================================

Gate-level runs from a random start
-----------------------------------

In r08 the sign-off's gate-level runs of the top failed 18 of 48 runs on each
netlist. From two of the three random starts, the nine runs that reset only
once gave a wrong first report word and later words off by a few counts::

    synth/test=workload from seed1, seed3: report word 0 expected cf10805e, got 8b2b7a1f

All-ones starts passed, and so did the three runs with further resets and the
partition-level runs, in which the top is RTL and the partitions netlists.

We ran the top's synthesized netlist, with the partitions as RTL, in the
simulator from three random starts (two-state, drawn over pnc_top and
everything below it) and wrote every top flop's Q at the release of
rst_dsp_n, 1,400 clk_dsp cycles later, and at the first report word.

- At the release every top flop on a reset net held 0, apart from the first
  synchronizer stages of the domains already released.
- 1,400 cycles later the three starts still agreed on every reset flop of the
  top. 1,077 of the 1,714 flops without a reset differed, all of them data
  (FIFO entries and heads, set assembly words, the interface data registers,
  the report queue and APB response words).
- At the first report 575 reset flops differed, 556 in u_pos and 19 in
  u_rpt_buf.rpt_data, all fed by the partitions' ``dem_`` outputs.

So no register of the top kept its power-up value. The wrong values came
from the partitions. The top's reset synchronizer (u_clk_rst.u_dsp_rst)
powered up at 0 in these starts, so the partitions' rst_n was low from the
first instant and never fell. In every partition, the integrators and pen
estimates of pnc_demod (g_line[*].line_i, line_q, line_est_i and line_est_q)
sit behind clock gates that stay closed in reset. Their RTL takes the reset
only on a falling rst_n or a rising gated clock, so 61 of the 64 lines (64 of
64 from the second start) still held their power-up values 1,400 cycles after
the release. A flop of a netlist resets on the level, which is why the
partition netlists passed, and a synchronizer that powers up at 1 gives the
falling edge, which is why all-ones starts and later resets passed.

The RTL fails in the same way once the synchronizer is drawn at 0. The
workload run from random starts 7 and 9 (pnc_top drawn, held_n at 0) gave
report word 0 as 898c7aaa and 86a23a9b against cf10805e.

Both gates of each line now also open while rst_n is low, so the registers
take their reset from any start. The partition's synthesis grows from 18,601
to 18,693 cells (area 933,173 to 934,693 um2), with the estimate's spare time
at 0.08 ns against 0.09 ns. rst_n now reaches the 32 gate enables of each
demodulator as a clk_dsp path, with 3.2 ns after the 60% input budget and a
0.75 ns setup at the gate. In the synthesized netlist with ideal clocks the
sum gates have 1.99 ns of slack, while the estimate gates hang on the
unbuffered reset net of 1,978 pins, which only the layout buffers. The
partition must be laid out again, and the top on its new views.

The sign-off's gate-level check then passed every run on the top's
synthesized netlist and on the main build's routed top, from
seed1, seed2, seed3 and all ones. The pending row is removed.

``make sim-random`` repeats every bench run on the RTL with the top's
registers at 0 and the partitions' drawn at random. The synchronizers then
always start low, so the run does not depend on a lucky draw.

.. list-table::
   :header-rows: 1

   * - run
     - before the fix
     - after the fix
   * - RTL, workload, random starts 7 and 9 (pnc_top drawn)
     - word 0 898c7aaa, 86a23a9b
     - BENCH PASS
   * - RTL, ``make sim-random`` (workload and hop)
     - word 0 c4c73875 and c4c778a3
     - BENCH PASS
   * - RTL, ``make sim-random`` (all eleven runs)
     - not run
     - 11 of 11 pass
   * - top synthesized netlist, workload, random start 1
     - word 0 c4c73875, 4 words wrong
     - BENCH PASS
   * - sign-off gatesim, synthesized and routed top netlists
     - 18 of 48 runs fail on each (r08)
     - 24 of 24 items pass

Mutants after the fix
---------------------

The partition's draw is unchanged, 26 of 30 and 19 of 20 of the control
draw, and coverage passes at both levels. The top's draw falls from 26 to 25
of 30 (bar 26)::

    FAIL  mutants      1 of 2 items passed, 1208 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 2 set aside)
            note: survivor 32 (all): rtl/pnc_demod.sv:218: u_part1.u_demod.g_line[15].line_q is never reset

Mutant runs start from all ones. Before the fix, the register without its
reset kept that value behind the closed gate and spoilt a report. With the
gate open in reset, it loads the sum of a cleared line and a cleared product
within two clk_dsp edges, and every reset of the specified length gives more
than two, so no legal reset at the ports can show the lost reset. The miss
is listed in the pending file with this cause.

Register names in pnc_pos
-------------------------

pnc_pos kept its per-partition registers in unpacked arrays, which synthesis
names by element and bit (``u_pos.peak_mag[0][3]``), while the RTL check reads
them by bit. The [[retimed]] entry that covered u_pos is removed, since
nothing was retimed, and the registers are now packed vectors. On a top
netlist synthesized before and after, each checked with ``--only rtl``:

.. list-table::
   :header-rows: 1

   * - figure
     - unpacked arrays
     - packed vectors
   * - rtl check
     - FAIL, 5 of 6 items
     - PASS, 7 of 7 items
   * - registers whose next state differs
     - 101 of 4,268
     - 0
   * - RTL registers without a partner
     - 624
     - 0
   * - netlist registers without a partner
     - 574
     - 0

The check compares from matching start states, and the gate-level fault
passed on the unchanged top netlist once the demodulator was fixed, so the two
had separate causes. The eleven bench runs pass with the packed vectors.

Not run
-------

- Neither level was laid out again. The RTL check ran on synthesized top
  netlists written to DEF without placement. The gate-level check ran on a
  synthesized top with the packed vectors and on the routed top of the main
  build, which still has the unpacked arrays.
- The timing of rst_n into the demodulator's gate enables rests on the
  synthesized partition alone, without layout.
- Apart from coverage and mutants, the partition's sign-off was not repeated
  with the demodulator fix, and neither were the equivalence runs.
- pnc_lane (err_q) and pnc_part_out (dem_line, dem_i, dem_q) have the same
  pattern of a reset flop behind a gate that is closed in reset. Their
  power-up values are overwritten before they are used, and every run passes
  from random starts, so they were left as they are.
