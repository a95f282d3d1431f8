r06: partition timing closed, first whole sign-off of the partition
====================================================================

First whole sign-off
--------------------

``signoff run signoff/pnc_part.toml`` ran in full for the first time on the
r04 flow (commit e756954) from an empty build. It took 31 minutes. DRC, LVS,
routing, antenna, grid, IR, equivalence, crossings, coverage and mutants
passed; five checks failed::

    FAIL  structure    unread_input: ref_tap[0..4], smp_set_done, scan_mode
    FAIL  electrical   slew/func/slow_1p08V_125C: 4 pins over; worst remap9933/A 2.77 ns (at most 2.507)
    FAIL  slack        setup/func/slow_1p08V_125C: -1.4439 ns, u_demod.mix_step[1] to u_demod.residual_q[12]
                       recovery/func/slow_1p08V_125C: -0.13657 ns, rst_n to u_seq.wr_addr[0]
    FAIL  gatesim      fails from ones: pnc_ref_hist.sv:418: Assertion failed
    ERROR record       runs/signoff.csv has no row for pnc_part

Causes and fixes
----------------

The setup misses were all paths between the spine and the lane bands. Grouped
by start and end on the routed database:

.. list-table::
   :header-rows: 1

   * - from
     - to
     - endpoints
     - worst (ns)
   * - u_demod.mix_step
     - u_demod.residual_q
     - 6
     - -1.417
   * - u_in.filter_x
     - lane filter products
     - 32
     - -0.952
   * - u_demod.dp_step
     - u_in sample buffer
     - 205
     - -0.718
   * - u_seq.stage_slot
     - lanes
     - 38
     - -0.417

Global routing of the partition overflowed at the spine's east edge, beside
the corners of the tap RAMs, and the nets that were rerouted round it lost
up to 1.5 ns against their estimates. A resize-only ECO on the routed database
brought the worst path to -0.334 ns, and a buffering ECO, whose new wires went
round the same crowded corners, to -1.030 ns. Each lane now holds its own last
register of filter_x and update_gx, the demodulator picks a line's error one
cycle before adding p, and the pen-sweep write into the sample buffer is
registered. Port latencies are unchanged, and the bench passes its 12 runs.

The gate-level bench stopped at the first clock edge in every run that started
from all ones, because pnc_ref_hist's assertion enable was a single register
that started at 1 ahead of the reset. The enable is now a 4-bit code that only
a reset leads to, in pnc_ref_hist and pnc_set_ctrl.

The ECO stage (``flow/eco.tcl``) now follows detailed routing: design-rule,
setup and hold repair on the extracted wires, legalization of the new and
resized cells alone, and rerouting of every net on a changed cell.

The top's dem_ capture registers needed 859 hold cells (2.3% of its cell
area). The partition's dem_ outputs now hold 0.5 ns past the mean clock
arrival. With 0.4 ns the top still needed 576 hold cells (1.7%), so 0.5 ns
was kept.

Results
-------

Flow figures from commit feb5f7c's flow with 17cb8e1's constraints, from an
empty build; slack from the flow's extraction, slow corner for setup.

.. list-table::
   :header-rows: 1

   * - level
     - stage
     - setup WNS (ns)
     - hold WNS (ns)
     - router violations
   * - pnc_part
     - route, before / after ECO
     - -0.090 / +0.072
     - +0.062 / +0.091
     - 0
   * - pnc_top
     - route, before / after ECO
     - +0.765 / +0.802
     - +0.035 / +0.098
     - 0

The partition's second whole sign-off (commit 17cb8e1) passed 26 checks and
failed two: structure, on scan_mode, which nothing in the partition reads
since its clock and reset come already switched from the top, and slack,
which asked for the met setup row to be taken out of signoff/pending. Setup
was +0.029 ns and hold +0.082 ns at sign-off. With scan_mode listed and the
row removed, the third whole run (commit 7699909, with ``--record``) gave::

    SIGNOFF PASS pnc_part: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
    figures: synth_cells=18597 cell_area_um2=4.4108e+05 power_mw=54.849 setup_slack_ns=0.029035 hold_slack_ns=0.081799

Its check lines are in ``runs/signoff/pnc_part.txt`` and its figures in
``runs/signoff.csv``. It took 24 minutes on eight threads.

The project's own checks on the same databases:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - RAM clock schedule
     - tap RAMs -1.279 to -1.313 ns slow, -0.518 to -0.533 ns fast; report
       RAMs -1.479 and -1.483 ns slow, -0.564 and -0.566 ns fast; all within
       0.2 ns
   * - insertion and skew
     - insertion at most 3.863 ns from the port and 2.386 ns in the
       partition; skew 0.409 ns in the partition, 0.697 ns across the block
   * - hold-buffer area
     - partition 0.927%, top 0.137%, block 0.752%
   * - flat timing
     - func setup +0.089 ns, func hold +0.073 ns; shift hold -3.177 ns slow
       and -1.285 ns fast, taken up in r07
