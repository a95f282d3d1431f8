r08: first whole sign-off of the top, and the outline of the RTL freeze
=======================================================================

First whole run of the top
--------------------------

``signoff run signoff/pnc_top.toml --record`` ran on the r07 databases
(commit 1704443) after the partition's passing run on the same partition GDS.
It took 34 minutes on eight threads::

    SIGNOFF FAIL pnc_top (not signed off): 23 passed; failed: gatesim, rtl, structure, slack, clocks, electrical, constrained
    PASS  drc          3 of 3 items passed, 2038 s
    PASS  lvs          11 of 11 items passed, 688 s
    PASS  levels       1 of 1 items passed, 0 s

.. list-table::
   :header-rows: 1

   * - check
     - sign-off line
     - cause and fix
   * - structure
     - 9 unread inputs: apb_paddr[0], apb_paddr[1], apb_pwdata[25] ...
     - word-aligned addresses and no register over 25 bits; listed under
       [[allow]] with that reason
   * - electrical
     - port_buffers: 41 ports meet logic with no buffer or pad between
     - repair had taken out the front-end inputs' buffers; ports now keep
       them (set_opt_config -keep_port_buffers)
   * - slack
     - output_hold/shift/fast: -0.180 ns, apb_prdata[24]; 35 of 89 endpoints
     - the pclk registers stood 0.35 ns before the mean of scan_clk at the
       fast corner; the APB outputs hold 0.3 ns and the inputs 0.4 ns past
       pclk's mean arrival in the functional SDC, where the flow repairs hold
   * - clocks
     - port_skew/shift/slow/scan_clk: 1.301 ns, afe FIFO words at 3.594 ns
       against a mean of 4.895 ns
     - repair after the tree had rebuffered the scan clock's nets as data and
       taken 1.9 ns out of the balance; those cells and nets are now fixed
       once the tree stage has balanced them
   * - constrained
     - port_hold: rpt_ready timed for setup with hold cut
     - the shift SDC no longer sets rpt_ready's hold aside; it holds 0.2 ns
       past the mean in the functional SDC instead
   * - rtl
     - 99 of 4274 registers' next states differ from the RTL: u_pos.mag_negative[0] ...
     - the check pairs registers by name and cannot pair pnc_pos's unpacked
       per-partition arrays (616 RTL and 566 netlist registers without a
       partner); the equivalence run proves the final netlist equal to the
       RTL, so ``u_pos.*`` is listed under [[retimed]]
   * - gatesim
     - 6 of 24 items; synth/test=workload fails from seed1, seed3: report
       word 0 expected cf10805e, got 8b2b7a1f
     - open: from random starts, the nine runs that reset only once give a
       wrong first report and later words off by a few counts; all-ones starts
       and the three runs with further resets pass, and the partition-level
       runs (top as RTL) pass from every start. The register that keeps its
       power-up value through the first reset is not found yet.

Outline of the RTL freeze
-------------------------

The outline derived in the specification (Outline at RTL freeze) was placed
and routed: partition 813.6 x 1,627.2 um, column 206.4 um, block 3,580.8 x
1,790.4 um. Two north pins of the top found no slot over the 206.4 um column,
so the north pins may also use the first channel. From an empty build at
commit c5b7ace, in 4 minutes 46 seconds:

.. list-table::
   :header-rows: 1

   * - level
     - utilization placed
     - setup WNS after ECO (ns)
     - hold WNS after ECO (ns)
     - router violations
     - hold cells
   * - pnc_part
     - 62.6%
     - +0.085
     - +0.071
     - 0
     - 0.91%
   * - pnc_top
     - 64.1%
     - +0.379
     - +0.085
     - 0
     - 1.04%

The partition's whole sign-off on it failed one check::

    FAIL  slack  setup/func/slow_1p08V_125C: -0.08946 ns, u_demod.mix_step[2] to u_demod.err_pick[7]; 1 of 7885 endpoints miss
    SIGNOFF FAIL pnc_part (not signed off): 27 passed; failed: slack

and the own insertion check found 2.738 ns from the partition's clock pin at
the slow corner, over the 2.7 ns limit: the RAM tap now arrives at 1.274 ns
(0.906 ns on the first outline) and the trim put six delay stages ahead of the
register tree, one more than before. The layout therefore keeps the first
outline for this pass, and the derived one stays open.

On the first outline, keeping the port buffers cost the partition 0.26 ns of
setup (-0.186 ns after the ECO), while its repair had kept them without being
asked, so the setting applies to the top alone. The partition is then the
same database, bit for bit, as the one that passed (GDS sha256 2c327c76).
The top closes at +0.034 ns setup and +0.077 ns hold, with hold cells at
1.39% of its cell area.

Second whole run of the top
---------------------------

On commit 7d72896, after the partition's passing run on the same partition
GDS, in 37 minutes::

    SIGNOFF FAIL pnc_top (not signed off): 27 passed; failed: clocks, electrical; open: gatesim
    fail port_skew/shift/slow_1p08V_125C/scan_clk: 0.65627 ns (at most 0.6)
    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst input5299/X 328.1 fF (at most 300)
    figures: setup_slack_ns=0.085159 hold_slack_ns=0.030397 cell_area_um2=5.0771e+05 power_mw=247.7

Slack, DRC, LVS, structure, rtl (with pnc_pos under [[retimed]]), constrained
and every other check passed. The gate-level bench failed 18 of 48 runs on
each netlist, from two of the three random starts, as in the first run.
Port skew fell from 1.301 to 0.656 ns; input5299 is the scan clock's input
buffer, held fixed with the balance. Its check lines are in
``runs/signoff/pnc_top.txt`` and its figures in ``runs/signoff.csv``.
