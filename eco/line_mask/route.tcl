set start_db build/eco/line_mask/layout/logic.odb
set corners {slow fast}
set free_scan_enable 1
source eco/line_mask/load.tcl
source flow/hold_cells.tcl
source flow/parasitics.tcl
set reports $out/reports
set released build/pnc_top

# RELEASED CELLS
# Master and place of every released cell, fill aside
set def_orients {N R0 S R180 W R90 E R270 FN MY FS MX FW MYR90 FE MXR90}
set released_cells [dict create]
set def [open $released/final/final.def]
while {[gets $def line] >= 0 && ![string match "COMPONENTS *" $line]} {}
while {[gets $def line] >= 0 && ![string match "END COMPONENTS*" $line]} {
  if {[regexp {^\s*- (\S+) (\S+) .*\( (-?\d+) (-?\d+) \) (\w+)} $line -> name master x y orient]
      && $master ni $fill_masters} {
    dict set released_cells $name [list $master $x $y [dict get $def_orients $orient]]
  }
}
close $def

set touched [dict create]
set file [open $reports/touched_nets.txt]
foreach name [split [read $file] \n] {
  if {$name ne ""} {
    dict set touched $name 1
  }
}
close $file

# Master, place and the net on each pin
proc cell_state {inst} {
  set state [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend state [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return $state
}

proc new_cell {inst} {
  expr {![dict exists $::released_cells [$inst getName]]}
}

proc routed_net {net} {
  expr {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}}
}

# PLACEMENT PARASITICS
# The released SPEF gives new nets no wire at all and touched nets their old shape, and repair then missed
# slews of 2.7 ns on new long nets. Every net is estimated from placement instead.
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
remove_fillers

# KEPT CELLS AND NETS
# Released cells and the released nets that the logic step left alone are marked dont_touch for the repair, so
# that it sizes and buffers only new cells and nets. The marks are taken off again before the route.
set kept {}
foreach inst [$block getInsts] {
  if {![new_cell $inst] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend kept $inst
  }
}
foreach net [$block getNets] {
  if {[dict exists $touched [$net getName]] || [$net isDoNotTouch] || ![routed_net $net]} continue
  set new_pin 0
  foreach iterm [$net getITerms] {
    if {[new_cell [$iterm getInst]]} {
      set new_pin 1
      break
    }
  }
  if {!$new_pin} {
    $net setDoNotTouch 1
    lappend kept $net
  }
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [cell_state $inst]
}

# Released cells are also locked in place from here to legalization. With dont_touch alone the repair's own
# legalizer shifted 13 of them by a few sites to make room for new buffers.
set locked {}
foreach inst [$block getInsts] {
  if {![new_cell $inst] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# REPAIR
set_routing_layers -signal $signal_layer_low-$signal_layer_high
set_global_routing_layer_adjustment $signal_layer_low-$signal_layer_high $layer_adjustment
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $eco_setup_margin
set hold_before [instance_names]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 1
file delete $reports/hold_buffers.rpt
report_hold_cells $reports/hold_buffers.rpt eco $hold_before

# LEGALIZATION
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach object $kept {
  $object setDoNotTouch 0
}
write_db $out/layout/repair.odb

# NETS TO ROUTE
# Every touched net, every net of a new cell, and both nets of each pin that the repair moved
set reroute $touched
foreach inst [$block getInsts] {
  set name [$inst getName]
  set state [cell_state $inst]
  set old [expr {[dict exists $before $name] ? [dict get $before $name] : {}}]
  set index 4
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set old_name [lindex $old $index]
    if {[routed_net $net] && ([new_cell $inst] || [$net getName] ne $old_name)} {
      dict set reroute [$net getName] 1
    }
    if {$old_name ne "" && $old_name ne [lindex $state $index]} {
      dict set reroute $old_name 1
    }
    incr index
  }
}

# A net edited in an earlier session is not marked for the incremental router, so one pin of each net is taken
# off and put back inside the edit window. Its old wires go too.
set rerouted 0
dict for {name flag} $reroute {
  set net [$block findNet $name]
  if {![routed_net $net]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  set iterm [lindex [$net getITerms] 0]
  if {$iterm ne ""} {
    $iterm disconnect
    $iterm connect $net
  }
  incr rerouted
}
puts "eco nets rerouted $rerouted"

# GLOBAL ROUTE
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
write_db $out/layout/groute.odb

# DETAILED ROUTE
proc route_detail {} {
  set start [clock milliseconds]
  detailed_route -bottom_routing_layer $::signal_layer_low -top_routing_layer $::signal_layer_high \
    -output_drc $::reports/eco_drc.rpt
  set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
  lappend ::route_seconds $seconds
  puts [format "detailed route %.1f s" $seconds]
}
set route_seconds {}
route_detail

# ANTENNAS
# Rerouted long nets can break the ratios again, so repair and route go round up to three times
set antenna_rounds 0
set antenna_nets [check_antennas -report_file $reports/eco_antenna.rpt]
while {$antenna_nets > 0 && $antenna_rounds < 3} {
  incr antenna_rounds
  repair_antennas $diode_cell -ratio_margin $antenna_margin
  route_detail
  set antenna_nets [check_antennas -report_file $reports/eco_antenna.rpt]
}
puts "antenna rounds $antenna_rounds, nets left $antenna_nets"

# Every rerouted net must carry wire
set open {}
dict for {name flag} $reroute {
  set net [$block findNet $name]
  if {[routed_net $net] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    lappend open $name
  }
}
if {[llength $open] > 0} {
  error "nets without wire after the route: [lrange $open 0 19]"
}
write_db $out/layout/route.odb

# FILL AND SUPPLIES
filler_placement $fill_masters
global_connect
check_placement -verbose

# FINAL DATABASE
set final $out/final
file mkdir $final
write_db $final/final.odb
write_def $final/final.def
write_verilog $final/final.v
write_verilog -include_pwr_gnd -remove_cells $fill_masters $final/final_pg.v
file copy -force $final/final.odb $out/layout/final.odb
write_corner_spefs $final

# REPORTS
report_worst_slack -max -digits 3 > $reports/eco_wns.rpt
report_tns -digits 3 >> $reports/eco_wns.rpt
report_worst_slack -min -digits 3 >> $reports/eco_wns.rpt
report_tns -min -digits 3 >> $reports/eco_wns.rpt
report_checks -path_delay max -group_path_count $worst_paths -digits 3 > $reports/eco_paths.rpt
report_checks -path_delay min -group_path_count $worst_paths -digits 3 >> $reports/eco_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_electrical.rpt
report_design_area > $reports/eco_area.rpt

# SUMMARY
# Released slack comes from route_released.tcl, which times the released top with its own parasitics
proc cell_area {master} {
  expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}
}

set released_count 0
set released_area 0.0
dict for {name state} $released_cells {
  set master [[ord::get_db] findMaster [lindex $state 0]]
  if {[$master isBlock]} continue
  incr released_count
  set released_area [expr {$released_area + [cell_area $master]}]
}

set count 0
set area 0.0
set added 0
set resized 0
set moved 0
set present [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getName] in $fill_masters} continue
  incr count
  set area [expr {$area + [cell_area $master]}]
  set name [$inst getName]
  if {[new_cell $inst]} {
    incr added
    continue
  }
  dict set present $name 1
  set start [dict get $released_cells $name]
  if {[lindex $start 0] ne [$master getName]} {
    incr resized
  }
  if {[lrange $start 1 3] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
    incr moved
  }
}
set removed 0
dict for {name state} $released_cells {
  if {![dict exists $present $name] && ![[[ord::get_db] findMaster [lindex $state 0]] isBlock]} {
    incr removed
  }
}

set released_slack [dict create]
if {[file exists $reports/released_slack.rpt]} {
  set file [open $reports/released_slack.rpt]
  foreach line [split [read $file] \n] {
    if {[llength $line] == 3} {
      dict set released_slack [lindex $line 0] [lrange $line 1 2]
    }
  }
  close $file
}

set summary [open $reports/eco_summary.rpt w]
set row "%-26s %12s %12s"
puts $summary [format $row "" released eco]
puts $summary [format $row "standard cells" $released_count $count]
puts $summary [format $row "cells added" "" $added]
puts $summary [format $row "cells removed" "" $removed]
puts $summary [format $row "released cells resized" "" $resized]
puts $summary [format $row "released cells moved" "" $moved]
puts $summary [format $row "cell area (um2)" [format %.1f $released_area] [format %.1f $area]]
foreach name $corners {
  set setup [format %.3f [worst_slack -max -corner $name]]
  set hold [format %.3f [worst_slack -min -corner $name]]
  set start [expr {[dict exists $released_slack $name] ? [dict get $released_slack $name] : {- -}}]
  puts $summary [format $row "setup slack $name (ns)" [lindex $start 0] $setup]
  puts $summary [format $row "hold slack $name (ns)" [lindex $start 1] $hold]
}
set file [open $reports/eco_drc.rpt]
set drc [regexp -all -line {violation type} [read $file]]
close $file
puts $summary [format $row "router DRC violations" "" $drc]
puts $summary [format $row "antenna nets" "" $antenna_nets]
puts $summary [format $row "nets rerouted" "" $rerouted]
puts $summary [format $row "antenna rounds" "" $antenna_rounds]
puts $summary [format $row "detailed route (s)" "" [join [lmap seconds $route_seconds {format %.1f $seconds}] " + "]]
close $summary
