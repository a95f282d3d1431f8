set from scan
source [file join [file dirname [info script]] load.tcl]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STRAP POSITIONS
# The partition pitch is a whole number of strap pitches, so the top repeats the straps of every partition
set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
if {$level eq "pnc_part"} {
  set first $strap_offset
} else {
  set part [$block findInst [get_full_name [lindex [get_cells -filter "ref_name == pnc_part" *] 0]]]
  set first [expr {double([[$part getBBox] xMin]) / $dbu + $strap_offset}]
}
set offset [expr {fmod($first - $core_x, $strap_pitch)}]
if {$offset < 0} {
  set offset [expr {$offset + $strap_pitch}]
}

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER -pins $strap_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width -pitch $strap_pitch \
  -spacing [expr {$strap_pitch / 2 - $strap_width}] -offset $offset -extend_to_boundary
add_pdn_connect -grid core -layers [list Metal1 $strap_layer]

# RAM GRID
# The RAMs bring their supplies up on Metal4, which Metal5 straps cross and join to the straps above
define_pdn_grid -name rams -macro -cells [list $tap_ram $report_ram] -grid_over_boundary -starts_with POWER
add_pdn_stripe -grid rams -layer $ram_strap_layer -width $ram_strap_width -pitch $ram_strap_pitch \
  -offset $ram_strap_offset
add_pdn_connect -grid rams -layers [list Metal4 $ram_strap_layer]
add_pdn_connect -grid rams -layers [list $ram_strap_layer $strap_layer]

pdngen

# STRAPS OVER THE PARTITIONS
# pdngen stops the top's straps at the partitions. They are carried down over the partitions' own straps, which
# lie at the same places, so that every strap runs the full height of the block.
if {$level eq "pnc_top"} {
  set parts [lmap cell [get_cells -filter "ref_name == pnc_part" *] { $block findInst [get_full_name $cell] }]
  foreach name {VDD VSS} {
    set feet {}
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $strap_layer} continue
        foreach part $parts {
          set outline [$part getBBox]
          if {[$box xMin] > [$outline xMin] && [$box xMax] < [$outline xMax] && [$box yMin] >= [$outline yMax]} {
            lappend feet [list $swire [$box getTechLayer] [$box xMin] [$outline yMin] [$box xMax] [$box yMin]]
          }
        }
      }
    }
    foreach foot $feet {
      odb::dbSBox_create {*}$foot STRIPE
    }
  }

  # The feet come after pdngen has made its vias, so a rail below the straps' first start in the strip has no
  # via over the partitions. On the 1,641.6 um partition the strip's lowest row sat on such a VSS rail, fed only
  # from the column and 1.3 mm away, and the clock root placed there dropped 53 mV. Rows under the straps'
  # start are taken out.
  set strap_start [lindex [lsort -integer [lmap foot $feet { lindex $foot end }]] 0]
  set part_top [tcl::mathfunc::max {*}[lmap part $parts { [$part getBBox] yMax }]]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $part_top && [$box yMin] < $strap_start} {
      puts "row [$row getName] at [expr {double([$box yMin]) / $dbu}] um lies under the straps' start, removed"
      odb::dbRow_destroy $row
    }
  }
}

check_power_grid -net VDD
check_power_grid -net VSS

write_db $out/layout/grid.odb
write_def $out/layout/grid.def
