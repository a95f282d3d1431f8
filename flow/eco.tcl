set from route
set corners {slow fast}
set free_scan_enable 1
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] hold_cells.tcl]
source [file join [file dirname [info script]] parasitics.tcl]
set reports $out/reports

# ROUTED PARASITICS
foreach name $corners {
  read_spef -corner $name $out/route/${level}_$name.spef
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# CELLS BEFORE THE ECO
# Master, place and the net on each pin, so that every cell the repair adds, resizes, moves or rewires is found
proc cell_states {} {
  set states [dict create]
  foreach inst [$::block getInsts] {
    set state [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      lappend state [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    dict set states [$inst getName] $state
  }
  return $states
}
set before [cell_states]

# REPAIR
# Only the failing paths are changed, so that the wires of the rest stay as the router left them
set_opt_config -area_per_period $eco_area_per_period -effort high
remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $eco_setup_margin
set hold_before [instance_names]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 1
report_hold_cells $reports/hold_buffers.rpt eco $hold_before

# LEGALIZATION
# Unchanged cells are locked, so that only new and resized cells move
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# TOUCHED NETS
# The wires of every net on a changed cell are taken out and routed again, old and new nets alike
set after [cell_states]
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set touched [$net getName] 1
    }
  }
  if {[dict exists $before $name]} {
    foreach net_name [lrange [dict get $before $name] 4 end] {
      set net [$block findNet $net_name]
      if {$net_name ne "" && $net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set touched $net_name 1
      }
    }
  }
}
foreach net_name [dict keys $touched] {
  set wire [[$block findNet $net_name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco nets rerouted [dict size $touched]"

# ROUTING
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
detailed_route -bottom_routing_layer $signal_layer_low -top_routing_layer $signal_layer_high \
  -output_drc $reports/eco_drc.rpt
check_antennas -report_file $reports/eco_antenna.rpt
filler_placement $fill_masters
global_connect
check_placement -verbose

# FINAL DATABASE
set final build/$level/final
file mkdir $final
write_db $final/final.odb
write_def $final/final.def
write_verilog $final/final.v
write_verilog -include_pwr_gnd -remove_cells $fill_masters $final/final_pg.v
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

file copy -force $final/final.odb $out/layout/eco.odb
