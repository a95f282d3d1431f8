r11: power and static drop from the sustained workload
=======================================================

The IR check had taken its power from one toggle rate (0.2 of the clock) on
every signal, so its figures were estimates. We ran the bench's workload
(+test=workload, seed 1) on the final netlists of both levels of the build of
commit 5559229 on the outline derived at RTL freeze, in four states from an
unknown start, with the kit's cell and RAM models and no delays, and wrote
the activity of every net under ``pnc_tb/dut``. The run passed::

    NOTE 500841.6 ns: 150 sets in 19200 clk_dsp cycles
    FIGURE sample_interval_cycles 128
    run workload: 62605 clk_dsp cycles, 7 report words, 0 errors
    BENCH PASS

The whole 500.8 us run is in the activity, the tap clear after reset
included. Glitches are not counted, since the netlists ran without delays.

Cause and fix
-------------

Read straight into the timer, the activity file set 148 of the partition's
87,244 pins, its ports alone. The file lists nets, and in a flat netlist the
timer's reader finds no pin of an instance under those names. The IR script
now sets the toggle density and duty of each listed net on the pin or input
port that drives it, which placed every net of the file: 24,508 of 24,508 in
each partition and 27,115 of 27,115 in the top. Given no activity file, it
keeps the toggle rate and its report marks the power an estimate. It stops
on a file that sets no net (tried with the scope ``pnc_tb/dut/u_part9``).

Results
-------

The sessions of ``make check-ir`` at the typical corner, with TopMetal2
straps assumed every 100 um, one thread each. The top's session counts its
own cells and the report RAMs. The partitions are macros there, and their
power is counted in their own sessions, one for each instance's activity.

.. list-table::
   :header-rows: 1

   * - level
     - power, estimate (mW)
     - power, workload (mW)
     - VDD drop, estimate
     - VDD drop, workload
     - VSS drop, estimate
     - VSS drop, workload
   * - pnc_part (u_part0)
     - 68.8
     - 54.3
     - 0.372%
     - 0.072%
     - 0.407%
     - 0.122%
   * - pnc_part (u_part1)
     - 
     - 54.0
     - 
     - 0.070%
     - 
     - 0.122%
   * - pnc_part (u_part2)
     - 
     - 54.4
     - 
     - 0.075%
     - 
     - 0.122%
   * - pnc_part (u_part3)
     - 
     - 54.6
     - 
     - 0.078%
     - 
     - 0.122%
   * - pnc_top, own cells
     - 53.3
     - 28.7
     - 0.539%
     - 0.461%
     - 0.337%
     - 0.258%
   * - block
     - 
     - 246.0
     - 0.911%
     - 0.539%
     - 0.744%
     - 0.380%

The block's workload power is the top's own 28.7 mW and the four partitions'
216.3 mW. The block's drop adds the worst partition to the top, against the
3% limit. The sign-off's own workload run gave 54.85 mW for the partition and
247.7 mW for the block at commit 7d72896 (``runs/signoff.csv``), on the first
outline. The partition's drop falls by far more than its power, and we have
not traced where the estimate's extra current sits.

Not checked
-----------

- No make target writes the activity file, so ``make check-ir`` still gives
  the estimate. The workload figures above were made by hand.
- The power rests on the kit's typical views of the cells and RAMs and on
  the nominal extraction. The whole sign-off's power check was not run on
  this build.
