source [file join [file dirname [info script]] settings.tcl]
set level $::env(LEVEL)
set def $::env(DEF)

read_lef $tech_lef
read_lef $cell_lef
foreach lef $ram_lefs {
  read_lef $lef
}
if {$level eq "pnc_top"} {
  read_lef build/pnc_part/views/pnc_part.lef
}
read_def $def
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0
set report {}

proc verdict {ok name detail} {
  set line [format "%-4s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  puts $line
  lappend ::report $line
  if {!$ok} {
    incr ::failures
  }
}

proc um {value} {
  expr {double($value) / $::dbu}
}

proc near {value target tolerance} {
  expr {abs($value - $target) <= $tolerance}
}

# Area of the union of boxes {x0 y0 x1 y1}, by cutting the plane at every edge
proc union_area {boxes} {
  set xs [lsort -real -unique [concat {*}[lmap box $boxes { list [lindex $box 0] [lindex $box 2] }]]]
  set area 0.0
  foreach left [lrange $xs 0 end-1] right [lrange $xs 1 end] {
    set spans {}
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {$x0 <= $left && $x1 >= $right} {
        lappend spans [list $y0 $y1]
      }
    }
    set covered 0.0
    set reach -1e30
    foreach span [lsort -real -index 0 $spans] {
      lassign $span y0 y1
      if {$y1 <= $reach} continue
      set covered [expr {$covered + $y1 - max($y0, $reach)}]
      set reach $y1
    }
    set area [expr {$area + ($right - $left) * $covered}]
  }
  return $area
}

proc clip {box} {
  lassign $box x0 y0 x1 y1
  set core $::core
  list [expr {max($x0, [$core xMin])}] [expr {max($y0, [$core yMin])}] \
       [expr {min($x1, [$core xMax])}] [expr {min($y1, [$core yMax])}]
}

# KEEP-OUTS
set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } elseif {[string match CORE* [[$inst getMaster] getType]] && [[$inst getMaster] getType] ne "CORE_SPACER"} {
    lappend cells $inst
  }
}
set keepouts {}
set keepout_names {}
foreach inst $macros {
  set box [$inst getBBox]
  set halo [$inst getHalo]
  set grow {0 0 0 0}
  if {$halo ne "NULL"} {
    set grow [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]
  }
  lassign $grow left bottom right top
  lappend keepouts [list [expr {[$box xMin] - $left}] [expr {[$box yMin] - $bottom}] \
    [expr {[$box xMax] + $right}] [expr {[$box yMax] + $top}]]
  lappend keepout_names "[$inst getName] or its halo"
  set least [expr {[$inst getMaster] eq [[ord::get_db] findMaster pnc_part] ? $part_halo : \
    min([lindex $ram_halo 0], [lindex $ram_halo 1])}]
  set halo_ok [expr {[um [tcl::mathfunc::min {*}$grow]] >= $least - 1e-6}]
  verdict $halo_ok halo "[$inst getName] [lmap side $grow { um $side }] um"
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  lappend keepout_names "blockage [lmap edge [lindex $keepouts end] { um $edge }]"
}

# Name of the first macro, halo or blockage under a cell, or nothing
proc keepout_under {inst} {
  set box [$inst getBBox]
  foreach keepout $::keepouts name $::keepout_names {
    lassign $keepout x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      return $name
    }
  }
  return ""
}

set intruders {}
foreach inst $cells {
  if {[keepout_under $inst] ne ""} {
    lappend intruders [$inst getName]
  }
}
verdict [expr {[llength $intruders] == 0}] keep-outs \
  "[llength $intruders] cells in macros, halos or blockages [lrange $intruders 0 4]"

# UTILIZATION
set cell_area 0.0
foreach inst $cells {
  set master [$inst getMaster]
  if {[$master getName] in $fill_masters} continue
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set free [expr {[um [$core dx]] * [um [$core dy]] - [union_area [lmap box $keepouts { clip $box }]] / $dbu / $dbu}]
set util [expr {100.0 * $cell_area / $free}]
set target [expr {$level eq "pnc_part" ? $part_util_target : $top_util_target}]
# The target holds for the placed layout with its spares. A routed layout also holds the clock tree and the
# repair buffers, so its figure is given, not judged.
set routed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  set line [format "%-4s %-22s %s" SKIP utilization [format \
    "%.1f%% of %.0f um2 routed (cells %.0f um2); the %.0f%% target is judged on the placed layout" \
    $util $free $cell_area $target]]
  puts $line
  lappend report $line
} else {
  verdict [near $util $target $util_tolerance] utilization \
    [format "%.1f%% of %.0f um2 (target %.0f%%, cells %.0f um2)" $util $free $target $cell_area]
}

# OUTLINE
set width [um [$die dx]]
set height [um [$die dy]]
if {$level eq "pnc_part"} {
  verdict [near [expr {$height / $width}] 2.0 [expr {2.0 * $ratio_tolerance}]] outline \
    [format "%.2f x %.2f um, 1:%.3f" $width $height [expr {$height / $width}]]
  # A whole number of pitches can leave a remainder just under one pitch in floating point
  set rest [expr {fmod($width + $channel, $strap_pitch)}]
  verdict [near [expr {min($rest, $strap_pitch - $rest)}] 0.0 0.001] strap-pitch \
    [format "pitch %.3f um into %.2f um" $strap_pitch [expr {$width + $channel}]]
} else {
  verdict [near [expr {$width / $height}] 2.0 [expr {2.0 * $ratio_tolerance}]] outline \
    [format "%.2f x %.2f um, %.3f:1" $width $height [expr {$width / $height}]]
  verdict [expr {$width * $height < $block_area_limit}] block-area [format "%.3f mm2" [expr {$width * $height / 1e6}]]
}

# MACROS
proc by_index {insts} {
  lmap entry [lsort -integer -index 0 [lsort -index 1 [lmap inst $insts {
    regexp {(\d+)} [$inst getName] -> index
    list [scan $index %d] [$inst getName] $inst }]]] { lindex $entry 2 }
}
proc of_master {name} {
  lmap inst $::macros { expr {[[$inst getMaster] getName] eq $name ? $inst : [continue]} }
}
if {$level eq "pnc_part"} {
  set rams [by_index [of_master $tap_ram]]
  verdict [expr {[llength $rams] == $part_bands}] tap-rams "[llength $rams] of $part_bands"
  set band [expr {[$core dy] / $part_bands}]
  set row [[[lindex [$block getRows] 0] getSite] getHeight]
  foreach ram $rams {
    set lane [lsearch $rams $ram]
    set box [$ram getBBox]
    set foot [expr {[$core yMax] - ($lane + 1) * $band}]
    set in_band [expr {[$box yMin] > $foot - $row && [$box yMax] <= [$core yMax] - $lane * $band}]
    verdict [expr {[$ram getOrient] eq $tap_ram_orient && [$box xMax] == [$core xMax] && $in_band}] ram-place \
      "[$ram getName] [$ram getOrient] at [um [$box xMin]] [um [$box yMin]], band $lane"
  }
} else {
  set parts [by_index [of_master pnc_part]]
  set x [expr {round($top_column * $dbu)}]
  foreach part $parts {
    set box [$part getBBox]
    verdict [expr {[$part getOrient] eq "R0" && [$box xMin] == $x && [$box yMin] == [$die yMin]}] part-place \
      "[$part getName] [$part getOrient] at [um [$box xMin]] [um [$box yMin]]"
    set x [expr {[$box xMax] + round($channel * $dbu)}]
  }
  set strip [expr {[$die yMax] - [[[lindex $parts 0] getBBox] yMax]}]
  foreach ram [by_index [of_master $report_ram]] {
    set box [$ram getBBox]
    set in_strip [expr {[$box yMin] >= [$die yMax] - $strip}]
    set ok [expr {$in_strip ? [$ram getOrient] eq $report_ram_orient : [$ram getOrient] eq "R90"}]
    verdict $ok ram-place "[$ram getName] [$ram getOrient] at [um [$box xMin]] [um [$box yMin]]"
  }
}

# PIN SIDES
proc side_of {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set die $::die
  if {[$box yMax] == [$die yMax]} {
    return [list north [$box xMin] [$box xMax]]
  } elseif {[$box yMin] == [$die yMin]} {
    return [list south [$box xMin] [$box xMax]]
  } elseif {[$box xMin] == [$die xMin]} {
    return [list west [$box yMin] [$box yMax]]
  }
  return [list east [$box yMin] [$box yMax]]
}
if {$level eq "pnc_part"} {
  set spine [tcl::mathfunc::min {*}[lmap ram $rams { [$ram getBBox] xMin }]]
  set rules [list {*} north 0 $spine]
} else {
  set column [expr {round($top_column * $dbu)}]
  set west_end [expr {round(($top_column + $channel) * $dbu)}]
  set rams [of_master $report_ram]
  set low [tcl::mathfunc::min {*}[lmap ram $rams { [$ram getBBox] xMin }]]
  set high [tcl::mathfunc::max {*}[lmap ram $rams { [$ram getBBox] xMax }]]
  set rules [list \
    {clk_afe rst_afe_n afe_*} south 0 $column \
    {rpt_*} north $low $high \
    {*} north 0 $west_end]
}
set misplaced {}
set pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  incr pins
  set name [$bterm getName]
  foreach {patterns edge low high} $rules {
    if {[lsearch -glob -not [lmap pattern $patterns { string match $pattern $name }] 0] >= 0} break
  }
  lassign [side_of $bterm] side from to
  if {$side ne $edge || $from < $low || $to > $high} {
    lappend misplaced "$name ($side)"
  }
}
verdict [expr {[llength $misplaced] == 0}] pin-sides "$pins pins, [llength $misplaced] off their edge [lrange $misplaced 0 4]"

# ROUTING LAYERS
set tech [ord::get_db_tech]
set highest [[$tech findLayer Metal5] getRoutingLevel]
set low [[$tech findLayer $signal_layer_low] getRoutingLevel]
set high [[$tech findLayer $signal_layer_high] getRoutingLevel]
verdict [expr {$low >= 1 && $high <= $highest}] signal-layers "$signal_layer_low to $signal_layer_high"
set above {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $highest} {
        lappend above [$bterm getName]
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  # Every path, segment and via of the wire names the layer that it reaches
  set decoder [odb::new_dbWireDecoder]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $::odb::dbWireDecoder_RULE $::odb::dbWireDecoder_BTERM $::odb::dbWireDecoder_ITERM]} continue
    if {[[$decoder getLayer] getRoutingLevel] > $highest} {
      lappend above [$net getName]
      break
    }
  }
  odb::delete_dbWireDecoder $decoder
}
set grid_layers {}
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        lappend grid_layers [[$box getTechLayer] getName]
      }
    }
  }
}
set grid_layers [lsort -unique $grid_layers]
verdict [expr {[llength $above] == 0}] signals-above "[llength $above] signal pins or wires over Metal5 [lrange $above 0 4]"
verdict [expr {[lsort [list Metal1 $ram_strap_layer $strap_layer]] eq $grid_layers}] grid-layers $grid_layers

# SUPPLY STRAPS
# Every strap on the top layer of the grid runs the full height, and at the top each partition's supply pin lies
# under one of them
set spans {}
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $strap_layer} continue
      dict lappend spans [list [$box xMin] [$box xMax]] [list [$box yMin] [$box yMax]]
    }
  }
}
set short 0
dict for {columns pieces} $spans {
  set reach [$die yMin]
  foreach piece [lsort -integer -index 0 $pieces] {
    lassign $piece low high
    if {$low <= $reach} {
      set reach [expr {max($reach, $high)}]
    }
  }
  if {$reach < [$die yMax]} {
    incr short
  }
}
verdict [expr {$short == 0}] straps "[dict size $spans] straps on $strap_layer, $short short of the full height"
if {$level eq "pnc_top"} {
  set unmatched 0
  set part_pins 0
  foreach part $parts {
    lassign [$part getLocation] part_x part_y
    foreach mterm [[$part getMaster] getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} continue
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if {[[$box getTechLayer] getName] ne $strap_layer || [$box yMax] - [$box yMin] < [$box xMax] - [$box xMin]} continue
          incr part_pins
          if {![dict exists $spans [list [expr {$part_x + [$box xMin]}] [expr {$part_x + [$box xMax]}]]]} {
            incr unmatched
          }
        }
      }
    }
  }
  verdict [expr {$part_pins > 0 && $unmatched == 0}] strap-alignment "$part_pins partition supply pins, $unmatched off the top's straps"
}

# SCAN CHAINS
# A chain runs from a scan input through the SCD pins of its flops to a scan output. Repair may have put
# buffers, inverter pairs or hold delay cells into its links.
set scan_masters [dict values $scan_twins]
proc scan_loads {net} {
  set found {}
  set queue [list $net 0]
  while {[llength $queue]} {
    set queue [lassign $queue net inverted]
    if {$net eq "NULL"} continue
    foreach bterm [$net getBTerms] {
      if {[string match "scan_out*" [$bterm getName]]} {
        lappend found $bterm
        set ::inverted $inverted
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[string match spare_* [$inst getName]]} {
        lappend ::chain_spares [$inst getName]
        continue
      }
      if {![$iterm isInputSignal]} continue
      set master [[$inst getMaster] getName]
      if {$master in $::scan_masters && [[$iterm getMTerm] getName] eq "SCD"} {
        lappend found $inst
        set ::inverted $inverted
      } elseif {[string match "sg13g2_buf_*" $master] || [string match "sg13g2_dlygate*" $master]} {
        lappend queue [[$inst findITerm X] getNet] $inverted
      } elseif {[string match "sg13g2_inv_*" $master]} {
        lappend queue [[$inst findITerm Y] getNet] [expr {!$inverted}]
      }
    }
  }
  return $found
}

# Clock root of a flop, found through buffers, inverters and clock gates
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} break
    set master [[$driver getMaster] getName]
    if {[string match "sg13g2_buf_*" $master] || [string match "sg13g2_inv_*" $master]} {
      set net [[$driver findITerm A] getNet]
    } elseif {[string match "sg13g2_*lgcp_*" $master]} {
      set net [[$driver findITerm CLK] getNet]
    } else {
      break
    }
  }
  $net getName
}

set chains 0
set stitched 0
set inverted 0
set spares_on_chains {}
foreach bterm [$block getBTerms] {
  if {![string match "scan_in*" [$bterm getName]] || [$bterm getNet] eq "NULL"} continue
  set chain_spares {}
  set flops {}
  set inversions 0
  set loads [scan_loads [$bterm getNet]]
  while {[llength $loads] == 1 && [lindex $loads 0] ni $flops && [string match "*dbInst*" [lindex $loads 0]]} {
    set flop [lindex $loads 0]
    lappend flops $flop
    incr inversions $inverted
    set loads [scan_loads [[$flop findITerm Q] getNet]]
  }
  incr inversions $inverted
  if {[llength $flops] == 0} continue
  incr chains
  incr stitched [llength $flops]
  set roots [lsort -unique [lmap flop $flops { clock_root $flop }]]
  set end [expr {[llength $loads] == 1 && [string match "scan_out*" [[lindex $loads 0] getName]]}]
  set last [[lindex $flops end] getName]
  set chain_spares [lsort -unique $chain_spares]
  lappend spares_on_chains {*}$chain_spares
  set ok [expr {$end && [llength $flops] <= $chain_limit && [llength $roots] == 1 && ![regexp {\.meta(\$|\[|$)} $last]
    && [llength $chain_spares] == 0}]
  verdict $ok chain "[$bterm getName]: [llength $flops] flops, $inversions inverting links, clock [join $roots {, }], ends [expr {$end ? [[lindex $loads 0] getName] : {open}}][expr {[llength $chain_spares] ? ", spares [lrange $chain_spares 0 2]" : {}}]"
}
set expected [expr {$level eq "pnc_part" ? $part_chains : [tcl::mathop::+ {*}[lmap {clock count} $top_chains { set count }]]}]
set scan_flops [llength [lmap inst $cells { expr {[[$inst getMaster] getName] in $scan_masters ? 1 : [continue]} }]]

# Chains are stitched after the first global placement, so only a layout whose cells are still unplaced may
# have none. Taps and tie cells are placed at the floorplan, so the scan flops decide.
set placed_flops [llength [lmap inst $cells {
  expr {[[$inst getMaster] getName] in $scan_masters && [$inst isPlaced] ? 1 : [continue]} }]]
set placed [expr {$scan_flops > 0 && $placed_flops == $scan_flops}]
if {$chains || $placed} {
  verdict [expr {$chains == $expected && $stitched == $scan_flops}] chains "$chains chains of $expected, $stitched of $scan_flops scan flops"
} else {
  puts [format "%-4s %-22s %s" SKIP chains "none stitched, $scan_flops scan flops, $placed_flops placed"]
}

# SPARE CELLS
# Spares stay in the cell area above. Here they are counted apart, and each must stand in a logic region: the
# spine or a lane band of the partition, the west column or the north strip of the top.
set spares [lmap inst $cells { expr {[string match spare_* [$inst getName]] ? $inst : [continue]} }]
set spare_area 0.0
set groups {}
foreach inst $spares {
  set master [$inst getMaster]
  set spare_area [expr {$spare_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[regexp {^spare_(\d+)_} [$inst getName] -> group]} {
    dict set groups $group 1
  }
}
verdict [expr {[llength $spares] > 0}] spares [format "%d groups, %d cells, %.0f um2, %.2f%% of the cell area" \
  [dict size $groups] [llength $spares] $spare_area [expr {$cell_area > 0 ? 100.0 * $spare_area / $cell_area : 0.0}]]

set blocked {}
foreach inst $spares {
  set under [keepout_under $inst]
  if {$under ne ""} {
    lappend blocked "[$inst getName] in $under"
  }
}
verdict [expr {[llength $blocked] == 0}] spare-keep-outs \
  "[llength $blocked] spares in macros, halos, channels or blockages [join [lrange $blocked 0 2] {, }]"

if {$level eq "pnc_part"} {
  set spine_east [tcl::mathfunc::min {*}[lmap ram $rams { lindex [lindex $keepouts [lsearch -exact $macros $ram]] 0 }]]
  set region_names {spine "lane bands"}
} else {
  set part_keepouts [lmap part $parts { lindex $keepouts [lsearch -exact $macros $part] }]
  set column_east [tcl::mathfunc::min {*}[lmap keepout $part_keepouts { lindex $keepout 0 }]]
  set strip_foot [tcl::mathfunc::max {*}[lmap keepout $part_keepouts { lindex $keepout 3 }]]
  set region_names {"west column" "north strip"}
}
set counts {0 0}
set outside {}
foreach inst $spares {
  set box [$inst getBBox]
  set in_core [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && [$box yMin] >= [$core yMin] \
    && [$box yMax] <= [$core yMax]}]
  if {$level eq "pnc_part"} {
    set region [expr {[keepout_under $inst] ne "" ? -1 : [$box xMax] <= $spine_east ? 0 : 1}]
  } else {
    set region [expr {[$box xMax] <= $column_east ? 0 : [$box yMin] >= $strip_foot ? 1 : -1}]
  }
  if {!$in_core || $region < 0} {
    lappend outside [$inst getName]
  } else {
    lset counts $region [expr {[lindex $counts $region] + 1}]
  }
}
verdict [expr {[llength $outside] == 0}] spare-regions [format "%d in the %s, %d in the %s, %d outside %s" \
  [lindex $counts 0] [lindex $region_names 0] [lindex $counts 1] [lindex $region_names 1] [llength $outside] \
  [lrange $outside 0 2]]

set spares_on_chains [lsort -unique $spares_on_chains]
if {$chains} {
  verdict [expr {[llength $spares_on_chains] == 0}] spare-chains \
    "[llength $spares_on_chains] spares on scan chains [lrange $spares_on_chains 0 2]"
} elseif {$placed} {
  verdict 0 spare-chains "no chain stitched in a placed layout, so spares on chains cannot be judged"
} else {
  puts [format "%-4s %-22s %s" SKIP spare-chains "no chain stitched"]
}

set report_file build/$level/reports/check_[file rootname [file tail $def]].rpt
if {[info exists ::env(REPORT)]} {
  set report_file $::env(REPORT)
}
file mkdir [file dirname $report_file]
set file [open $report_file w]
puts $file [join $report \n]
close $file
if {$failures} {
  puts "CHECK FAIL: $failures"
  exit 1
}
puts "CHECK PASS"
