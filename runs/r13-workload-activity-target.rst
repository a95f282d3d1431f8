r13: static drop from the workload's activity, written by make
================================================================

Run r11 took the IR check's power from the workload's activity, but the
activity file was written by hand and ``make check-ir`` kept the toggle-rate
estimate. ``make activity`` now runs the bench's workload case (seed 1) on
the final netlists of both levels, in four states from an unknown start with
the kit's cell and RAM models and no delays, and writes the activity of every
net under ``pnc_tb/dut``. ``make check-ir`` depends on that file. It runs one
timer session for the top's own cells and one for each partition instance
(``u_part0`` to ``u_part3``), and the block's drop is the top's added to the
worst partition's.

We ran both targets on copies of the final netlists, DEF and typical
parasitics of both levels and the partition's abstract and typical Liberty,
from a build whose stamps match the sources of the release commit dbef9aa.
The estimate on these databases gives the release run's figures exactly.

Runs
----

``make activity`` took 4 min 49 s on three threads (1.0 GB) and passed::

    NOTE 500841.6 ns: 150 sets in 19200 clk_dsp cycles
    FIGURE sample_interval_cycles 128
    run workload: 62605 clk_dsp cycles, 7 report words, 0 errors
    BENCH PASS

``make check-ir`` took 123 s, with five sessions of one thread, three at a
time. Every net of the file was placed::

    pnc_top: ... power from the workload's activity, 27666 of 27666 nets set
    pnc_part/u_part0: ... power from the workload's activity, 24862 of 24862 nets set
    block power 247.7 mW, the top's own cells and 4 partition sessions
    block            VDD                               0.286      3.0 met
    block            VSS                               0.150      3.0 met
    CHECK PASS

``make check-ir-estimate`` (55 s) gives the toggle-rate figures on the same
databases for comparison.

Results
-------

TopMetal2 straps assumed every 100 um, typical corner. The partition rows
give the worst of the four instances for the workload (they differ by at
most 0.001% of VDD).

.. list-table::
   :header-rows: 1

   * - level
     - power, estimate (mW)
     - power, workload (mW)
     - VDD drop, estimate
     - VDD drop, workload
     - VSS drop, estimate
     - VSS drop, workload
     - VDD drop, workload in r11
   * - pnc_part
     - 68.9
     - 54.5 to 55.0
     - 0.307%
     - 0.130%
     - 0.137%
     - 0.081%
     - 0.078%
   * - pnc_top, own cells
     - 53.6
     - 28.5
     - 0.251%
     - 0.156%
     - 0.083%
     - 0.070%
     - 0.461%
   * - block
     - 
     - 247.7
     - 0.558%
     - 0.286%
     - 0.219%
     - 0.150%
     - 0.539%

The power agrees with r11 (246.0 mW) and with the sign-off's own workload
run of the release run (55.1 mW a partition, 248.9 mW for the block) to
within 1%. The drops do not. The top's VDD drop falls from 0.461% in r11 to
0.156%, and the partition's rises from 0.078% to 0.130%. The r11 build had
another grid and placement (its estimate gave 0.539% in the top against
0.251% now), so the two sets of drops come from different databases. We have
not traced where the current sits in either.

Negative checks
---------------

- ``make check-ir-broken`` fails at 25 times the estimated power as before
  (``pnc_part VDD drops 3.328%, over 2.0%``, block 7.262% VDD), and on the
  scope ``pnc_tb/dut/u_part9``, which sets no net
  (``pnc_part/u_part9 set no net``). It took 67 s.
- ``make activity-broken`` leaves bit 0 of the report data undriven in a copy
  of the top netlist. The bench reports ``rpt_data or rpt_last unknown while
  rpt_valid is high`` from 145,672 ns on and ends with ``BENCH FAIL: 13
  errors``. Note that the simulator still exits 0, so only the test of the
  last line fails the run, and no activity file is left. It took 331 s.

Not checked
-----------

- Glitches are not in the activity, since the netlists ran without delays.
- The power rests on the kit's typical views and the nominal extraction.
  No other corner was run.
- ``make signoff`` and the other own checks were not run on this change.
