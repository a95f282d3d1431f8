# LIBRARIES
# Technology and cells come from the flow platform of the kit, whose vias and cells the sign-off holds the layout
# to. The RAMs come from the kit itself, since the platform lacks these two.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lef $platform/lef/sg13g2_stdcell.lef
set tap_ram RM_IHPSG13_2P_512x32_c2_bm_bist
set report_ram RM_IHPSG13_1P_256x32_c2_bm_bist
set ram_lefs [list $kit/sg13g2_sram/lef/$tap_ram.lef $kit/sg13g2_sram/lef/$report_ram.lef]

# The kit's only fast RAM view is characterized at -55 C and stands for the -40 C corner
set corner_libs [dict create \
  slow [list \
    $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $kit/sg13g2_sram/lib/${tap_ram}_slow_1p08V_125C.lib \
    $kit/sg13g2_sram/lib/${report_ram}_slow_1p08V_125C.lib] \
  fast [list \
    $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $kit/sg13g2_sram/lib/${tap_ram}_fast_1p32V_m55C.lib \
    $kit/sg13g2_sram/lib/${report_ram}_fast_1p32V_m55C.lib] \
  typ [list \
    $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $kit/sg13g2_sram/lib/${tap_ram}_typ_1p20V_25C.lib \
    $kit/sg13g2_sram/lib/${report_ram}_typ_1p20V_25C.lib]]
set rc_script $platform/setRC.tcl
set extraction_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set capacitance_scale {slow 1.12 typ 1.00 fast 0.88}  ;# the kit's rules are nominal; the spread of its other sets
set site CoreSite
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set fill_masters {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}  ;# decap cells break M1.b

# FLOORPLAN, PARTITION
set part_width 820.8
set part_height 1641.6
set part_core_margin {3.78 3.78 0.96 0.96}    ;# bottom top left right
set part_bands 4                               ;# one lane and its tap RAM a band, north to south
set part_util_target 62.0
set util_tolerance 3.0                         ;# percentage points, placed design
set ratio_tolerance 0.02

# FLOORPLAN, TOP
set top_column 220.8                           ;# west column, sets the strip height
set top_strip [expr {60.0 + $top_column / 2}]
set top_core_margin {3.78 3.78 0.96 0.96}
set top_util_target 64.0
set channel 40.0                               ;# plain channel between partitions
set block_area_limit 7.0e6

# MACROS
set tap_ram_orient MX                          ;# pin edge up, facing the lane logic of the band
set report_ram_orient MX                       ;# pin edge up, facing the report logic under the ports
set ram_halo {5.0 5.0 5.0 10.0}                ;# left bottom right top, pin edge on top
set part_halo 2.0

# PINS
set pin_layers_vertical {Metal2 Metal4}
set pin_layers_horizontal {Metal3}
set pin_spacing_tracks 2

# ROUTING
set signal_layer_low Metal2
set signal_layer_high Metal5
set track_pitch_x 0.48
set track_pitch_y 0.42
set layer_adjustment 0.3                       ;# global route capacity kept back for the detailed router
set diode_cell sg13g2_antennanp
set antenna_margin 10                          ;# percent under the kit's ratios

# POWER GRID
set rail_width 0.44
set strap_layer TopMetal1
set strap_width 2.2
set strap_pitch [expr {($part_width + $channel) / 20}] ;# a VDD and a VSS strap each
set strap_offset 10.0                          ;# first VDD strap from the partition's west edge
set ram_strap_layer Metal5
set ram_strap_width 2.0
set ram_strap_pitch 20.0
set ram_strap_offset 6.0

# SCAN
set part_chains 4
set top_chains {clk_afe 1 pclk 1 clk_dsp 3}    ;# 3,659 clk_dsp flops, at most 1,500 a chain
set chain_limit 1500
set scan_twins {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# CLOCK TREE
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_cluster 8                            ;# fanout limit of the cells
set clock_skew 0.3
set offset_cell sg13g2_buf_4
set scan_port_cell sg13g2_buf_8                ;# port buffer of scan_clk, which feeds the three root muxes
set ram_trunk_cell sg13g2_buf_8
set ram_middle_cell sg13g2_buf_16
set ram_drop_cell sg13g2_buf_8
set ram_drop_above 12.0                        ;# um above a RAM's clock pins, clear of its halo

set ram_offset {slow 1.30 fast 0.55}            ;# RAM clocks ahead of the registers that drive them
set offset_drift 0.137                         ;# ns the offset grew from tree estimate to extraction, slow (r17)
set offset_tolerance 0.2

# PLACEMENT
set place_density 0.70
set sequencer_height 200.0                      ;# um of spine that holds the partition's slot counter
set region_west_share 0.35                     ;# of the RAM width left to shared logic in each lane band
set region_fanout 40                           ;# nets above this fanout end the walk into a lane's logic
set setup_uncertainty 0.25
set derate 0.05
set worst_paths 10

# SPARES
set spare_share 1.5                            ;# percent of the placed standard-cell area

# TIMING REPAIR
set max_data_slew 0.8                          ;# ns, slow corner
set setup_margin 0.10                          ;# ns, for the step from estimates to extraction
set hold_margin 0.05                           ;# ns, past the 50 ps uncertainty of the SDC
set flat_hold_extra 0.35                       ;# ns, top's own clk_dsp inputs, for flat timing (r22)
set eco_setup_margin 0.15                      ;# ns, the sign-off read up to 0.13 ns less setup slack than the ECO (r09)
set eco_area_per_period 20                    ;# percent of area for 1% of period, the core has room
