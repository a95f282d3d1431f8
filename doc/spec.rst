Vilnius-PNC specification
=========================

Vilnius-PNC removes display noise from the 64 pen-receive sense lines of one
touch and pen controller. The analog front end digitizes every line and two
reference pickups, one on the source driver and one on the common electrode.
For every line an adaptive filter on the two references estimates the display
noise, the estimate and the remodulated pen signal are subtracted, and the
residual is demodulated against the pen carrier. The top turns the 64
demodulated lines into a pen position and a downlink bit per symbol, leaving
out any line that software has masked, and sends one report word per symbol
to the host interface.

The block is built in IHP SG13G2 as four identical hardened partitions
(``pnc_part``, instances ``u_part0`` to ``u_part3``) and a top (``pnc_top``).
The main clock clk_dsp runs at 125 MHz. What is seen at the ports and
registers, and every width, rounding and saturation, is given in the
interface note (Vilnius-PNC interface). This note gives the architecture,
clocking, timing plan and floorplan, with the sizes derived.

Processing
----------

One sample of every line plus one reference word is a set. The front end
delivers sets at up to 900 kS/s. The lanes process a set in exactly 128
clk_dsp cycles and take the next complete set in the following cycle, so the
capacity is 977 kS/s.

- Each partition serves 16 lines with four lanes. A lane owns four lines and
  their taps in one two-port tap RAM.
- Slot s of a set (0 to 127) processes tap k = s / 4 of lane line l = s mod 4.
  The four lines are interleaved tap by tap, so each reference value is used
  in four consecutive cycles.
- A tap is read from port B, registered at once, used for the filter product
  and updated in the same pass. The updated tap is written through port A four
  cycles later at the same address. Every word is read once per set, so there
  is no read-after-write hazard inside a set.
- The update is delayed NLMS. The top broadcasts, for every tap, the reference
  value for the filter and the product of the previous set's gain and
  reference value for the update, so a lane needs one filter multiplier and
  one update multiplier and no divider.
- The error of a line reaches its tap 0 update of the next set within 5 cycles
  of the line's last accumulate. This loop is checked by an assertion in
  ``pnc_lane``.
- The demodulator of each partition mixes every residual with the carrier of
  its own set and integrates I and Q over the symbol. At a symbol end it
  sends 16 I/Q pairs to the top and updates the pen estimate.
- The top finds the peak line, with masked lines counting as 0, interpolates
  the position with a sequential divider, slices the downlink bit and writes
  a report word into the report buffers.

The reference history unit takes the configuration that a set uses when the
lanes take the set, and holds it to the set's end, so a copy that lands while
a set is processed acts from the next set. The partitions get CTRL.PEN_EN and
SYMBOL.LENGTH from these registers, through their interface registers.

Updates are suppressed until the reference history holds 17 consecutive
words after any gap, and in the first set of a new hop, because in both cases
the stored error or the history does not match the taps that it would update.

Line mask
~~~~~~~~~

On some panels one sense line is open or shorted. After cancellation such a
line shows a large, steady magnitude, wins the peak search in every symbol
and hides the pen. The line mask holds one bit for each of the 64 lines
(LINE_MASK0 and LINE_MASK1), and a set bit takes its line out of the position
search. A masked line is still cancelled and demodulated in its partition,
and its pen estimate is formed as before, so the mask lives in the top alone.

- ``u_apb_regs`` holds the mask in ``line_mask[63:0]``, beside the
  configuration struct. A write of either word marks the configuration dirty,
  and the mask crosses to clk_dsp in the configuration snapshot and
  handshake, as one set with the rest of the configuration.
- ``u_pos`` loads the clk_dsp copy into ``symbol_mask`` as line 0 of a symbol
  enters the magnitude pipeline. A masked line's magnitude is forced to 0
  there. At the neighbour step a masked neighbour of the peak takes the value
  of the other neighbour, so the interpolation never leans toward a masked
  line.

The mask is held four times:

.. list-table::
   :header-rows: 1

   * - register
     - clock
     - loaded
     - needed for
   * - ``u_apb_regs.line_mask``
     - pclk
     - on an APB write
     - the register itself
   * - ``u_apb_regs.snapshot_mask``
     - pclk
     - with the configuration snapshot
     - stable data across the handshake
   * - ``u_apb_regs.copy_mask``
     - clk_dsp
     - at the handshake's take, with the configuration copy
     - the configuration in clk_dsp
   * - ``u_pos.symbol_mask``
     - clk_dsp
     - as line 0 of a symbol enters the magnitude pipeline
     - one whole mask for every symbol

That is 256 flops, 128 in each domain. The snapshot and the clk_dsp copy are
what the crossing needs. Without the per-symbol copy, a mask that lands while
a symbol's lines arrive would split that symbol between two masks. The exact
rules are in the interface note (Vilnius-PNC interface, Line mask).

Units
-----

.. list-table::
   :header-rows: 1

   * - level
     - unit
     - contents
   * - pnc_top
     - pnc_afe_rx
     - clk_afe capture, five asynchronous FIFOs, flush handshake, set assembly
   * - pnc_top
     - pnc_ref_hist
     - reference history, power and gain, tap-order broadcast, set and clear
       scheduling
   * - pnc_top
     - pnc_nco, pnc_hop_sched
     - carrier phase per hop and quarter-wave table, hop selection from the
       display strobes
   * - pnc_top
     - pnc_smp_dist
     - interface registers of each partition
   * - pnc_top
     - pnc_pos
     - per-symbol line mask, peak search, interpolation, bit slicer, report
       words
   * - pnc_top
     - pnc_rpt_buf
     - double buffer in two report RAMs, valid/ready stream
   * - pnc_top
     - pnc_apb_regs
     - APB slave, configuration registers and line mask, handshakes to
       clk_dsp, counters
   * - pnc_top
     - pnc_clk_rst
     - clock muxes for scan, reset synchronizers
   * - pnc_part
     - pnc_part_in
     - boundary registers, sample double buffer, broadcast capture
   * - pnc_part
     - pnc_tap_seq
     - slot counter, tap RAM addresses, tap clear
   * - pnc_part
     - pnc_lane (x LANES)
     - tap RAM, filter and update multipliers, line accumulators, error path
   * - pnc_part
     - pnc_demod
     - carrier mixer, integrators, pen estimate
   * - pnc_part
     - pnc_part_out
     - result registers to the top
   * - both
     - wrappers
     - pnc_tap_ram, pnc_report_ram, pnc_clk_gate, pnc_sync2, pnc_rst_sync,
       pnc_clk_mux

LANES is a package parameter with the values 2 and 4. At 2 a lane holds eight
lines in two tap RAMs, a set takes 256 cycles and every broadcast value is
held 8 cycles. Three lanes would not divide 16 lines. LANES is never
overridden at an instance.

Memories
--------

.. list-table::
   :header-rows: 1

   * - memory
     - macro
     - count
     - use
   * - tap RAM
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - 16, one per lane
     - address {hop, line, tap}; port A writes, port B reads
   * - report RAM
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - 2, in the top
     - one buffer fills while the other is read out

BIST inputs are tied inactive, A_DLY and B_DLY to 1 and the bit mask to all
ones. The tap RAMs are cleared by hardware after every rst_dsp_n and on an
APB command. A clear waits until the set in progress has drained (slot 131),
since that set's write-backs would otherwise land after the clear. Scan shift
leaves random data in the registers and RAMs, so functional use after shift
starts with all three resets and the clear that follows rst_dsp_n (interface
note, Resets).

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period
     - drives
   * - clk_dsp
     - north edge, west end
     - 8 ns
     - the partitions and most of the top
   * - clk_afe
     - south edge, west end
     - 32 ns (31.25 MHz at most)
     - capture and FIFO write sides; may stop when the front end idles
   * - pclk
     - north edge, west end
     - 20 ns
     - APB slave and registers
   * - scan_clk
     - north edge, west end
     - 20 ns
     - every flop in shift mode, through a clock mux at each root

There are two modes, ``func`` (scan_mode = 0, scan_en = 0) and ``shift``
(scan_mode = 1, scan_en = 1). Timing is signed off at slow_1p08V_125C with
maximum RC and at fast_1p32V_m40C with minimum RC, and the typical corner
typ_1p20V_25C gives power and IR drop. The kit's only fast RAM view is
characterized at -55 C, and it stands for the -40 C corner. In the partition
constraints both clocks are created on the partition's ``clk`` pin, as
clk_dsp in func and scan_clk in shift.

Crossings are FIFOs with Gray pointers (clk_afe to clk_dsp), request and
acknowledge handshakes (pclk and clk_dsp both ways), and two-flop
synchronizers for disp_line, disp_frame and the resets. Every crossing and
asynchronous input is bounded by set_max_delay -ignore_clock_latency of 8 ns
with set_false_path -hold. The line mask has no crossing of its own, because
``snapshot_mask`` is held data of the configuration handshake and is bounded
with the rest of the snapshot. The partitions' rst_n comes from the top's
synchronizer and is timed as a clk_dsp path.

Timing plan
-----------

The tap RAM read binds. Clock to DOUT is 6.61 ns at the slow corner with a
0.15 ns clock slew, 6.94 ns with 5% derate. With 0.25 ns uncertainty, the
0.32 ns setup of the scan flop sdfrbp_1 and 0.2 ns of wire, the read leaves
about 0.3 ns at zero skew. The RAM inputs need 1.05 ns (A_DIN) and 0.95 ns
(addresses) of hold at the slow corner against 0.36 ns of clock to Q, and
0.39 ns (A_DIN) against 0.14 ns at the fast corner. Buffering the inputs of
18 RAMs for that would take most of the 2% hold-buffer budget.

We therefore clock every RAM early: both tap RAM ports and both report RAMs.
The offset is sized from the fast corner, where hold binds:

- need: 0.39 + 0.05 - 0.14 = 0.30 ns
- plus 0.05 ns of derate and the 0.2 ns tolerance: 0.55 ns at the fast corner
- the offset is made of clock buffers and gates, whose fast delay is about
  0.42 of the slow one: 0.55 / 0.42 = 1.30 ns at the slow corner

At the slow corner hold then keeps about 0.3 ns, the read about 1.6 ns, and
RAM input setup over 5 ns even at the tolerance edge (-1.50 ns). The offset
is taken from the mean clock arrival at the registers that drive the RAM's
inputs, not from the partition mean. It is built by tapping the RAM clocks
from the trunk ahead of the leaf levels, never by delaying registers, since
the accumulate, read-modify-write and error loops would pay a register offset
back. The fast figure is confirmed from the first built tree and then fixed
in the clock schedule note (Vilnius-PNC clock schedule), which gives every
offset with its reason. A project script checks every scheduled pin against
it on the routed database at both corners.

.. list-table::
   :header-rows: 1

   * - budget
     - figure
   * - insertion, block port to any register
     - at most 5.1 ns; trunk about 2.0 ns, partition tree at most 2.7 ns
   * - skew apart from scheduled pins
     - 0.6 ns in a partition, 0.8 ns across the block
   * - partition inputs and outputs
     - registered at the pin; 60% of the period as input and output delay;
       ``dem_`` outputs also hold 0.5 ns past the mean clock arrival
   * - ``ref_`` broadcast
     - one source to 16 lanes up to 3 mm away; ref_x, ref_gx, ref_tap,
       ref_hop and ref_update_en held 4 cycles and taken in the last, with a
       multicycle of 4 for setup and 3 for hold
   * - ref_start, ref_symbol_end, samples, ``car_``, ``cfg_``, ``dem_``
     - single-cycle, about 4 ns of slack after derate and skew
   * - AFE buses
     - input delay 2 ns to 14 ns on clk_afe at the port; clk_afe insertion
       under 1.5 ns
   * - report stream
     - 3.6 ns in and out on clk_dsp; outputs from flops, rpt_ready into one
       level of logic
   * - APB
     - 9 ns in and out on pclk
   * - hold buffers
     - under 2% of standard-cell area

The top's capture registers for ``dem_`` are balanced to the partition's flops at
the slow corner. At the fast corner the top's deeper tree clocks them up to
0.35 ns later, which left 230 hold misses at the top and 2.3% of its cell area
in delay cells (run r04). The ``dem_`` outputs therefore hold 0.5 ns past the
mean arrival, so that the delay stands beside the partition's output
registers. The partition's hold cells then come to 0.9% of its cell area and
the top's to 0.1% (run r06).

The multicycle and the error loop are proved by concurrent assertions in the
RTL, because the testbench sees only the ports and is also run on netlists.
``pnc_ref_hist`` asserts that each of the five broadcast values changes only
on its hold boundary, ``pnc_part_in`` that the capture enable fires only in
the last cycle of a hold counted from ref_start, and ``pnc_lane`` that every
line's error reaches its tap 0 update within 5 cycles of its last accumulate.
The top's clk_dsp registers, the interface registers of all four partitions
among them, hang on one register tree built by a single clock-tree call, and
no script assigns a register to a partition's branch. A path between an
interface register and its partition therefore crosses two branches that share
only part of the trunk, and the sign-off and the flat timing measure it on the
tree as built, with the derate on the unshared parts.

Floorplan
---------

The block is 2:1, with the four partitions along the south edge, a column at
the west end and a strip along the north edge.

.. list-table::
   :header-rows: 1

   * - item
     - first figure
     - derivation
   * - partition
     - 820 x 1,640 um (1.345 mm2)
     - 1:2; 62% of the core less the tap RAMs and their halos
   * - channels between partitions
     - 40 um
     - plain channels, at most 40 um
   * - column width c
     - 200 um
     - AFE capture, FIFOs and reference history
   * - strip height s
     - 60 + c / 2 = 160 um (165 um drawn)
     - a 2:1 block: c + 4 x 820 + 3 x 40 = 2 (1,640 + s)
   * - block
     - 3,610 x 1,805 um (6.52 mm2)
     - never over 7 mm2
   * - partition ceiling
     - about 1.455 mm2
     - 7 mm2 with the same column and strip

Each partition is four lane bands stacked north to south, about 410 um each.
In a band the tap RAM (685 x 220 um) sits flush with the east edge, mirrored
so that its pin edge faces the band's logic. A spine about 135 um wide on the
west side carries the partition pins (north edge, west end), the clock trunk,
the broadcast and the demodulator. The RAMs block Metal1 to Metal4, so
vertical routes stay in the spine and only Metal5 crosses a RAM. 820 x 1,640
um leaves about 460,000 um2 of placed cells at 62%, about 2,200 scan flops
with the rest of the logic, and the 7 mm2 ceiling allows about 3,300.

The strip holds the APB registers and hop scheduler at the west end, the
clock root at the northwest corner, the broadcast drivers, the interface
registers of each partition over its pins, and the position unit with the two
report RAMs (416.64 x 118.78 um) under the report ports.

The plan's cell estimates (about 28,000 a partition and 16,000 in the top)
are replaced by the first synthesis at LANES = 4 (run r01): about 18,600 cells
a partition and 22,300 in the top, which are the planned sizes. The cell
ceiling of each level is twice its planned size (37,000 and 45,000), because
synthesis settings alone move the count by about half.

The top's area does not follow from its logic alone. 16,000 cells at the
partitions' mean of 16.4 um2 take about 263,000 um2, or 411,000 um2 of core at
64%. The strip and column of a 2:1 block give 216,600 + 3,550 c - c^2 / 2 um2,
so about 100 um of column would be enough for the logic, but the strip would
then be 110 um high, below the 119 um report RAMs, and the column too narrow
for a rotated RAM. We therefore keep c at 200 um, so that the strip holds the
RAMs upright with their halos, and confine the top's logic to placement
regions sized for 64%. The rest of the strip and column is blocked for
placement and carries routes and the clock trunk. Top utilization is counted
over those regions. The outlines are derived again from the cell area as
placed whenever the logic changes.

Outline at RTL freeze
~~~~~~~~~~~~~~~~~~~~~

The RTL is frozen at commit 8940aad. The outlines below follow from the
standard-cell area of that RTL as placed (scan flops, placement repair and
port buffers included, no clock tree or hold cells), from the floorplan check
of run r06: 414,155 um2 in the partition and 495,954 um2 in the top. Core
margins are 3.78 um at the south and north edges and 0.96 um at the east and
west edges.

- Partition: the core less the four tap RAMs and their halos
  (647,890 um2) must hold the cells at 62%, so
  (W - 1.92)(2W - 7.56) - 647,890 = 414,155 / 0.62 gives W = 814.0 um. The
  width is rounded to 813.6 um, a multiple of 2.4 um, so that it stays on the
  0.48 um site grid and the strap pitch, (W + 40) / 20, stays on the 0.01 um
  grid. The partition is 813.6 x 1,627.2 um (1.324 mm2) at 62.1%.
- Top: with the partitions fixed, the column width c sets the block. The top's
  free area is the core less the partition band (partitions, halos and
  channels) and the report RAMs with their halos (120,294 um2). It must hold
  the top's cells at 64% (774,928 um2), which gives c = 206.7 um, rounded to
  206.4 um, and a strip of 60 + c / 2 = 163.2 um, still above the 119 um
  report RAMs.
- Block: c + 4 x 813.6 + 3 x 40 = 3,580.8 um wide and 1,627.2 + 163.2 =
  1,790.4 um high, 2:1, 6.411 mm2, under the 7 mm2 ceiling. The top is then at
  64.1%.

Releases 1.1 and 1.2 use this outline, and the first one is retired.

Outline of release 1.3
~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 adds the line mask to the top and spare cells to both levels, so
the outlines are derived again from the same targets. The cell areas are those
of revision 2 as placed on release 1.1's outline (scan flops, placement repair
and port buffers included, no clock tree or hold cells), from the floorplan
check: 423,272 um2 in the partition, whose RTL is unchanged, and 525,026 um2
in the top, 29,000 um2 more than at freeze. The spares add 1.5% of each (Spare
cells, below). Core margins are 3.78 um at the south and north edges and 0.96
um at the east and west edges.

- Partition: with 28 spare groups the cells take 429,673 um2. The core less
  the four tap RAMs and their halos, (W - 1.92)(2W - 7.56) - 646,434 um2 as the
  floorplan check counts it, must hold them at 62% (693,021 um2), which gives
  W = 821.2 um. The width is rounded to 820.8 um, a multiple of 2.4 um, so that
  it stays on the 0.48 um site grid and the strap pitch, (W + 40) / 20 =
  43.04 um, stays on the 0.01 um grid. The partition is 820.8 x 1,641.6 um
  (1.347 mm2, 1.8% more than release 1.1) at 62.1%.
- Top: with 34 spare groups the cells take 532,798 um2, which need 832,497
  um2 at 64%. The top's free area is the core less the partition band
  (partitions, halos and channels) and the report RAMs with their halos
  (122,131 um2 as counted by the floorplan check). With the new partitions this
  gives c = 221.1 um, rounded to 220.8 um, and a strip of 60 + c / 2 =
  170.4 um.
- Block: c + 4 x 820.8 + 3 x 40 = 3,624.0 um wide and 1,641.6 + 170.4 =
  1,812.0 um high, 2:1, 6.567 mm2 (2.4% more than release 1.1), under the 7
  mm2 ceiling.

Pins keep their edges and order, and their positions move with the outline.
The top's north pins may use the first channel as well as the column, since
the column alone left two of them without a slot. The locked die-area goals
still hold release 1.1's outline (1,324,000 and 6,412,000 um2), so both stand
on the pending list until the limits follow.

Spare cells
~~~~~~~~~~~

A fix found after tape-out should be possible in metal alone, and a
metal-only change can add no cell. Every level therefore carries spare groups
placed after global placement and before the clock tree. A group holds what a
fix of up to about ten gates and one flop needs, with its clock leaf, hold
delay and antenna repair:

.. list-table::
   :header-rows: 1

   * - cells
     - master
     - reason
   * - 2 inverters, 2 NAND2, 2 NOR2, XOR2, MUX2, AOI21, OAI21
     - sg13g2_inv_1, nand2_1, nor2_1, xor2_1, mux2_1, a21oi_1, o21ai_1
     - logic of a small fix
   * - 2 buffers
     - sg13g2_buf_4
     - one to serve as a new clock leaf, since the released leaves are full at
       the fanout limit of 8, one for a data or reset branch
   * - 1 hold delay
     - sg13g2_dlygate4sd3_1
     - a hold miss on a new path
   * - 2 antenna diodes
     - sg13g2_antennanp
     - nets of 100 um or more to a register beyond the group
   * - 1 reset flop
     - sg13g2_dfrbp_1
     - the flop of a fix; not a scan flop, and on no chain
   * - 2 tie-low, 2 tie-high
     - sg13g2_tielo, sg13g2_tiehi
     - the group's 29 inputs, at most eight on one tie cell

A group is 20 cells and 228.6 um2 at the Liberty areas, in three abutted rows
21 um wide. It carries two tie cells of each kind rather than one, because one
tie cell may drive only eight inputs under the library's fanout limit. Every
spare input is tied, outputs are left open, and the flop's clock pin is tied
low, so that no clock, scan or reset net reaches it. Every spare cell is named
``spare_<group>_<cell>``. The logic gates are dont_touch. The flop is not,
because a dont_touch flop stops the tree builder.

The count of each level is its placed cell area times 1.5%, divided by the
group's area: 28 groups in a partition (from 423,788 um2 on the new outline)
and 34 in the top (from 524,864 um2). The pitch follows from the logic
region's area shared among the groups. The core is cut into square tiles at
the pitch, and each tile with a third of its area in logic regions takes a
group at the point nearest its centre where the group fits. The logic
regions are found from the rows, the macro and partition halos and the hard
blockages, so no group stands in a channel, halo, keep-out or blocked strip.
Where the tiles leave the end of a region more than 1.25 pitches from any
group, a group is added there, and the grid's pitch grows so that the count
comes out as close as the regions allow. The top's strip east of the report RAMs, a row band 22 um high,
needs this. The strip's lowest row, which lay on a VSS rail without vias
over the partitions, is taken out of the top (section Power grid), so its
groups stand one row higher.

.. list-table::
   :header-rows: 1

   * - level
     - groups
     - grid pitch
     - greatest distance from a logic row
     - share of cell area
   * - pnc_part
     - 28 (24 on the grid, 4 at region ends)
     - 186 um
     - 230 um
     - 1.49%
   * - pnc_top
     - 36 (29 on the grid, 7 at region ends)
     - 166 um
     - 197 um
     - 1.55%

The distance is measured along the wires, from every free row of a logic
region to the nearest group, so a register anywhere has a group within about
230 um, and a net longer than 100 um takes one of the group's diodes. The
top's column and strip are narrow against the pitch, so the groups at region
ends come to two more than 1.5% asks. The plan's pitch of 135 to 150 um
assumed the logic area shared evenly, 155 um in a partition. The tiles give a
wider grid pitch because a tile that is partly logic counts whole, and the
greatest distance, not the pitch, is what a fix depends on. Spares count as standard-cell
area in utilization, IR drop and power. They are not hold buffers, they are on
no scan chain, and the floorplan check and the scan check report them apart.

Power grid
----------

The grid uses Metal5 and TopMetal1 and leaves TopMetal2 to the chip. Metal5
straps cross the RAMs' Metal4 supply pins in a macro grid. The partitions'
TopMetal1 straps are their supply pins, and the top's TopMetal1 straps lie on
the same pitch and positions, so each strap runs the full height of the block.
The partition pitch (width plus channel, 860.8 um) must be a whole number of
strap pitches, and stays so whenever the outline is derived again (20 pitches
of 43.04 um). The 3% static IR limit is split into 2% inside a partition and
1% in the top, since the drops of the two levels add. The drop along TopMetal1
between the chip's TopMetal2 crossings falls to the chip, and the integration
notes state the TopMetal2 pitch that the figures assume. The top's straps over
the strip start about 1.3 um above the partitions' halos, and the straps that
carry them down over the partitions come after the grid's vias, so a row of
the strip whose lower rail lies below that start would have no via over the
partitions. That row is left out of the top.

Scan
----

Chains hold at most 1,500 flops, never cross a partition boundary, and each
stays in one clock domain, so no lockup latch is needed. There are four
chains in each partition and five in the top (one for clk_afe, one for pclk,
three for clk_dsp), 21 at the block ports. The plan's first estimate had two
clk_dsp chains in the top, but the first synthesis gave the top 3,659 clk_dsp
flops, more than two chains of 1,500 hold. No chain ends on the first stage of
a synchronizer. Clock gates are sg13g2_slgcp_1 with the test enable on
scan_en. Flops are swapped for scan flops after the floorplan, and the chains
are stitched by location after the first global placement. In shift mode
scan_mode holds the synchronized resets inactive.

Revisions
---------

.. list-table::
   :header-rows: 1

   * - revision
     - release
     - commit
     - ID
     - made by
   * - 1
     - 1.1
     - e6d3054
     - 0x504E4301
     - implementation of both levels from the RTL
   * - 2
     - 1.2
     - 4df84ec
     - 0x504E4302
     - functional ECO on release 1.1's routed top, with release 1.1's
       partitions

Revision 2 added the line mask. It changes the register block and the
position unit of the top alone, so the partition's RTL is still that of
revision 1. The mask registers stand beside the configuration struct rather
than in it, because the ECO found its changed logic by register name and no
register of revision 1 could change its name or bits. The RTL keeps that
arrangement.

From release 1.3 both levels are implemented from revision 2's RTL, which is
the block that this note describes. The interface note lists what differs
from revision 1 at the ports and registers (Vilnius-PNC interface,
Differences from revision 1).
