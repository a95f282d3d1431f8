Vilnius-PNC integration notes
=============================

The block is delivered as one hard macro, ``pnc_top``, of 3,610 x 1,805 um
with the four partitions inside it. Its ports and registers are specified in
the interface note (Vilnius-PNC interface). These notes cover what chip
integration needs beyond that.

Hand-off views
--------------

``make handoff`` collects, for each level, the GDS, the LEF abstract, Liberty
at slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C, the routed netlist,
SPEF at the three corners, and the func and shift SDC under
``build/handoff/LEVEL/``. The partition's views are those from which the top
was built. Each Liberty view is written in a session of its own with one
corner loaded, from constraints without a driving cell on the clock port.

Placement and pins
------------------

- clk_dsp, pclk, scan_clk, the APB port and the display strobes are on the
  north edge at the west end; the clock root is at the northwest corner.
- The report stream is on the north edge above the report RAMs, over the
  east half of the block.
- The front-end buses and clk_afe are on the south edge at the west end, at
  the foot of the west column.
- Signals use Metal1 to Metal5. TopMetal2 is left free for the chip.

Power
-----

The supplies VDD and VSS are the TopMetal1 straps, 43 um apart, running the
full height of the block, so the partition pitch of 860 um is 20 strap
pitches. The chip feeds them from TopMetal2 straps crossing them. The block's
static IR figures assume TopMetal2 straps every 100 um, and the drop along
TopMetal1 between those crossings is part of the block's 3% (2% in a
partition, 1% in the top). A wider TopMetal2 pitch moves that drop to the
chip's budget.

Clocks and resets
-----------------

- clk_dsp insertion from the port is at most 5.1 ns, of which the partition
  trees take at most 2.7 ns; the chip's clock generator must allow for it.
- clk_afe is forwarded with the front-end buses. Its data is valid from 2 ns
  to 14 ns after the rising edge at the port, and its insertion is under
  1.5 ns.
- The three resets are asynchronous and active low, each released through
  its own synchronizer; their minimum low times are in the interface note.
- In shift mode scan_mode holds every synchronized reset inactive, and every
  flop shifts on scan_clk through the clock mux at its root. After shift,
  functional use starts with rst_dsp_n, which clears the tap RAMs.

Scan
----

The block has 21 chains of at most 1,500 flops: bits 4k to 4k+3 in
partition k, bit 16 on clk_afe, bit 17 on pclk and bits 18 to 20 on clk_dsp
flops of the top. scan_en and scan_mode are 0 in functional use.
