set from grid
source [file join [file dirname [info script]] load.tcl]

# TIMING AT THE SLOW CORNER
set_timing_derate -early [expr {1.0 - $derate}]
set_timing_derate -late [expr {1.0 + $derate}]
set_clock_uncertainty -setup $setup_uncertainty [all_clocks]

# LANE BANDS
# The logic of each lane is held to the rows over its own tap RAM during global placement. Left free, the placer
# pushed every lane one band south, under the partition's input logic, and the read data then ran round its own
# RAM through the spine. A region takes the east part of the band over the RAM, so the spine and the west ends
# of the bands stay open for the logic that serves all lanes.
if {$level eq "pnc_part"} {
  source [file join [file dirname [info script]] lane_regions.tcl]

  # The slot counter drives the tap addresses and line selects of all four lanes. Left free it settled beside
  # the pins at the north end, 1.3 mm from the last lane, so its registers are held in the spine at the middle of
  # the RAMs' clock pins.
  set pins_y [lmap ram [get_cells -filter "ref_name == $tap_ram" *] { [[$block findInst [get_full_name $ram]] getBBox] yMax }]
  set middle [expr {[tcl::mathop::+ {*}$pins_y] / [llength $pins_y]}]
  set half [expr {round($sequencer_height / 2 * $dbu)}]
  set ram_west [tcl::mathfunc::min {*}[lmap ram [get_cells -filter "ref_name == $tap_ram" *] { [[$block findInst [get_full_name $ram]] getBBox] xMin }]]
  set region [odb::dbRegion_create $block sequencer]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [[$block getCoreArea] xMin] [expr {$middle - $half}] $ram_west [expr {$middle + $half}]
  foreach cell [get_cells -filter "ref_name =~ sg13g2_*df*" u_seq.*] {
    $region addInst [$block findInst [get_full_name $cell]]
  }
}

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density

# The lane regions only steer global placement. Repair and clock-tree buffers of a lane must be free to stand
# beside it, so the regions go again.
foreach region [$block getRegions] {
  foreach inst [$region getRegionInsts] {
    $region removeInst $inst
  }
  odb::dbRegion_destroy $region
}

# SCAN CHAINS
source [file join [file dirname [info script]] scan_stitch.tcl]

# REPAIR AND DETAILED PLACEMENT
estimate_parasitics -placement
buffer_ports
repair_design
detailed_placement
repair_timing -setup -repair_tns 100
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
set reports $out/reports
report_worst_slack -max -digits 3 > $reports/place_wns.rpt
report_tns -digits 3 >> $reports/place_wns.rpt
report_checks -path_delay max -group_path_count $worst_paths -fields {slew cap fanout} -digits 3 \
  > $reports/place_paths.rpt
report_design_area > $reports/place_area.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt

write_db $out/layout/place.odb
write_def $out/layout/place.def
