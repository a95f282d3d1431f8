r19: line-mask ECO on the released top
======================================

Revision 2 adds LINE_MASK0 and LINE_MASK1 (doc/spec.rst, Revision 2: line
mask). We made it as a functional ECO on the routed top of release 1.1, with
the partitions' views and GDS unchanged, in four layout attempts on the same
patched netlist. The steps are ``make eco-synth``, ``eco-registers``,
``eco-logic`` and ``eco-route``; the figures below are the flow's own unless
a line names the sign-off command or an own check.

Changed cones
-------------

The patched synthesis keeps every one of the 4,846 released register names
and adds 256 (``make eco-registers``). The changed registers were found by
random signatures and, where the cones differ in structure, by a solver:

.. code-block:: text

   changed u_apb_regs.apb_prdata[*] 32
   changed u_apb_regs.apb_pslverr 1
   changed u_apb_regs.cfg_dirty 1
   changed u_pos.mag[*] 100
   changed u_pos.mag_left[*] 25
   changed u_pos.mag_right[*] 25
   changed 184, added 256
   sent to the solver 4059, shown to differ 34, open 15
   gates copied 2259, tie cells 0, existing nets reused 1069

This is the list that the RTL diff gives. The first version of the step gave
the solver a time limit and copied the cones of the registers it left open,
763 gates of the reference multiplier (``u_ref_hist.product``) whose RTL is
unchanged. The solver now runs under a resource limit, so the same registers
stay open on any machine, and an open register keeps its released cone. The
equivalence of the routed netlist to the patched RTL proves that choice
(``make eco-equiv``: equivalent).

Attempts
--------

1. New cells placed at the mean of their placed neighbours, then legalized
   with every released cell locked. 998 cells ended more than 12 rows from
   that place, and the new cells of ``u_apb_regs`` piled up in the north
   strip at x 200 to 400 um. Detailed routing took 1,069 s and still left
   about 120 violations there after three antenna rounds. Stopped.
2. The global placer spreads the new cells from those places around the
   locked released cells (density 0.8), before legalization. The router
   then finished clean in seconds, with no antenna round. The summary showed
   13 released cells shifted by one to three sites: the repair's own
   legalizer had moved them, since they were only marked dont_touch.
3. Released cells are locked from the start of repair. None moves. A
   sign-off run with ``--only`` then failed structure, crossings, frozen and
   parasitics: the new clock, reset and scan-enable buffers had the same
   names as their output nets (``eco_clk_dsp_0`` and 88 more), which the
   netlist reader refuses. Electrical failed port_buffers: the sweep had
   removed the input buffers of 11 released ports whose loads were all in
   changed cones, and seven data inputs that release 1.1 never read
   (apb_pwdata[31:25]) had none. The own checks on this layout also failed:
   the clock schedule, insertion and flat timing counted unread parasitic
   nodes on those nets.
4. Nets are named apart from their cells, and each input port whose loads
   are new gets a buffer beside its pin (18). frozen, structure,
   crossings, parasitics, electrical, size and placement pass, and so does
   every own check (below).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - ECO
   * - standard cells
     - 27,430
     - 29,173
   * - cells added / removed / resized / moved
     - 
     - 2,929 / 1,186 / 0 / 0
   * - nets rerouted
     - 
     - 4,176
   * - cell area (um2)
     - 512,891
     - 542,598 (+5.8%)
   * - logic utilization (floorplan check, final DEF)
     - 66.3% (channel blocked)
     - 65.2% of 830,435 um2 (channel west of u_part1 open)
   * - flow setup slow / fast (ns)
     - +0.556 / +2.720
     - +0.153 / +2.767
   * - flow hold slow / fast (ns)
     - +0.392 / +0.078
     - +0.364 / +0.068
   * - router violations, antenna nets
     - 0, 0
     - 0, 0
   * - scan chains 16 to 20 (flops)
     - 831, 362, 1,217, 1,218, 1,218
     - 831, 490, 1,217, 1,298, 1,266 (an earlier text gave 1,314 and
       1,250 for chains 19 and 20; the ECO's ``scan_chains.rpt`` and the
       floorplan check of r21 count 1,298 and 1,266)
   * - new clock leaves
     - 
     - 16 pclk (sg13g2_buf_8), 16 clk_dsp (sg13g2_buf_4), one pclk branch
       buffer

The worst setup path of the ECO layout in the flow (+0.153 ns) runs from
``u_pos.best_part[1]`` to ``u_pos.mag_left[16]``, through a copied cone.
(An earlier text of this record named the clk_dsp reset's recovery into
``u_ref_hist.source_hist``, the first group of ``eco_paths.rpt``, at
+1.780 ns.) The new cells add 29,700 um2,
more than the 23,000 um2 of the plan's estimate, since the copied cones
replace released ones (1,186 cells removed) and the repair buffers the
long new nets.

Own checks on the ECO layout
----------------------------

``make eco-checks`` with the released partition (CHECK PASS each): RAM
clock offsets -1.433 and -1.435 ns at the slow corner, skew across the top
0.435 ns slow, hold buffers 0.653% of the top, static drop 0.156% of VDD in
the top and 0.286% in the block, flat setup +0.150 ns and hold +0.003 ns,
scan shift through all 21 chains, four-state on the patched RTL, floorplan
check at 65.2%. ``make eco-equiv`` gives equivalent, and the directed runs
and the assertion check pass on the patched sources.

The floorplan check cannot read a routed DEF (it stops at the first routed
net), so ``eco-floorplan`` hands it a copy of the final DEF with the signal
routes taken out and judges the routing layers itself. Hold repair put delay
cells into some scan links, where the check's chain trace stops, so the
chains are traced on a second copy in which those cells stand as buffers.
