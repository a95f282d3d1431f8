source flow/settings.tcl
set level pnc_top
set corner $::env(CORNER)
set final $::env(FINAL)
set views $::env(OUT)
file mkdir $views

# CONSTRAINTS WITHOUT DRIVING CELL
# The driving cell of the ports would count into every arc of the view, so the session reads a copy of the
# constraints without it
set source [open constraints/$level.func.sdc]
set sdc $views/view_$corner.sdc
set copy [open $sdc w]
foreach line [split [read $source] \n] {
  if {![string match "set_driving_cell*" [string trim $line]]} {
    puts $copy $line
  }
}
close $source
close $copy

# ECO TOP ON THE RELEASED PARTITION
read_db $final/final.odb
foreach lib [dict get $corner_libs $corner] {
  read_liberty $lib
}
read_liberty build/pnc_part/views/pnc_part_$corner.lib
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set_dont_use $dont_use
set_max_transition $max_data_slew [current_design]
set_opt_config -keep_port_buffers 1
set ::env(MIN_ROUTING_LAYER) $signal_layer_low
set ::env(MAX_ROUTING_LAYER) $signal_layer_high
source $rc_script
set block [ord::get_db_block]

# TIMING VIEW
read_spef $final/${level}_$corner.spef
write_timing_model -library_name ${level}_$corner -cell_name $level $views/${level}_$corner.lib

# ABSTRACT
# Metal1 to Metal5 are closed over the whole top. TopMetal1 holds only the supply straps, which stay pins, so its
# blanket obstruction is taken out again.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$level.lef

  # ANTENNA AREAS
  # The abstract has none. An input gets the gate area behind it and the diff area of its boundary diode, an
  # output the diff area of its driver.
  set antenna [dict create]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set gate 0.0
    set diff 0.0
    foreach iterm [$net getITerms] {
      set mterm [$iterm getMTerm]
      foreach entry [$mterm getDiffArea] {
        set diff [expr {$diff + [lindex $entry 0]}]
      }
      set model [$mterm getDefaultAntennaModel]
      if {$model ne "NULL"} {
        foreach entry [$model getGateArea] {
          set gate [expr {$gate + [lindex $entry 0]}]
        }
      }
    }
    set notes {}
    if {$gate > 0} {
      lappend notes [format "    ANTENNAGATEAREA %.4f ;" $gate]
    }
    if {$diff > 0} {
      lappend notes [format "    ANTENNADIFFAREA %.4f ;" $diff]
    }
    dict set antenna [$bterm getName] $notes
  }

  set file [open $views/$level.lef]
  set lines [split [read $file] \n]
  close $file
  set file [open $views/$level.lef w]
  set skip 0
  set in_obs 0
  set pin ""
  foreach line $lines {
    regexp {^\s*PIN\s+(\S+)} $line -> pin
    if {[regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
      set skip [expr {$in_obs && $layer eq $strap_layer}]
    }
    if {[regexp {^\s*OBS} $line]} {
      set in_obs 1
    } elseif {[regexp {^\s*END\s*$} $line]} {
      set in_obs 0
      set skip 0
    }
    if {!$skip} {
      puts $file $line
    }
    if {[regexp {^\s*DIRECTION} $line] && [dict exists $antenna $pin]} {
      foreach note [dict get $antenna $pin] {
        puts $file $note
      }
    }
  }
  close $file
}
