Vilnius-PNC clock schedule
==========================

Every register of the block is clocked at the mean arrival of its level's
tree, within the skew limits of the specification. The RAM clock pins are the
only scheduled pins. Each is clocked early, and its offset is measured from
the mean clock arrival at the registers that drive that RAM's inputs, not
from the mean of the whole level. The offset is built by tapping the RAM
clocks from the trunk ahead of the leaf levels of the register tree.

Scheduled pins
--------------

The 16 tap RAMs sit in the four instances of one partition layout, so the
eight tap RAM pins of ``pnc_part`` stand for the same pins in ``u_part0`` to
``u_part3``. They are measured on the partition's own database against the
partition's own registers, and the offsets are the same in every instance.
The report RAMs are single-port and have one clock pin each.

The measured offsets are from ``make check-schedule`` in the release run of
1.0 (run r12, commit dbef9aa) on the outline derived at RTL freeze
(partition 813.6 x 1,627.2 um), with extracted parasitics.

.. list-table::
   :header-rows: 1
   :widths: 40 9 9 11 11 20

   * - pin
     - plan slow (ns)
     - plan fast (ns)
     - measured slow (ns)
     - measured fast (ns)
     - reason
   * - u_partK/g_lane[0].u_lane.g_ram[0].u_ram.u_macro/A_CLK
     - -1.30
     - -0.55
     - -1.465
     - -0.600
     - write port: A_DIN and address hold
   * - u_partK/g_lane[0].u_lane.g_ram[0].u_ram.u_macro/B_CLK
     - -1.30
     - -0.55
     - -1.465
     - -0.600
     - read port: clock to B_DOUT into read_q, address hold
   * - u_partK/g_lane[1].u_lane.g_ram[0].u_ram.u_macro/A_CLK
     - -1.30
     - -0.55
     - -1.443
     - -0.600
     - write port
   * - u_partK/g_lane[1].u_lane.g_ram[0].u_ram.u_macro/B_CLK
     - -1.30
     - -0.55
     - -1.444
     - -0.600
     - read port
   * - u_partK/g_lane[2].u_lane.g_ram[0].u_ram.u_macro/A_CLK
     - -1.30
     - -0.55
     - -1.476
     - -0.615
     - write port
   * - u_partK/g_lane[2].u_lane.g_ram[0].u_ram.u_macro/B_CLK
     - -1.30
     - -0.55
     - -1.476
     - -0.615
     - read port
   * - u_partK/g_lane[3].u_lane.g_ram[0].u_ram.u_macro/A_CLK
     - -1.30
     - -0.55
     - -1.455
     - -0.594
     - write port
   * - u_partK/g_lane[3].u_lane.g_ram[0].u_ram.u_macro/B_CLK
     - -1.30
     - -0.55
     - -1.455
     - -0.594
     - read port
   * - u_rpt_buf.g_ram[0].u_ram.u_macro/A_CLK
     - -1.30
     - -0.55
     - -1.405
     - -0.549
     - report RAM: input hold and read data
   * - u_rpt_buf.g_ram[1].u_ram.u_macro/A_CLK
     - -1.30
     - -0.55
     - -1.408
     - -0.550
     - report RAM: input hold and read data

Every pin lands within the 0.2 ns tolerance at both corners. Both ports of
the tap RAM of lane 2 at the slow corner stand nearest the edge, 0.176 ns
earlier than planned.

Reasons
-------

The figures below are the kit's RAM and cell views at the slow corner
(1.08 V, 125 C) and the fast corner (1.32 V, -40 C, RAM view at -55 C), as
the Timing plan section of the specification derives them.

- Input hold. The registers that drive a RAM's inputs change them 0.36 ns
  after their clock at the slow corner and 0.14 ns at the fast corner. The
  RAM asks for 1.05 ns of hold on A_DIN and 0.95 ns on the addresses at the
  slow corner, and 0.39 ns on A_DIN at the fast corner. At zero skew every
  RAM input would need delay cells, and for 18 RAMs that would take most of
  the 2% hold-buffer budget. An early RAM clock turns the register's clock
  to Q into hold margin instead.
- Size at the fast corner, where hold binds: 0.39 + 0.05 - 0.14 = 0.30 ns of
  need, plus 0.05 ns for derate and the 0.2 ns tolerance, gives 0.55 ns.
- Size at the slow corner: the offset is made of clock buffers and gates,
  whose fast delay is about 0.42 of their slow delay, so 0.55 / 0.42 gives
  1.30 ns. At the slow corner hold then keeps about 0.3 ns. On the first
  built tree the fast offsets came out at 0.547 to 0.594 ns and the ratio at
  0.42 to 0.45 (run r03), and the fast figure was fixed at 0.55 ns.
- Read data. Clock to B_DOUT is 6.61 ns at the slow corner, 6.94 ns with 5%
  derate. B_DOUT is registered at once in read_q (sdfrbp_1, 0.32 ns setup),
  and with 0.25 ns of uncertainty and 0.2 ns of wire the read leaves about
  0.3 ns at zero skew. The early B_CLK gives it about 1.6 ns.
- Report RAMs. They are clocked early by the same figures, for the hold of
  their inputs against the report buffer's registers and for the read data
  into the report stream's registers.

Loops that pay it back
~~~~~~~~~~~~~~~~~~~~~~

The offset is built on the RAM clocks and never by delaying registers. The
lane accumulate, the tap read-modify-write (read on port B, registered,
updated, written back on port A four cycles later) and the error path to the
next set's tap 0 update are register loops, so skew given to a register on
one side of a loop is taken back on the other side. An early RAM clock is
paid back only on the RAM's input setup, which keeps over 5 ns even at the
tolerance edge (-1.50 ns at the slow corner). Below the RAM tap the register
branch of the partition is built to carry at least 1.3 ns at the slow
corner, inside the 2.7 ns limit of a partition tree.

Trim and drift
~~~~~~~~~~~~~~

The trim counts stages on the tree's estimate, after the tree is built and
before routing, with the flow's placement parasitics. The routed, extracted
offset comes out later than that estimate. On release 1.1 (run r17) the
partition's register branch was trimmed to 1.28 to 1.36 ns and routed to
1.44 to 1.48 ns, and the top's report RAMs went from 1.27 to 1.41 ns: a mean
drift of +0.137 ns at both levels. One sg13g2_buf_4 stage is worth about
0.125 ns, so a trim aimed at 1.30 ns could route to 1.50 ns, outside the
tolerance.

The drift has two parts. In the partition the RAM branch (a tap, one
sg13g2_buf_16 and a drop per RAM, on long spine wires) reaches the RAM pins
0.07 to 0.12 ns earlier once extracted, and the register tree, many short
leaf nets, reaches its registers 0.04 to 0.08 ns later. At the top the report
RAMs' branch arrives 0.06 ns later and the register tree 0.19 ns later. Both parts come from the placement parasitics, which give every
clock wire the same resistance and capacitance per micron whatever layer the
router then takes.

The trim therefore aims short of the plan by the drift that release 1.1
measured, at 1.30 - 0.137 = 1.163 ns (``offset_drift`` in the flow settings).
The plan, the tolerance and the check stay at 1.30 ns and 0.2 ns. Release 1.3
gives, stage by stage at the slow corner (run r22):

.. list-table::
   :header-rows: 1

   * - RAMs
     - trimmed estimate
     - routed, extracted
     - drift
     - routed, fast corner
   * - tap RAMs, lanes 0 to 3
     - 1.148, 1.197, 1.205, 1.160 ns
     - 1.347, 1.344, 1.347, 1.321 ns
     - +0.14 to +0.20 ns
     - 0.532 to 0.538 ns
   * - report RAMs
     - 1.221 ns
     - 1.354, 1.358 ns
     - +0.13 to +0.14 ns
     - 0.555, 0.556 ns

Every tap and report RAM lands within 0.06 ns of 1.30 ns at the slow corner,
inside the aim of 0.1 ns, and within 0.02 ns of 0.55 ns at the fast corner.

The check
---------

``make check-schedule`` writes the clock arrival of every register and RAM
pin from the routed database of each level at the slow and the fast corner,
with extracted parasitics, and judges every scheduled pin against its plan
in ``build/checks/skew_schedule.rpt``. The report begins with the database,
corner and parasitics that each table came from, then gives one row for each
pin and corner:

.. list-table::
   :header-rows: 1

   * - column
     - meaning
   * - pin ns
     - clock arrival at the RAM pin, midway between early and late
   * - regs ns
     - mean clock arrival at the registers that launch into the RAM's inputs
   * - regs
     - number of those registers
   * - offset
     - pin ns less regs ns
   * - plan
     - the planned offset of the table above
   * - error
     - offset less plan; the row reads ``within`` when it is at most 0.2 ns
       either way and ``OUTSIDE`` otherwise

The last line is ``CHECK PASS`` or ``CHECK FAIL`` with the first miss. The
check also fails when a table is missing or a session left parasitic nodes
unread. ``make check-schedule-broken`` moves the first tap RAM of the
partition onto a register leaf and must fail.

Insertion budget
----------------

The partition's clock pin feeds two branches. The RAM branch is built by the
clock-tree stage itself: a tap (sg13g2_buf_8) at the pin, one sg13g2_buf_16
at the middle of the spine, and one sg13g2_buf_8 drop in the spine level with
each RAM's clock pins. The register tree hangs behind a line of sg13g2_buf_4
stages at the pin, and the stage count is trimmed until the mean offset meets
the slow figure. The offset therefore costs the registers nothing beyond what
the RAM branch itself takes.

.. list-table::
   :header-rows: 1

   * - part of the budget, slow corner
     - figure
   * - pin to the RAM clock pins
     - 0.71 to 0.72 ns
   * - planned offset
     - 1.30 ns (measured 1.32 to 1.35 ns, run r22)
   * - register line and tree, pin to registers
     - 1.95 to 2.17 ns, with three line stages
   * - limit from the pin
     - 2.7 ns, so 0.53 ns remain

At the fast corner the RAMs are reached at 0.28 to 0.29 ns and the registers
at 0.77 to 0.86 ns. The figures come from ``make check-insertion`` and
``make check-schedule`` on the routed partition of run r22. Release 1.1's
register branch, trimmed to the plan on the estimate, reached its registers
at 2.08 to 2.32 ns. The tree
builder's own branch, used before (run r09), ran six levels deep through the
middle of the RAMs, reached them at 1.19 ns and needed six line stages, so the
registers came to 2.74 ns.

At the top the report RAMs keep a branch built by the tree builder, since the
top's register tree is deeper than the offset needs. The stages go ahead of
that branch instead, and the report RAMs stand at -1.35 and -1.36 ns slow and
-0.56 ns fast against their drivers (run r22).
