Vilnius-PNC design review
=========================

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. They worked concrete cases through it and reported
faults that they could show. A second round of cases, read from the plan and
the requirements, followed once the interface was written. Each row gives the
failing case, its severity, the fix now in the specification and the test or
run that covers it. Bench runs are named by their plusarg (``+test=NAME``,
as in ``design.json`` and the simulator make include), and layout runs by
their record in ``runs/`` or their make target. No finding was rejected, and
no requirement was eased.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The ``ref_`` broadcast was a 4-cycle multicycle with ref_start inside it,
       so a far partition could read the previous tap's value at one corner
       and not the other while STA passed.
     - serious
     - ref_start and ref_symbol_end are single-cycle. Only ref_x, ref_gx,
       ref_tap, ref_hop and ref_update_en carry the 4/3 multicycle, and they
       are captured in the last cycle of each hold. rst_n is not
       resynchronized in the partitions.
     - assertions in pnc_ref_hist and pnc_part_in, live in every bench run
       and fired one by one by ``make check-assertions``;
       ``make check-flat`` (run r08: functional mode met at both corners)
   * - R2
     - The error loop and the 4-cycle hold were to be bench assertions, but
       the bench sees only the ports and is rerun on netlists.
     - serious
     - Both are concurrent assertions in the RTL.
     - every bench run on the RTL with the assertions live;
       ``make check-assertions`` breaks the property of each of the 21
       assertions in its own unit and requires that assertion alone to
       fire, and the same stimulus without the fault to pass
   * - R3
     - rst_afe_n in mid-set cleared the FIFOs but not set assembly, so the
       next set mixed two acquisitions.
     - serious
     - Set-start tag in every FIFO entry, reference word with line 0 of bus
       s0, and all five FIFOs drop to the next set start after any reset,
       overrun or discard.
     - +test=resets (sets marked RST_AFE and BAD_ORDER), +test=rstmid
   * - R4
     - A host stalling rpt_ready across disp_frame broke valid/ready or mixed
       frames, and a frame over 256 words wrapped.
     - serious
     - Swap at the first report boundary after the strobe and only when the
       read side is free, otherwise drop and count the new frame. Stop at 256
       words and count the truncation. Every frame ends with rpt_last.
     - +test=stall for the stalled swap; +test=stall with +overfull fills
       a frame past 256 words and checks the truncation flag and count
   * - R5
     - presetn alone during a register transfer cleared the request 100 ps
       before the destination edge, so the destination could load a torn
       value. rst_dsp_n alone did the same to a pending read.
     - serious
     - A foreign reset reaches the far side only through that side's
       synchronizer, as a synchronous flush. Copies and PRDATA are never
       cleared by another domain's reset. A pending access ends with PSLVERR,
       and the configuration is resent after either reset.
     - +test=rstmid, +test=rstmin, +test=cfgreset
   * - R6
     - clk_afe stopped after the edge that sampled line 15, and with pin
       flops ahead of the FIFO the set never completed.
     - serious
     - Bus inputs are written straight into the FIFO entry and write pointer
       on the sampling edge.
     - +test=afestop
   * - R7
     - Tap RAM input hold at the slow corner with a -0.80 ns offset: -0.01 ns
       for A_DIN, -0.22 ns at the tolerance edge.
     - serious
     - Offset measured from the registers that drive the RAM inputs, and
       made deeper (R8).
     - ``make check-schedule`` (runs r07, r08); hold in the whole sign-off
       of both levels (runs r06, r08); ``make check-hold`` (run r07:
       partition 0.927%, top 0.257%)
   * - R8
     - The fast offset had been scaled from the trunk, but it is made of leaf
       buffers whose fast delay is about 0.41 of the slow one, leaving A_DIN
       hold at -0.21 ns at the tolerance edge.
     - serious
     - Offsets sized from the fast corner: -0.55 ns fast and -1.30 ns slow,
       on both tap RAM ports and both report RAMs, confirmed from the first
       built tree.
     - run r03 (fast offsets 0.547 to 0.594 ns on the first tree);
       ``make check-schedule`` at both corners; hold in the whole sign-off
       (runs r06, r08)
   * - L1
     - Line 3's residual leaves the lane about 3 cycles into the next set,
       so the demodulator could mix it with the next set's carrier and the
       write-back could use the next hop.
     - minor
     - Each set's carrier stays with its residuals, and each write-back uses
       the address and hop of its own read.
     - +test=hop, compared with the model
   * - L2
     - Demodulators and the slicer had no shared symbol edge.
     - minor
     - A symbol-end mark travels with the broadcast.
     - +test=symbol
   * - L3
     - The plan gave no slack for samples, ``car_``, ``cfg_`` and ``dem_`` across the
       strip.
     - minor
     - They are single-cycle and keep about 4 ns of slack after derate and
       skew.
     - setup in the whole sign-off of both levels (runs r06, r08);
       ``make check-flat`` (run r08)
   * - L4
     - The throughput figure needs sets offered faster than capacity, and
       the FIFOs alone cannot hold a set.
     - minor
     - The partition's double buffer holds the set, and a set that finds the
       fill buffer full is dropped and counted. The figure itself was
       redefined in S5.
     - +test=workload, +test=overrun
   * - L5
     - Report words per symbol and the shortest symbol were not tied to the
       frame.
     - minor
     - They are chosen so that a 60 Hz frame fits in 256 words (interface
       note, Position and report words).
     - the interface note's derivation; +test=stall with +overfull fills a
       whole frame
   * - L6
     - disp_line and disp_frame had no minimum width, so a short strobe
       could fall between synchronizer edges.
     - minor
     - Both stay high for at least 3 clk_dsp cycles.
     - +test=hop with 5-cycle strobes; +test=strobe3 plays the hop case
       with every strobe exactly 3 cycles long, at six start phases (a
       simulator run of its own, not in the sign-off's bench, which holds
       its maximum of 12 runs; on the RTL and on the final netlists,
       ``make sim-gate``)
   * - L7
     - A tap clear during a set would be overwritten by the set's
       write-backs, and shift leaves random data in the RAMs.
     - minor
     - A clear waits for the set in progress to drain. Functional use after
       shift starts with all three resets and the clear after rst_dsp_n
       (interface note, Resets).
     - +test=clear; +test=shiftfunc trains the taps, shifts for 3,000
       scan_clk cycles with random inputs and sets, and plays the same case
       again after the resets (a simulator run of its own; on the RTL,
       where scan_in reaches no flop, and on the final netlists, where the
       shift runs through the stitched chains: from a random start of the
       registers it passes, from an unknown start it fails in the bench's
       APB monitor during the shift, a listed miss in the README)
   * - L8
     - The clk_afe side could leave reset before its clock restarted, and
       reset lengths were not tied to the synchronizers.
     - minor
     - The clk_afe side stays in reset until its second edge after restart.
       Minimum lengths are set by the pulse reaching every synchronizer.
     - +test=rstmin, +test=afestop
   * - L9
     - The read path was put at 0.5 ns at zero skew.
     - minor
     - About 0.3 ns, with the scan flop's 0.32 ns setup and the realistic
       clock slew; the RAM clocks are scheduled early (R8).
     - setup in the whole sign-off of both levels (runs r06, r08)
   * - L10
     - The plan had no flop count for a partition against the 7 mm2
       ceiling.
     - minor
     - At 820 x 1,640 um and 62% a partition holds about 2,200 scan flops,
       and the ceiling allows about 3,300. LANES is settled on the first flop
       count.
     - run r01 (LANES kept at 4)
   * - L11
     - The strip height and the column width were set apart, so the top's
       utilization was not fixed.
     - minor
     - The strip is 60 um plus half the column, so the column sets the top's
       utilization. The report RAMs may stand rotated in the column.
     - floorplan check (``make check-floorplan``); the specification,
       Outline at RTL freeze
   * - L12
     - Top scan chains could mix domains and would need lockup latches.
     - minor
     - Each chain stays in one domain. The first synthesis needed a third
       clk_dsp chain, so the block has 21 chains.
     - ``make check-floorplan`` (chains); ``make check-scan``
   * - L13
     - A changed outline could move the partitions' straps off the top's.
     - minor
     - The partition pitch stays a whole number of TopMetal1 strap pitches.
     - ``make check-floorplan`` (strap alignment)
   * - L14
     - The drop along TopMetal1 between the chip's TopMetal2 crossings had no
       owner.
     - minor
     - It belongs to the chip, and the integration notes state the assumed
       TopMetal2 pitch (100 um).
     - ``make check-ir``; runs r11 and r13
   * - L15
     - The kit's fast RAM view is characterized at -55 C, not -40 C.
     - minor
     - It stands for the -40 C corner, and the documents say so.
     - no run; stated in the specification and the integration notes
   * - L16
     - At two lanes a value is held 8 cycles, so the 4/3 multicycle would be
       wrong.
     - minor
     - At LANES = 2 the multicycle becomes 8/7.
     - no run; the design is built at LANES = 4

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - rst_dsp_n alone with clk_afe stopped cleared the read pointers while
       the write pointers stayed at 5. When clk_afe restarted, its flush moved
       them to 0, and the pointers showed 11 entries that did not exist, so
       old reference words were paired with new samples.
     - serious
     - The FIFO read sides and set assembly stay in flush until an
       acknowledge, synchronized from clk_afe, shows that the write pointers
       have been cleared. The request is set by rst_dsp_n.
     - +test=afestop (rst_dsp_n while clk_afe is stopped)
   * - S2
     - With the front end idle, the last reports either stayed in the buffer
       or, after one swap of an empty buffer, every later frame was dropped
       until reset.
     - serious
     - A report boundary is any cycle with no report write, a swap needs a
       word in the fill buffer, and a read side with nothing to send is
       free.
     - +test=afestop (the last reports leave at the next disp_frame after
       clk_afe stops, and reporting resumes after it restarts);
       +test=stall (a frame strobe with nothing filled)
   * - S3
     - After presetn alone the registers read their reset values while the
       canceller kept the old copies.
     - serious
     - The configuration is sent to clk_dsp again after presetn releases, as
       after rst_dsp_n.
     - +test=cfgreset
   * - S4
     - A dropped set left a gap in the reference history, and the next 15
       sets updated trained taps of another hop from misaligned data. A
       clk_afe pause left the same gap.
     - serious
     - After any gap, including an interval longer than GAP_LIMIT between set
       beginnings, updates wait until the history holds 17 consecutive
       words.
     - +test=clear (one-hop clear of an inactive hop), +test=resets (sets
       marked IDLE_BEFORE)
   * - S5
     - The throughput figure could only reach 128 cycles with most sets
       dropped, so no update ran and the power activity left out the update
       multipliers.
     - serious
     - The workload offers one set every 32 clk_afe cycles with clk_afe at
       exactly clk_dsp / 4, requires zero overruns and active updates, and
       gives both the figure and the power activity. Overruns are exercised
       in a run of their own.
     - +test=workload (128 cycles a set, no overrun); +test=overrun; the
       workload's activity gives the power of run r11
   * - S6
     - At 64% top utilization the strip would be too low for the report RAMs,
       and the rotated fallback too narrow, while at the drawn column width
       the top logic is at about 35%.
     - moderate
     - The column stays wide enough for the RAMs upright in the strip, and
       the top's logic is confined to placement regions sized for 64%, with
       the rest blocked.
     - ``make check-floorplan``; the specification, Outline at RTL freeze
       (run r08: 64.1% placed)

Revision 2: line mask
---------------------

The plan of the line-mask ECO was reviewed in the same way before it was
built. The rows name the bench runs of the patched bench (the cases ``mask``
and ``maskstep`` play inside the runs named), the make targets of the ECO and
the checks of its sign-off configuration ``signoff/pnc_top_line_mask.toml``.
The ECO's targets and configuration are those of commit 4df84ec (release
1.2), and left main with release 1.3.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - With line 32 masked and read as 0, a pen centred on line 31
       (m30 = 6,000, m31 = 10,000) interpolates to 30.70 lines, and a pen on
       line 32 to 30.92 or 33.08. A model with the same rule would agree.
     - serious
     - A masked neighbour of the peak takes the other neighbour's value (0
       where that one is masked or off the edge), so frac is 0 toward a
       masked line. The peak search, PRESENT and MAG still take m = 0.
     - +test=overrun, case ``mask``: the pen on, beside and between masked
       lines at line 0, line 63 and the boundaries 15/16 and 31/32, a stuck
       line masked while the pen is elsewhere, and every line masked,
       against the model
   * - E2
     - Moving the mask from line 31 to 32 by clearing LINE_MASK0 first leaves
       about 7 pclk cycles with neither line masked, and a symbol in that
       window reports the stuck line.
     - minor
     - The interface note tells software to set new bits before clearing
       old ones.
     - +test=rstmid, case ``maskstep``: the move from line 31 to 32 in the
       stated order across a symbol end
   * - E3
     - New fields appended to the packed configuration struct move every
       existing field, so every reader's cone changes and the cone copy grows
       to thousands of cells.
     - serious
     - The mask stands in registers of its own beside the struct. A script
       compares the register names of the released and patched netlists
       before the ECO and fails on a renamed register.
     - ``make eco-registers`` (4,846 kept, 256 added), and
       ``make eco-registers-broken``, which fails on a renamed register
   * - E4
     - Four 64-bit copies with their muxes add about 23,000 um2 and take the
       top's logic regions from 64.1% to about 67.1%, past the floorplan
       check's tolerance.
     - serious
     - The design keeps the four copies that the function needs (live,
       snapshot, clk_dsp copy, per symbol), and the channel west of
       ``u_part1``, between ``u_apb_regs`` and ``u_pos``, is opened as logic
       region.
     - ``make eco-floorplan`` on the ECO database (65.2%), and the
       configuration's goals on cells_added and the logic utilization
       (release run r21: both pass)
   * - E5
     - The pclk tree's leaves are full at fanout 8, so new flops on old leaves
       break the fanout limit, a new leaf fails the frozen clock tree, and a
       flop on a report RAM's early drop misses hold into ``u_pos.mag``.
     - serious
     - New leaf buffers of the domain's register tree, one per eight sinks,
       fed from buffers with spare fanout and never from the RAM branch,
       listed under the frozen table's except.
     - the configuration's electrical, slack, clocks and frozen checks, and
       ``make eco-checks`` (clock schedule, insertion and skew on the ECO
       database); all pass in the release run r21
   * - E6
     - A mask copy that lands while a symbol's lines arrive cannot be placed
       from the ports, and a design that masks line by line passes unless a
       write happens to land there.
     - minor
     - The interface note lists the case where requests meet: the order is
       free, and the report uses the old or the new mask whole.
     - +test=rstmid, case ``maskstep``: eight LINE_MASK0 writes stepped by 8
       clk_dsp cycles over the line arrival of successive symbols, each
       report matched whole to the old or the new mask, and both seen

No finding was rejected, and no requirement was eased.

Release 1.3: RTL with spare cells
---------------------------------

The plan of release 1.3 (both levels built anew from revision 2's RTL, with
spare cells, on outlines derived again) was reviewed against the logs,
reports and configurations of releases 1.1 and 1.2. Layout runs are named by
their record in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - S1
     - The register branch was trimmed to about 1.32 ns on the tree's
       estimate, yet the routed offsets came to 1.44 to 1.48 ns (report
       RAMs about 1.41 ns). A trim landing late in its 0.125 ns window
       would route outside the 0.2 ns tolerance.
     - serious
     - The trim aims 0.137 ns short of 1.30 ns, the drift measured on
       release 1.1, and the clock schedule note gives the drift and its
       cause. The aim is within 0.1 ns at the slow corner; the requirement
       stays 0.2 ns.
     - ``make check-schedule`` on the routed databases at both corners, with
       the offsets stage by stage in r22 (slow -1.321 to -1.347 ns for the
       tap RAMs, -1.354 and -1.358 ns for the report RAMs)
   * - S2
     - A metal-only change can add no cell. With leaves full at fanout 8 a
       spare flop needs a new clock leaf, a long net needs a diode and a
       hold miss a delay cell, and the planned group had one buffer only.
     - serious
     - Each group adds a second buf_4, one dlygate4sd3_1 and two antennanp.
       Its 29 inputs also need two tie cells of each kind, since one tie
       cell may drive eight.
     - each level's ``spares.rpt`` and the floorplan check's spare lines
       (r22); the spare census of ``make check-scan``; release 1.4's
       metal-only ECO is still to use them
   * - S3
     - A group of the planned cells is 172 um2, not 200, and the counts came
       from an old area estimate, so spares would take 1.3 to 1.4%.
     - minor
     - The count of each level comes from its placed cell area and the
       group's area with S2's additions (228.6 um2).
     - ``spares.rpt`` of each level in r22: 28 groups and 1.49% in the
       partition, 36 groups and 1.55% in the top
   * - S4
     - Without the ECO steps the top's mutant and coverage run alone took
       36 to 40 minutes of CI.
     - minor
     - CI runs the top's mutants apart from its bench and coverage, with six
       cores, beside the partition's run; its time is measured before it is
       stated.
     - CI run time in r22
   * - S5
     - The top's configuration allowed apb_pwdata[25] to [31] as unread
       inputs, which the LINE_MASK registers read in revision 2, so the
       structure check would fail on an entry that matches nothing.
     - minor
     - The ECO configuration's revision 2 entries moved into
       ``signoff/pnc_top.toml``: the narrowed [[allow]] and the mask
       snapshot in the handshake rule.
     - the sign-off's structure and crossings checks at the top in r22

No finding was rejected, and no requirement was eased.

