r09: closure on the outline derived at RTL freeze
=================================================

The locked limits now hold the derived outline as die-area goals, so both
levels were laid out on it again (commit 0b5c9c5): partitions of 813.6 x
1,627.2 um, a 206.4 um column and a 3,580.8 x 1,790.4 um block. The floorplan
check places the partition at 62.6% and the top at 64.1%. As in r08, the flow
closed both levels, but two faults remained that only the checks show.

.. code-block:: text

   slow   clk_dsp  partition   3784   2.500   2.738   0.238   2.7   0.6 insertion 2.738 ns over 2.7
   fail slew/func/slow_1p08V_125C: 4 pins over; worst u_clk_rst.u_dsp_mux.u_cell/A1 2.649 ns (at most 2.507)
   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst input5308/X 416.5 fF (at most 300)

Partition clock insertion
-------------------------

The tree builder's branch to the eight RAM clock pins ran from a tap at the
pin through six levels, with a first wire of 1,087 um to a buffer in the
middle of the RAMs and from there back out to each band. It reached the RAMs
at 1.19 ns, so the register line needed six stages to set the 1.30 ns offset,
and the registers came to 2.50 to 2.74 ns. The branch is now built by the
clock-tree stage itself: the tap at the pin, one sg13g2_buf_16 at the middle
of the spine and one sg13g2_buf_8 drop in the spine level with each RAM's
clock pins. The RAMs are reached at 0.77 to 0.80 ns, the register line needs
two stages, and the insertion falls to 2.22 ns.

A second trial also routed the clock trunk nets on Metal4 and Metal5 only. It
moved the insertion by 2 ps and was not kept.

Partition setup
---------------

With the new branch, the sign-off's slack at the partition was -0.069 ns
(flow +0.052 ns), on the demodulator's error pick:

.. code-block:: text

     4  401.1078    1.0239    0.8136    4.4358 v rebuffer2115/X (sg13g2_buf_2)
     7   39.1591    0.7295    1.4256    5.8614 ^ _18886_/Y (sg13g2_nor2_1)
     1  222.5971    1.1467    0.9674    7.1086 v rebuffer7051/X (sg13g2_buf_1)
     1  209.0170    1.3204    1.0639    8.5626 ^ rebuffer2781/X (sg13g2_buf_1)
                                        -0.0688   slack (VIOLATED)

The first mux level (_18886_, _18967_) stood at y = 370 um in lane 3's band,
with the select coming from u_demod.mix_step at y = 1,081 um and the result
returning there. The lane regions had taken in every cell in the forward cone
of a lane register, so logic that only carries a lane's results to the
demodulator was held in the band. The regions now hold only cells that feed a
lane's own registers or RAM. That alone moved the worst path to the shared
slot counter (u_seq to the lanes' error registers) and left the flow at
+0.053 ns after the ECO. The slews of 1.0 to 1.4 ns on such long nets were
where the flow and the sign-off differed most (0.16 ns on the path above), so
repair now holds data slews to 0.8 ns. Together the two changes bring the
flow to +0.212 ns and the sign-off to +0.085 ns. A larger ECO setup margin
(0.15 ns) without the slew limit gave only +0.063 ns in the flow.

Top
---

The scan clock's port buffer, an sg13g2_buf_1 held fixed after the shift-mode
balance, drove 416.5 fF. It is now sized to sg13g2_buf_8 before the balance.
The balance also matches the mean arrival at each domain's port registers,
1,029 of them, instead of every register. On the new partition views the
top's tree balanced the partitions' registers to within 0.32 ns of its own.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - before (0b5c9c5)
     - after (5cfb0d5)
   * - partition insertion from the pin, slow
     - 2.738 ns
     - 2.258 ns
   * - tap RAM offsets, slow and fast
     - -1.34 to -1.35 ns (tree estimate)
     - -1.31 to -1.33 ns, -0.53 to -0.57 ns
   * - partition setup, flow after the ECO and sign-off
     - +0.085 ns, not run (r08: -0.089 ns)
     - +0.212 ns, +0.085 ns
   * - partition hold, sign-off
     - not run
     - +0.086 ns
   * - top setup and hold, sign-off
     - not run
     - +0.874 ns, +0.098 ns
   * - clock skew across the block, slow and fast
     - 0.673 ns, 0.236 ns
     - 0.319 ns, 0.164 ns
   * - top shift port skew, slow
     - 0.443 ns
     - 0.325 ns
   * - scan_clk port buffer load
     - 416.5 fF
     - within 300 fF
   * - partition cell area
     - 440,513 um2 (r08)
     - 443,003 um2

The sign-off figures come from ``signoff run --only`` on slack, clocks and
electrical (partition) and on slack, clocks, electrical, sdc, constrained and
exceptions (top). The whole sign-off was not run on this build. The project's
checks (schedule, insertion, hold buffers, flat timing, IR, scan shift and
four-state) all passed on it.
