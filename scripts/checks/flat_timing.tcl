# Times both levels as one design: NETLIST_PART, NETLIST_TOP, SPEF_PART and SPEF_TOP name the inputs, and MODE and
# CORNER the case. Each partition instance reads the partition's parasitics under its own path.
source flow/settings.tcl
set corner $::env(CORNER)
set mode $::env(MODE)
foreach file [list $::env(NETLIST_PART) $::env(NETLIST_TOP) $::env(SPEF_PART) $::env(SPEF_TOP)] {
  if {![file exists $file]} {
    error "missing $file"
  }
}

# DESIGN
foreach lib [dict get $corner_libs $corner] {
  read_liberty $lib
}
read_verilog $::env(NETLIST_PART)
read_verilog $::env(NETLIST_TOP)
link_design pnc_top
set parts [lsort [lmap cell [get_cells -filter "ref_name == pnc_part" *] { get_full_name $cell }]]
if {[llength $parts] != 4} {
  error "[llength $parts] partition instances, not 4"
}

# PARASITICS
# They are read ahead of the constraints, as the sign-off does, so that the mean arrival behind each port budget
# is taken with the extracted clock wires.
read_spef $::env(SPEF_TOP)
foreach part $parts {
  read_spef -path $part $::env(SPEF_PART)
}

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc constraints/pnc_top.$mode.sdc
set_propagated_clock [all_clocks]

# The top states the broadcast multicycle up to the partition pins, which are not endpoints once the design is
# flat. The same exception is carried through those pins to the registers behind them.
if {$mode eq "func"} {
  set broadcast [get_cells {u_ref_hist.ref_x* u_ref_hist.ref_gx* u_ref_hist.ref_tap* u_ref_hist.ref_hop* u_ref_hist.ref_update_en*}]
  set broadcast_pins [get_pins {u_part*/ref_x[*] u_part*/ref_gx[*] u_part*/ref_tap[*] u_part*/ref_hop[*] u_part*/ref_update_en}]
  set_multicycle_path 4 -setup -from $broadcast -through $broadcast_pins
  set_multicycle_path 3 -hold -from $broadcast -through $broadcast_pins
}

# RESULTS
set out [open $::env(OUT) w]
set setup [worst_slack -max]
set hold [worst_slack -min]
puts $out [format "SUMMARY %s %s setup %.3f hold %.3f tns %.3f" $mode $corner $setup $hold [total_negative_slack -max]]
puts $out "source $::env(NETLIST_TOP) $::env(SPEF_TOP), $::env(NETLIST_PART) $::env(SPEF_PART)"

# PATHS BETWEEN THE TOP AND THE FAR PARTITION
# Paths are found by their endpoints, behind the far partition's data inputs and behind its outputs, and kept by
# where they start. In shift mode a report with -from or -through did not end within an hour, while one with
# -to alone takes seconds. Clock, reset and scan controls are left out, since they reach every register.
set far [lindex $parts end]
set held {clk rst_n scan_en scan_mode}
set far_inputs [lmap pin [get_pins -filter "direction == input" $far/*] { expr {[get_name $pin] in $held ? [continue] : $pin} }]
set far_outputs [get_pins -filter "direction == output" $far/*]
set worst {}
foreach {label ends from_far} [list "top to $far" [get_fanout -from $far_inputs -endpoints_only -flat] 0 \
                                    "$far to top" [get_fanout -from $far_outputs -endpoints_only -flat] 1] {
  foreach delay {max min} {
    puts $out "\n$label, $delay paths"
    set kept 0
    foreach path_end [find_timing_paths -path_delay $delay -to $ends -group_path_count 400 -endpoint_path_count 4 -sort_by_slack] {
      set start [get_full_name [get_property $path_end startpoint]]
      if {[string match "$far/*" $start] != $from_far} continue
      set end [get_property $path_end endpoint]
      puts $out [format "%-60s %-70s %8.3f" $start [get_full_name $end] [get_property $path_end slack]]
      if {[incr kept] == 1} {
        lappend worst $delay $end
      }
      if {$kept == 3} break
    }
    if {$kept == 0} {
      error "no $delay path $label"
    }
  }
}
close $out

# Each worst path in full, once the path search above is done with
foreach {delay end} $worst {
  report_checks -path_delay $delay -to $end -digits 3 >> $::env(OUT)
}
report_checks -path_delay max -digits 3 >> $::env(OUT)
report_checks -path_delay min -digits 3 >> $::env(OUT)
