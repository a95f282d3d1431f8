set from place
source [file join [file dirname [info script]] load.tcl]

# SPARE GROUP
# Cell, master and the tie that holds each input. A group has 29 inputs and a tie cell may drive eight of them
# (the library's fanout limit), so it carries two tie cells of each kind.
set group_cells {
  inv0   sg13g2_inv_1         {A lo0}
  inv1   sg13g2_inv_1         {A lo0}
  nand0  sg13g2_nand2_1       {A lo0 B lo0}
  nand1  sg13g2_nand2_1       {A lo0 B lo0}
  xor    sg13g2_xor2_1        {A lo0 B lo0}
  nor0   sg13g2_nor2_1        {A lo1 B lo1}
  nor1   sg13g2_nor2_1        {A lo1 B lo1}
  mux    sg13g2_mux2_1        {A0 lo1 A1 lo1 S lo1}
  flop   sg13g2_dfrbp_1       {CLK lo1 D hi1 RESET_B hi1}
  aoi    sg13g2_a21oi_1       {A1 hi0 A2 hi0 B1 hi0}
  oai    sg13g2_o21ai_1       {A1 hi0 A2 hi0 B1 hi0}
  buf0   sg13g2_buf_4         {A hi0}
  buf1   sg13g2_buf_4         {A hi0}
  delay  sg13g2_dlygate4sd3_1 {A hi1}
  diode0 sg13g2_antennanp     {A hi1}
  diode1 sg13g2_antennanp     {A hi1}
  lo0    sg13g2_tielo         {}
  lo1    sg13g2_tielo         {}
  hi0    sg13g2_tiehi         {}
  hi1    sg13g2_tiehi         {}
}
set tie_pins {sg13g2_tielo L_LO sg13g2_tiehi L_HI}
set group_rows 3

set db [ord::get_db]
set group_area 0.0
set group_width 0
foreach {name master_name ties} $group_cells {
  set master [$db findMaster $master_name]
  set group_area [expr {$group_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  incr group_width [$master getWidth]
}

# COUNT
# Spares take about 1.5% of the standard-cell area as placed
set cell_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE"} {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
set groups [expr {max(1, round($spare_share / 100.0 * $cell_area / $group_area))}]

# LOGIC REGIONS
# The free stretch of every row, with macros and their halos, partitions and hard blockages (channels and
# blocked strips) taken out. Rows of the same free stretches stacked without a gap form one region.
set keepouts {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set halo [$inst getHalo]
  set grow {0 0 0 0}
  if {$halo ne "NULL"} {
    set grow [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]
  }
  lassign $grow left bottom right top
  lappend keepouts [list [expr {[$box xMin] - $left}] [expr {[$box yMin] - $bottom}] \
    [expr {[$box xMax] + $right}] [expr {[$box yMax] + $top}]]
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc free_spans {x0 x1 y0 y1} {
  set spans [list [list $x0 $x1]]
  foreach keepout $::keepouts {
    lassign $keepout kx0 ky0 kx1 ky1
    if {$ky0 >= $y1 || $ky1 <= $y0} continue
    set next {}
    foreach span $spans {
      lassign $span sx0 sx1
      if {$kx1 <= $sx0 || $kx0 >= $sx1} {
        lappend next $span
        continue
      }
      if {$kx0 > $sx0} {
        lappend next [list $sx0 $kx0]
      }
      if {$kx1 < $sx1} {
        lappend next [list $kx1 $sx1]
      }
    }
    set spans $next
  }
  lsort -integer -index 0 $spans
}

set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]]
}
set rows [lsort -integer -index 0 $rows]
set row_height [expr {[lindex $rows 0 1] - [lindex $rows 0 0]}]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

set line_spans {}
foreach row $rows {
  lassign $row y0 y1 x0 x1
  foreach span [free_spans $x0 $x1 $y0 $y1] {
    if {[lindex $span 1] - [lindex $span 0] >= $group_width} {
      dict lappend line_spans $y0 $span
    }
  }
}
set regions {}
set open {}
foreach y0 [lsort -integer [dict keys $line_spans]] {
  set still {}
  foreach span [dict get $line_spans $y0] {
    lassign $span sx0 sx1
    set grown [list $sx0 $y0 $sx1 [expr {$y0 + $row_height}]]
    foreach region $open {
      lassign $region rx0 ry0 rx1 ry1
      if {$rx0 == $sx0 && $rx1 == $sx1 && $ry1 == $y0} {
        set grown [list $rx0 $ry0 $rx1 [expr {$y0 + $row_height}]]
      }
    }
    lappend still $grown
  }
  foreach region $open {
    if {[lsearch -exact [lmap kept $still { lrange $kept 0 2 }] [lrange $region 0 2]] < 0} {
      lappend regions $region
    }
  }
  set open $still
}
set regions [concat $regions $open]
set regions [lmap region $regions {
  lassign $region x0 y0 x1 y1
  expr {$y1 - $y0 >= $group_rows * $row_height ? $region : [continue]}
}]
set logic_area 0.0
foreach region $regions {
  lassign $region x0 y0 x1 y1
  set logic_area [expr {$logic_area + double($x1 - $x0) * ($y1 - $y0) / $dbu / $dbu}]
}

# GRID
# Each region takes a regular grid at the pitch, one column or row per pitch of its width or height. The pitch
# starts from the logic area shared among the groups and is stretched or shrunk until the count comes out.
proc grid_points {pitch} {
  set points {}
  foreach region $::regions {
    lassign $region x0 y0 x1 y1
    set columns [expr {int(round(($x1 - $x0) / $pitch))}]
    set lines [expr {int(round(($y1 - $y0) / $pitch))}]
    for {set i 0} {$i < $columns} {incr i} {
      for {set j 0} {$j < $lines} {incr j} {
        lappend points [list [expr {$x0 + ($i + 0.5) * ($x1 - $x0) / $columns}] \
          [expr {$y0 + ($j + 0.5) * ($y1 - $y0) / $lines}]]
      }
    }
  }
  return $points
}
set start [expr {sqrt($logic_area / $groups) * $dbu}]
set pitch $start
set best {}
for {set step -400} {$step <= 400} {incr step} {
  set trial [expr {$start * (1.0 + $step / 1000.0)}]
  set points [grid_points $trial]
  set miss [expr {abs([llength $points] - $groups)}]
  if {$best eq "" || $miss < [lindex $best 0] || ($miss == [lindex $best 0] && abs($step) < [lindex $best 2])} {
    set best [list $miss $trial [expr {abs($step)}]]
  }
}
set pitch [lindex $best 1]
set points [grid_points $pitch]

# PLACEMENT OF A GROUP
# The cells stand in three abutted rows, left-aligned at the grid point snapped to the site grid, widest first
# into the shortest row
set order [lsort -integer -decreasing -index 1 [lmap {name master_name ties} $group_cells {
  list $name [[$db findMaster $master_name] getWidth] $master_name $ties }]]
set lines {}
for {set line 0} {$line < $group_rows} {incr line} {
  lappend lines {}
}
set widths [lrepeat $group_rows 0]
foreach entry $order {
  set shortest [lsearch -exact $widths [tcl::mathfunc::min {*}$widths]]
  lset lines $shortest [concat [lindex $lines $shortest] [list $entry]]
  lset widths $shortest [expr {[lindex $widths $shortest] + [lindex $entry 1]}]
}
set span_width [tcl::mathfunc::max {*}$widths]

set core [$block getCoreArea]
set placed 0
foreach point $points {
  lassign $point px py
  set group $placed
  set x [expr {round($px - $span_width / 2.0)}]
  set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
  set first_row [expr {round(($py - [$core yMin]) / $row_height - $group_rows / 2.0)}]

  # CELLS AND TIES
  set insts {}
  for {set line 0} {$line < $group_rows} {incr line} {
    set y [expr {[$core yMin] + ($first_row + $line) * $row_height}]
    set orient [expr {($first_row + $line) % 2 ? "MX" : "R0"}]
    set at $x
    foreach entry [lindex $lines $line] {
      lassign $entry name width master_name ties
      set inst [odb::dbInst_create $block [$db findMaster $master_name] spare_${group}_$name]
      $inst setOrient $orient
      $inst setLocation $at $y
      $inst setPlacementStatus FIRM
      dict set insts $name $inst
      incr at $width
    }
  }
  # A net named as an instance confuses the parasitics reader, so the tie nets take longer names
  foreach {tie net_name} {lo0 low0 lo1 low1 hi0 high0 hi1 high1} {
    set inst [dict get $insts $tie]
    set net [odb::dbNet_create $block spare_${group}_$net_name]
    [$inst findITerm [dict get $tie_pins [[$inst getMaster] getName]]] connect $net
    dict set tie_nets $tie $net
  }
  foreach {name master_name ties} $group_cells {
    set inst [dict get $insts $name]
    foreach {pin tie} $ties {
      [$inst findITerm $pin] connect [dict get $tie_nets $tie]
    }
    if {$name ne "flop"} {
      $inst setDoNotTouch 1
    }
  }
  foreach net [dict values $tie_nets] {
    $net setDoNotTouch 1
  }
  incr placed
}
global_connect

# LEGALIZATION
# The spares hold their sites, and the cells under them move aside
detailed_placement
check_placement -verbose

# REPORTS
# Greatest distance, along the wires, from any free site of a logic region to the nearest group, sampled every
# ten um along every third row
set reach 0.0
set reach_at {}
foreach y0 [dict keys $line_spans] {
  if {(($y0 - [$core yMin]) / $row_height) % 3} continue
  foreach span [dict get $line_spans $y0] {
    lassign $span sx0 sx1
    for {set sx $sx0} {$sx <= $sx1} {incr sx [expr {10 * $dbu}]} {
      set nearest ""
      foreach point $points {
        set distance [expr {abs($sx - [lindex $point 0]) + abs($y0 - [lindex $point 1])}]
        if {$nearest eq "" || $distance < $nearest} {
          set nearest $distance
        }
      }
      if {$nearest > $reach} {
        set reach $nearest
        set reach_at [list $sx $y0]
      }
    }
  }
}

set spare_area 0.0
set spare_cells 0
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  set master [$inst getMaster]
  set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  incr spare_cells
}
set file [open $out/reports/spares.rpt w]
puts $file [format "level                %s" $level]
puts $file [format "cell area before     %.0f um2" $cell_area]
puts $file [format "group                %d cells, %.1f um2" [expr {[llength $group_cells] / 3}] $group_area]
puts $file [format "groups               %d (%d asked for %.1f%%)" $placed $groups $spare_share]
puts $file [format "cells                %d" $spare_cells]
puts $file [format "area                 %.0f um2" $spare_area]
puts $file [format "share                %.2f%% of %.0f um2 with the spares" \
  [expr {100.0 * $spare_area / ($cell_area + $spare_area)}] [expr {$cell_area + $spare_area}]]
puts $file [format "logic regions        %d, %.0f um2" [llength $regions] $logic_area]
puts $file [format "pitch                %.1f um" [expr {$pitch / $dbu}]]
puts $file [format "greatest distance    %.1f um, from %.1f %.1f" [expr {$reach / $dbu}] \
  [expr {[lindex $reach_at 0] / double($dbu)}] [expr {[lindex $reach_at 1] / double($dbu)}]]
foreach region $regions {
  lassign $region x0 y0 x1 y1
  puts $file [format "region               %.1f %.1f %.1f %.1f" \
    [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]
}
for {set group 0} {$group < $placed} {incr group} {
  set box [[$block findInst spare_${group}_flop] getBBox]
  puts $file [format "group %-3d            %.1f %.1f" $group [expr {[$box xMin] / double($dbu)}] \
    [expr {[$box yMin] / double($dbu)}]]
}
close $file

write_db $out/layout/spares.odb
write_def $out/layout/spares.def
