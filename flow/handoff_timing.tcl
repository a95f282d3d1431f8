source flow/settings.tcl
set level $::env(LEVEL)
set corner $::env(CORNER)
set views $::env(HANDOFF)
set folder $views/$level
if {[info exists ::env(LEVEL_DIR)]} {
  set folder $::env(LEVEL_DIR)
}

# NETLIST AT ONE CORNER
foreach lib [dict get $corner_libs $corner] {
  read_liberty $lib
}
if {$level eq "pnc_top"} {
  read_liberty $views/pnc_part/pnc_part_$corner.lib
}
read_verilog $folder/$level.v
link_design $level

# HAND-OFF CONSTRAINTS
puts "SDC BEGIN $::env(SDC)"
read_sdc $::env(SDC)
puts "SDC END"
set_propagated_clock [all_clocks]
read_spef $folder/${level}_$corner.spef

# WORST SLACK
set out [open $::env(OUT) w]
puts $out [format "setup\t%.4f" [worst_slack -max]]
puts $out [format "hold\t%.4f" [worst_slack -min]]

# PORTS BY INTERFACE
# Ports are grouped by the prefix of their name and their direction. Shift mode is left out, because the top's
# exception on every D pin makes each of these searches take minutes there.
if {$::env(MODE) eq "func"} {
  set sources {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend sources [get_full_name $source]
    }
  }
  set groups {}
  foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {$name in $sources} continue
    dict lappend groups "[lindex [split $name _] 0] [get_property $port direction]" $port
  }
  foreach key [lsort [dict keys $groups]] {
    set ports [dict get $groups $key]
    set side [expr {[lindex $key 1] eq "input" ? "-from" : "-to"}]
    set slacks {}
    foreach delay {max min} {
      set path [lindex [find_timing_paths $side $ports -path_delay $delay] 0]
      lappend slacks [expr {$path eq "" ? "none" : [format %.4f [get_property $path slack]]}]
    }
    puts $out "port\t$key\t[llength $ports]\t[join $slacks \t]"
  }
}
puts $out "procedures\t[expr {[info commands at_mean_arrival] ne {} ? {loaded} : {absent}}]"
close $out
