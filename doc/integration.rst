Vilnius-PNC integration notes
=============================

The block is delivered as one hard macro, ``pnc_top``, with the four
partitions (``pnc_part``, instances ``u_part0`` to ``u_part3``) inside it.
Its ports and registers are specified in the interface note (Vilnius-PNC
interface) and its clocking, timing plan and floorplan in the specification
(Vilnius-PNC specification). These notes cover what chip integration needs
beyond them.

These notes describe the signed-off releases, 1.1 and 1.2. Their views are
built from their own commits (e6d3054 and 4df84ec; the README says how). The
present commits build release 1.3, which is not yet signed off and changes
the outline (section Release 1.3 below).

The block is signed off at release 1.1: one ``make signoff`` from a clean
checkout of commit e6d3054 (run r17) gives SIGNOFF PASS at both levels, and
``signoff/pending`` lists nothing. Revision 2 (section Revision 2 below) is
signed off as release 1.2 at commit 4df84ec (run r21). The figures below come from the release
run of 1.0 (run r12, commit dbef9aa), one ``make signoff`` from a clean
checkout on the outline derived at RTL freeze (the specification, Outline at
RTL freeze), and each names the make target or report that gave it. Runs r12,
r15 and r17 built the same layout, with the same GDS of both levels, and
their sign-off and own-check figures agree, apart from the top's mutant draw
and the static drop, which since r15 takes the workload's activity. A few
figures were not measured in r12, and their lines say which build or run
they come from. The block is 3,580.8 x 1,790.4 um (6.411 mm2), and
the partitions are 813.6 x 1,627.2 um at x = 206.4, 1,060.0, 1,913.6 and
2,767.2 um along the south edge (the top's routed DEF and the sign-off's
figures).

Hand-off views
--------------

``make handoff`` builds the routed levels if needed and writes, for each
level, the files below into ``build/handoff/LEVEL/``. The top is built on
the partition's views in this same folder.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - file
     - made from
     - corner
   * - ``LEVEL.odb``
     - the routed database after the ECO stage, in the layout tool's own
       format (``tools/README.rst``)
     - none
   * - ``LEVEL.def``
     - the same database written as DEF, for other tools
     - none
   * - ``LEVEL.gds``
     - the DEF merged with the kit's cell and RAM layouts, and at the top
       with the partition's GDS, without time stamps
     - none
   * - ``LEVEL.lef``
     - abstract of the routed database: Metal1 to Metal5 closed over the
       level, TopMetal1 open except the supply straps, which are its pins;
       antenna areas of every signal pin
     - none
   * - ``LEVEL_slow.lib``, ``LEVEL_typ.lib``, ``LEVEL_fast.lib``
     - timing model of the routed database at one corner, with that corner's
       parasitics and the functional constraints less the driving cell
     - slow_1p08V_125C, typ_1p20V_25C, fast_1p32V_m40C
   * - ``LEVEL.v``
     - netlist of the routed database, with the scan chains stitched
     - none
   * - ``LEVEL_slow.spef``, ``LEVEL_typ.spef``, ``LEVEL_fast.spef``
     - one extraction of the routed database with the kit's nominal rules,
       capacitance scaled by 1.12, 1.00 and 0.88 (resistance nominal)
     - slow with maximum RC, typical, fast with minimum RC
   * - ``LEVEL.MODE.CORNER.sdc``
     - the committed constraints of the mode (func or shift), with their
       port budgets resolved on the routed database at that corner (see
       below)
     - slow, typ, fast

Note the following about these views:

- The fast RAM view of the kit is characterized at -55 C and stands for the
  -40 C corner in every fast figure and in ``LEVEL_fast.lib``.
- Every RAM has a view at each corner, so no figure rests on a typical-only
  RAM view. Figures of the top that pass through a partition rest on the
  partition's timing model, an abstract view of its routed database.
- The Liberty views cover the functional mode only. Shift-mode timing across
  the block is given by the netlists, SPEF and shift SDC.
- The TopMetal1 supply straps are pins of the abstract and must be overlaid
  by the chip's own straps or crossed by its TopMetal2 (see Power).

Constraints for other timers
----------------------------

The committed constraints count the port budgets from the mean clock arrival
of the built tree, through procedures of the sign-off command. The hand-off
copies replace each such budget by the clock pin of the register nearest to
that mean, given as ``-reference_pin``, and add ``set_propagated_clock
[all_clocks]``. Their first lines name each reference pin and the mean
arrival that it stands for. They need no file outside themselves. Each
copy counts from the register that the sign-off picks at its corner, so each
corner has a copy of its own. Two registers of the same clock arrival on
different branches of the tree share a different part of it with the
capturing flops, and in the top's shift mode such a choice moved the worst
slack by 0.2 ns on the build of commit 5559229.

``make handoff`` then reads each copy in plain OpenSTA (``sta``) with the
hand-off netlist, Liberty and SPEF of its corner, at the slow and the fast
corner. The committed constraints are timed as the sign-off times them, in
OpenROAD on the DEF with the parasitics read first. The rule fails where a
copy still needs the sign-off command's procedures, where reading it gives
other warnings than the committed constraints give, or where the worst setup
or hold slack of the two differs by more than 0.01 ns. Its table is
``build/handoff/timing.rpt``. In the release run every case agrees to within
0.1 ps:

.. list-table::
   :header-rows: 1

   * - level, mode
     - setup, slow (ns)
     - hold, slow (ns)
     - setup, fast (ns)
     - hold, fast (ns)
   * - pnc_part, func
     - 0.144
     - 0.206
     - 1.825
     - 0.061
   * - pnc_part, shift
     - 4.944
     - 0.206
     - 6.625
     - 0.061
   * - pnc_top, func
     - 0.618
     - 0.392
     - 2.732
     - 0.089
   * - pnc_top, shift
     - 3.227
     - 0.174
     - 7.188
     - 0.061

On the build of commit 5559229, a copy with one input budget raised by 1 ns
and a copy that sources the sign-off command's procedures both failed the
comparison. The release run did not repeat these two cases.

The top's functional constraints give 40 warnings in plain OpenSTA, the
committed file and its copies alike: ``u_partK/ref_tap[4:0]`` are not valid
endpoints of the broadcast multicycle. The partition's timing model has no
check on those pins, since its logic does not read ref_tap (the sign-off's
structure check, run r06).

Placement and pins
------------------

Every signal pin is on the north or the south edge, on Metal2, except the
scan ports, which are on Metal4. The pin placer puts each interface anywhere
inside its region of the edge, so the positions below are those of the
release run's routed top (``build/pnc_top/final/final.def``), and the
hand-off LEF of a build gives them exactly. Positions are from the west edge
of the block.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - x (um)
   * - afe_ref, afe_s0 to afe_s3
     - south
     - 50 to 138
   * - rst_afe_n, clk_afe
     - south
     - 139.2 and 140.2
   * - presetn, rst_dsp_n, scan_clk, pclk, clk_dsp
     - north
     - 147 to 151
   * - ``apb_``
     - north
     - 167 to 244
   * - scan_en, scan_mode, scan_in, scan_out
     - north
     - 204 to 246
   * - disp_frame, disp_line
     - north
     - 245 and 246
   * - rpt_data, rpt_valid, rpt_ready, rpt_last
     - north
     - 3,051 to 3,084

The front-end ports stand at the foot of the west column, beside the
capture registers and FIFOs. The APB port, the clocks and the display strobes
stand at the northwest corner beside the register block and the clock root,
and the report stream stands above the report RAMs.

The partitions are placed by the top and are not seen by the chip. Their
pins are on the north edge at the west end, 2 to 122 um from the partition's
west edge, on Metal2 and, for clk, rst_n, the scan ports and ``dem_``, Metal4
(``build/pnc_part/final/final.def``). The top's interface registers for each
partition sit above its pins.

Power
-----

The block's supplies VDD and VSS are its TopMetal1 straps. Each level has
2.2 um straps on a pitch of 42.68 um, a VDD and a VSS strap in each pitch,
the first VDD strap 10 um from each partition's west edge. The partition
pitch (813.6 um plus the 40 um channel) is 20 strap pitches, so the top's
straps lie exactly on the partitions' and every strap runs the full height of
the block. Metal5 straps of 2 um on a 20 um pitch join the RAMs' Metal4
supply pins to TopMetal1, and Metal1 rails follow the cell rows. TopMetal2 is
left free for the chip. On the build of commit 5559229 the floorplan check
(``make check-floorplan``) finds 168 TopMetal1 straps in the top, none short
of the full height, and all 152 partition supply pins under the top's straps.
The release run of 1.1 (r17) did not run the floorplan check; its sign-off
passed the grid check at both levels. Since revision 2, ``make signoff``
runs it, and in r21 it gave the same straps and pins on the released top
and on the ECO top.

The chip must feed every TopMetal1 strap from TopMetal2 straps that cross
it. The IR figures assume TopMetal2 straps every 100 um along the block's
height, with a feed at every crossing, and the drop along TopMetal1 between
those crossings counts into the block's 3% (2% in a partition, 1% in the
top). A wider TopMetal2 pitch moves part of that drop into the chip's own
budget.

With the power of the sustained workload at the typical corner (``make
check-ir``, run r13), the drops are:

.. list-table::
   :header-rows: 1

   * - level
     - power (mW)
     - VDD drop
     - VSS drop
     - limit
   * - pnc_part, worst of the four instances
     - 54.5 to 55.0
     - 0.130%
     - 0.081%
     - 2%
   * - pnc_top, its own cells and report RAMs
     - 28.5
     - 0.156%
     - 0.070%
     - 1%
   * - block, the worst partition and the top added
     - 247.7
     - 0.286%
     - 0.150%
     - 3%

The activity comes from the workload case on the final netlists of both
levels (``make activity``), without delays, so glitches are not counted.
With every signal toggling at 0.2 of its clock instead (``make
check-ir-estimate``), the same databases give 0.307% VDD in the partition at
68.9 mW, 0.251% VDD in the top at 53.6 mW and 0.558% VDD for the block. The
sign-off's own workload run in the release run gives 55.1 mW for each
partition and 248.9 mW for the block.

Clocks
------

The four clocks enter at the ports above, clk_afe at the south edge and the
others at the northwest corner. Each clock tree is built inside the block,
so the chip delivers the clock to the port with its own insertion only. The
figures are clock arrivals at the registers, from the port (``make
check-insertion``, ``build/checks/clock_insertion.rpt``, and for the
partitions' clock pins the arrival tables of ``build/checks/clock/``):

.. list-table::
   :header-rows: 1

   * - clock, registers
     - slow (ns)
     - fast (ns)
     - limit (ns)
   * - clk_dsp, the top's registers
     - 3.411 to 3.659
     - 1.425 to 1.501
     - 5.1
   * - clk_dsp, the partitions' registers
     - 3.247 to 3.508
     - 1.331 to 1.452
     - 5.1
   * - clk_dsp, at the partitions' clock pins
     - 1.172 to 1.192
     - 0.496 to 0.510
     - 
   * - clk_dsp, from a partition's clock pin
     - 2.075 to 2.316
     - 0.835 to 0.942
     - 2.7
   * - clk_afe, capture registers and FIFO write sides
     - 1.179 to 1.221
     - 0.471 to 0.490
     - 1.5
   * - pclk
     - 0.755 to 0.774
     - 0.305 to 0.313
     - 5.1

The port budgets of each clock count from the mean arrival at its registers
(``make handoff``, as written at the head of each hand-off SDC):

.. list-table::
   :header-rows: 1

   * - clock, level
     - slow (ns)
     - typ (ns)
     - fast (ns)
   * - clk_dsp, pnc_top
     - 3.546
     - 2.214
     - 1.469
   * - pclk, pnc_top
     - 0.766
     - 0.474
     - 0.308
   * - scan_clk in shift mode, pnc_top
     - 3.737
     - 2.313
     - 1.533
   * - clk_dsp or scan_clk, pnc_part, from its clock pin
     - 2.199
     - 1.364
     - 0.895

The partition's tree from its clock pin stays 0.384 ns inside its 2.7 ns
limit at the slow corner (the clock schedule note, Insertion budget). Skew
across the block, apart from the scheduled RAM pins, is 0.412 ns at the slow
corner and 0.170 ns at the fast corner against the 0.8 ns limit, and 0.240 ns
inside a partition against 0.6 ns. scan_clk reaches every flop in shift mode
through the root mux of its domain, and the clock-tree stage balances the
clk_afe and pclk trees to clk_dsp's in shift mode (run r07). In the release
run its log (``build/pnc_top/logs/cts.log``) ends at 3.887 ns for clk_afe and
3.783 ns for pclk against 3.834 ns for clk_dsp, estimated before routing.
The insertion check does not measure scan_clk.

The RAM clock pins are scheduled early on purpose, and a chip-level timer
will show them as skew. The clock schedule note (Vilnius-PNC clock schedule)
gives every scheduled pin, its plan at each corner and its reason. ``make
check-schedule`` writes ``build/checks/skew_schedule.rpt``, with one row for
each RAM clock pin and corner: the pin's arrival, the mean arrival at the
registers that drive the RAM's inputs, their difference (the offset), the
plan, the error and ``within`` or ``OUTSIDE`` the 0.2 ns tolerance. Its last
line is ``CHECK PASS`` or ``CHECK FAIL``. In the release run every pin lands
within tolerance, and both ports of the tap RAM of lane 2 at the slow corner
stand nearest the edge, 0.176 ns earlier than planned.

Port timing
-----------

Each interface is timed against the budget of the specification. The
budgets count from the mean arrival of the clock at the level's registers,
except the front-end buses, which count from the clk_afe pin. Worst slack is
from ``make handoff`` (the interface table of ``build/handoff/timing.rpt``),
with the hand-off constraints in plain OpenSTA in the functional mode, setup
at the slow corner and hold at the fast corner.

.. list-table::
   :header-rows: 1

   * - ports of pnc_top
     - clock
     - budget (ns)
     - setup slack (ns)
     - hold slack (ns)
   * - afe_s0 to afe_s3, afe_ref
     - clk_afe at the pin
     - valid from 2 to 14 after the edge
     - 14.723
     - 1.668
   * - rpt_ready
     - clk_dsp
     - 3.6 in; may change 0.2 before the mean
     - 0.618
     - 0.117
   * - rpt_data, rpt_valid, rpt_last
     - clk_dsp
     - 3.6 out
     - 3.226
     - 0.189
   * - ``apb_`` inputs
     - pclk
     - 9.0 in; may change 0.4 before the mean
     - 4.548
     - 0.091
   * - ``apb_`` outputs
     - pclk
     - 9.0 out; held 0.3 past the mean
     - 8.845
     - 0.089
   * - scan_in
     - the chain's clock
     - as the other ports of that clock; may change 0.2 before the mean
     - 15.730
     - 0.376
   * - scan_out
     - none
     - 8.0 from the last flop
     - 1.653
     - not checked
   * - disp_line, disp_frame, rst_dsp_n, rst_afe_n, presetn
     - asynchronous
     - 8.0 to the first synchronizer stage
     - 7.474
     - not checked

The partition's ports, between the partition and the top's interface
registers, have 4.8 ns (60% of the period) as input and output delay on
clk_dsp. The ``dem_`` outputs are also held 0.5 ns past the mean arrival.

.. list-table::
   :header-rows: 1

   * - ports of pnc_part
     - setup slack (ns)
     - hold slack (ns)
   * - ``smp_``
     - 1.940
     - 0.070
   * - ``ref_`` (multicycle 4 for setup, 3 for hold on the held values)
     - 1.132
     - 0.070
   * - ``car_``
     - 1.705
     - 0.127
   * - ``cfg_``
     - 1.210
     - 0.129
   * - rst_n
     - 0.562
     - 0.061
   * - scan_in, scan_out
     - 1.269, 0.903
     - 0.096, 0.323
   * - ``dem_``
     - 0.144
     - 0.171

Resets
------

The three resets are asynchronous and active low, one for each domain. Each
is released through a two-flop synchronizer of its own domain. No order is
required between them. Each may be asserted alone, and the interface note
(Vilnius-PNC interface, Resets) gives what it does to the other domains. Its
minimum low times are:

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - after release
   * - rst_dsp_n
     - 48 ns
     - the tap RAMs are cleared, and sets that begin for 528 clk_dsp cycles
       after the release has passed the synchronizer are dropped and counted
   * - rst_afe_n
     - 64 ns with clk_afe running
     - with clk_afe stopped, its side stays in reset until its second edge
       after restart
   * - presetn
     - 40 ns
     - an access in the first pclk cycle completes, with up to two more wait
       states

At power-up all three must be asserted. Functional use after scan shift starts
like power-up, as the interface note gives: scan_en and scan_mode fall while
the clocks are low, with rst_dsp_n, rst_afe_n and presetn asserted in the same
step. The bench runs +test=resets, +test=rstmid and +test=rstmin cover each
reset alone, in mid-traffic and at its minimum length.

Display strobes and the hop scheduler
-------------------------------------

disp_line and disp_frame come straight from the display timing. They are
asynchronous, enter through two-flop synchronizers in clk_dsp, and must stay
high and low for at least 3 clk_dsp cycles (24 ns) each. The constraints bound
them by 8 ns to the first synchronizer stage and do not check hold. The hop
scheduler counts line strobes after each frame strobe and requests a hop
change at the line set by HOP_LINE. The change takes effect with the first set
of the next symbol (interface note, Symbols, hops and demodulation).

Scan
----

The block has 21 chains (the scan stage's report
``build/LEVEL/reports/scan_chains.rpt`` of each level):

.. list-table::
   :header-rows: 1

   * - scan_in, scan_out bits
     - place
     - clock in functional mode
     - flops
   * - 4k to 4k + 3
     - partition k
     - clk_dsp
     - 946 each
   * - 16
     - top
     - clk_afe
     - 831
   * - 17
     - top
     - pclk
     - 490
   * - 18, 19, 20
     - top
     - clk_dsp
     - 1,283 each

In shift mode scan_mode and scan_en are held at 1, every flop shifts on
scan_clk (20 ns) through the clock mux at its root, and the synchronized
resets are held inactive. rst_dsp_n, rst_afe_n and presetn are held high
during shift, because the reset synchronizers' flops are on the chains and are
reset straight from the ports. The shift constraints give every port 10 ns in
and out against scan_clk's mean register arrival, and each partition's ports
12 ns. scan_mode and scan_en are 0 in functional use, where each scan input is
timed on its chain's functional clock and the scan outputs are bounded by 8 ns
from their flops. The chains hold no lockup latches, since each stays in one
clock domain. The shift simulation through every chain (``make check-scan``,
``build/checks/scan_shift.rpt``) passes at both levels in the release run.

Revision 2
----------

Revision 2 adds the line mask of the interface note (Vilnius-PNC interface,
Line mask) as an ECO on the routed top of release 1.1 (the specification,
Revisions). Nothing changes at the ports, pins, pin order,
outline or supply straps, and the cell keeps the name ``pnc_top``, so the
chip takes revision 2 by exchanging the views alone.

``make handoff``, run in a checkout of commit 4df84ec, writes the revised
top's views into ``build/handoff/pnc_top_line_mask/``, beside those of
release 1.1.
Integration takes the following from there:

.. list-table::
   :header-rows: 1

   * - view
     - made from
     - corner
   * - database and DEF
     - the released top's routed database after the line-mask ECO
     - none
   * - GDS
     - the DEF merged with the kit's cell and RAM layouts and with release
       1.1's partition GDS, without time stamps
     - none
   * - LEF
     - abstract of the ECO database, made as for release 1.1
     - none
   * - Liberty
     - timing model of the ECO database, functional mode
     - slow, typ, fast
   * - netlist
     - the ECO database, with the mask's flops in the scan chains
     - none
   * - SPEF
     - one extraction of the ECO database, scaled as for release 1.1
     - slow, typ, fast
   * - SDC
     - the unchanged committed constraints of each mode, with their port
       budgets resolved on the ECO database at each corner
     - slow, typ, fast

The partitions are release 1.1's. The revised top is built on their views
and GDS in ``build/handoff/pnc_part/``, which a flat timing run of the chip
reads as before.

Note the following about revision 2:

- apb_pwdata[31:25] were read by no register in release 1.1 and now reach
  the line mask. In release 1.1's Liberty and LEF they have no timing arc
  and no antenna area. In the revised views they gain an input load, setup
  and hold checks on pclk and gate antenna area, and they keep the 9 ns
  budget of the other ``apb_`` inputs.
- The block keeps its 21 chains. The 128 pclk flops of the mask join chain
  17 (362 to 490 flops), and its 128 clk_dsp flops join chains 19 and 20
  (1,218 to 1,298 and 1,266 flops); chain 18 is unchanged (the ECO's
  ``scan_chains.rpt`` in run r21).
- The figures in the sections above were measured on release 1.1 and do not
  stand for revision 2. Revision 2's figures are in the record of its
  release run r21: sign-off setup +0.151 ns (slow) and hold +0.058 ns
  (fast), report RAM clock offsets -1.433 to -1.435 ns (slow), insertion
  3.893 ns, hold buffers 0.653% of the top's cell area, static drop 0.156%
  VDD in the top, 249.3 mW for the block from the workload's activity.

Software tells the revisions apart by ID, which reads 0x504E4302 in revision
2 and 0x504E4301 in release 1.1. A driver for both reads ID before it writes
LINE_MASK0 or LINE_MASK1, because release 1.1 answers those addresses with
PSLVERR.
When it moves the mask, it sets the new bits before it clears the old ones
(Vilnius-PNC interface, Line mask).

Release 1.3
-----------

Release 1.3 builds both levels anew from revision 2's RTL, with spare cells
in every level (the specification, Spare cells), on outlines derived again
(the specification, Outline of release 1.3). Its first pass is recorded in
run r22 and is not signed off. For the chip it changes the following against
release 1.2:

.. list-table::
   :header-rows: 1

   * - item
     - release 1.2
     - release 1.3
   * - block
     - 3,580.8 x 1,790.4 um (6.411 mm2)
     - 3,624.0 x 1,812.0 um (6.567 mm2)
   * - partitions
     - 813.6 x 1,627.2 um at x = 206.4, 1,060.0, 1,913.6 and 2,767.2 um
     - 820.8 x 1,641.6 um at x = 220.8, 1,081.6, 1,942.4 and 2,803.2 um
   * - TopMetal1 strap pitch
     - 42.68 um
     - 43.04 um
   * - pins
     - as placed on the old outline
     - the same edges and order, positions moved with the outline
   * - spare cells
     - none
     - 36 groups in the top and 28 in each partition, named ``spare_*``

The ports, registers, ID (0x504E4302), modes, constraints and scan chains
keep release 1.2's definitions. The chip's TopMetal2 crossings follow the new
strap pitch, and a metal-only fix of a later release reconnects the spare
cells without moving any cell.
