# Static drop of each rail of one level, fed only where the chip's TopMetal2 straps cross the level's TopMetal1
# straps. TM2_PITCH is the assumed pitch of those straps. Power comes from the workload's activity in
# ACTIVITY_FILE (SAIF, under ACTIVITY_SCOPE) where one is given, else from ACTIVITY as the toggle rate of every
# signal.
source [file join [file dirname [info script]] load.tcl]
set pitch $::env(TM2_PITCH)
set out [open $::env(OUT) w]
puts $out "source\t$source"

# POWER
# The timer's own activity reader finds only the ports of a flat netlist, since the workload's file lists nets.
# Each net's toggle density and duty are therefore set on the pin or input port that drives it.
if {[info exists ::env(ACTIVITY_FILE)] && $::env(ACTIVITY_FILE) ne ""} {
  set scope [split $::env(ACTIVITY_SCOPE) /]
  set units {fs 1e-6 ps 1e-3 ns 1.0 us 1e3}
  set open {}
  set listed 0
  set annotated 0
  set file [open $::env(ACTIVITY_FILE)]
  while {[gets $file line] >= 0} {
    set line [string trim $line]
    if {[regexp {^\(TIMESCALE\s+(\d+)\s*(\w+)\)} $line -> count unit]} {
      set tick [expr {$count * [dict get $units $unit]}]
    } elseif {[regexp {^\(DURATION\s+(\d+)\)} $line -> ticks]} {
      set duration [expr {$ticks * $tick}]
    } elseif {[regexp {^\(INSTANCE\s+(\S+)} $line -> name]} {
      lappend open $name
    } elseif {$line eq "(NET"} {
      lappend open NET
    } elseif {$line eq ")"} {
      set open [lrange $open 0 end-1]
    } elseif {[lrange $open 0 end-1] eq $scope && [lindex $open end] eq "NET"
              && [regexp {^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX \d+\) \(TC (\d+)\)} $line -> name low high toggles]} {
      incr listed
      set name [regsub -all {\\(.)} $name {\1}]
      set density [expr {$toggles / $duration}]
      set duty [expr {$low + $high > 0 ? double($high) / ($low + $high) : 0.5}]
      set net [get_nets -quiet $name]
      set driver [expr {[llength $net] ? [get_pins -quiet -of_objects $net -filter "direction == output"] : {}}]
      if {[llength $driver]} {
        set_power_activity -pins $driver -density $density -duty $duty
        incr annotated
      } elseif {[llength [set port [get_ports -quiet $name]]] && [get_property $port direction] eq "input"} {
        set_power_activity -input_ports $port -density $density -duty $duty
        incr annotated
      }
    }
  }
  close $file
  puts $out "activity\tworkload\t$::env(ACTIVITY_FILE)\t$::env(ACTIVITY_SCOPE)\t$annotated\t$listed"
  if {$annotated == 0} {
    close $out
    error "no net of $level annotated from $::env(ACTIVITY_FILE) under $::env(ACTIVITY_SCOPE)"
  }
} else {
  set_power_activity -global -activity $::env(ACTIVITY) -duty 0.5
  puts $out "activity\testimate\t$::env(ACTIVITY)"
}
with_output_to_variable text { report_power -digits 4 }
if {![regexp {\nTotal\s+\S+\s+\S+\s+\S+\s+(\S+)} $text -> power]} {
  error "no total power"
}
puts $out [format "power\t%.2f" [expr {$power * 1000.0}]]
foreach group {Sequential Combinational Clock Macro} {
  if {![regexp "\n$group\\s+\\S+\\s+\\S+\\s+\\S+\\s+(\\S+)" $text -> value]} {
    error "no $group power"
  }
  puts $out [format "group\t%s\t%.3f" [string tolower $group] [expr {$value * 1000.0}]]
}

# FEED POINTS
# One point on every TopMetal1 strap at each assumed TopMetal2 crossing, half a pitch in from the core edge
set core [$block getCoreArea]
set y0 [expr {double([$core yMin]) / $dbu}]
set y1 [expr {double([$core yMax]) / $dbu}]
foreach name {VDD VSS} {
  set points {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $strap_layer} continue
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set low [expr {double([$box yMin]) / $dbu}]
      set high [expr {double([$box yMax]) / $dbu}]
      for {set y [expr {$y0 + $pitch / 2.0}]} {$y < $y1} {set y [expr {$y + $pitch}]} {
        if {$y >= $low && $y <= $high} {
          lappend points [format "%.3f, %.3f, %.2f, %.3f" $x $y $strap_width [expr {$name eq "VDD" ? 1.2 : 0.0}]]
        }
      }
    }
  }
  set points [lsort -unique $points]
  if {![llength $points]} {
    error "no $strap_layer strap of $name"
  }
  set file [open $::env(OUT).$name.vsrc w]
  puts $file [join $points \n]
  close $file

  # DROP
  analyze_power_grid -net $name -vsrc $::env(OUT).$name.vsrc -voltage_file $::env(OUT).$name.volts
  puts $out [format "feeds\t%s\t%d" $name [llength $points]]
}
close $out
