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

# GROUP FOOTPRINT
# The cells stand in three abutted rows, widest first into the shortest row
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

# GRID
# The core is cut into square tiles at the pitch. A tile with at least a third of its area in logic regions takes
# one group, at the point of those regions nearest its centre where the whole group fits. The pitch starts from
# the logic area shared among the groups and is stretched or shrunk until the count comes out.
set tile_share 0.33
set half_width [expr {$span_width / 2.0 + 2 * $site_width}]
set half_height [expr {$group_rows * $row_height / 2.0}]
proc grid_points {pitch} {
  set core [$::block getCoreArea]
  set points {}
  for {set tx [$core xMin]} {$tx < [$core xMax]} {set tx [expr {$tx + $pitch}]} {
    for {set ty [$core yMin]} {$ty < [$core yMax]} {set ty [expr {$ty + $pitch}]} {
      set cx [expr {$tx + $pitch / 2.0}]
      set cy [expr {$ty + $pitch / 2.0}]
      set free 0.0
      set best ""
      foreach region $::regions {
        lassign $region rx0 ry0 rx1 ry1
        set x0 [expr {max($rx0, $tx)}]
        set y0 [expr {max($ry0, $ty)}]
        set x1 [expr {min($rx1, $tx + $pitch)}]
        set y1 [expr {min($ry1, $ty + $pitch)}]
        if {$x0 >= $x1 || $y0 >= $y1} continue
        set free [expr {$free + double($x1 - $x0) * ($y1 - $y0)}]
        set low_x [expr {max($x0, $rx0 + $::half_width)}]
        set high_x [expr {min($x1, $rx1 - $::half_width)}]
        set low_y [expr {max($y0, $ry0 + $::half_height)}]
        set high_y [expr {min($y1, $ry1 - $::half_height)}]
        if {$low_x > $high_x || $low_y > $high_y} continue
        set px [expr {min(max($cx, $low_x), $high_x)}]
        set py [expr {min(max($cy, $low_y), $high_y)}]
        set distance [expr {abs($px - $cx) + abs($py - $cy)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $px $py]
        }
      }
      if {$best ne "" && $free >= $::tile_share * $pitch * $pitch} {
        lappend points [lrange $best 1 2]
      }
    }
  }
  return $points
}
proc search_pitch {target} {
  set start [expr {sqrt($::logic_area / $target) * $::dbu}]
  set best {}
  for {set step -300} {$step <= 300} {incr step 2} {
    set trial [expr {$start * (1.0 + $step / 1000.0)}]
    set miss [expr {abs([llength [grid_points $trial]] - $target)}]
    if {$best eq "" || $miss < [lindex $best 0] || ($miss == [lindex $best 0] && abs($step) < [lindex $best 2])} {
      set best [list $miss $trial [expr {abs($step)}]]
    }
  }
  lindex $best 1
}

# REACH
# Distance along the wires from the free sites of the logic regions, sampled every ten um along every third row,
# to the nearest group. A regular grid leaves a tile's corner a pitch away. Where the tiles leave the end of a
# region farther than that and a quarter, a group goes at the nearest point of that region that holds it.
set reach_limit 1.25
set samples {}
foreach y0 [dict keys $line_spans] {
  if {(($y0 - [[$block getCoreArea] yMin]) / $row_height) % 3} continue
  foreach span [dict get $line_spans $y0] {
    lassign $span sx0 sx1
    for {set sx $sx0} {$sx <= $sx1} {incr sx [expr {10 * $dbu}]} {
      lappend samples [list $sx [expr {$y0 + $row_height / 2}]]
    }
  }
}
proc nearest_group {sample} {
  lassign $sample sx sy
  set nearest ""
  foreach point $::points {
    set distance [expr {abs($sx - [lindex $point 0]) + abs($sy - [lindex $point 1])}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
    }
  }
  return $nearest
}
proc farthest_sample {} {
  set reach 0.0
  set reach_at {}
  foreach sample $::samples {
    set distance [nearest_group $sample]
    if {$distance > $reach} {
      set reach $distance
      set reach_at $sample
    }
  }
  list $reach $reach_at
}
proc fill_ends {pitch} {
  lassign [farthest_sample] reach reach_at
  while {$reach > $::reach_limit * $pitch} {
    lassign $reach_at sx sy
    set best ""
    foreach region $::regions {
      lassign $region rx0 ry0 rx1 ry1
      set low_x [expr {$rx0 + $::half_width}]
      set high_x [expr {$rx1 - $::half_width}]
      set low_y [expr {$ry0 + $::half_height}]
      set high_y [expr {$ry1 - $::half_height}]
      if {$low_x > $high_x || $low_y > $high_y} continue
      set px [expr {min(max($sx, $low_x), $high_x)}]
      set py [expr {min(max($sy, $low_y), $high_y)}]
      set distance [expr {abs($px - $sx) + abs($py - $sy)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $px $py]
      }
    }
    lappend ::points [lrange $best 1 2]
    lassign [farthest_sample] reach reach_at
  }
  list $reach $reach_at
}

# The grid gives way to the groups at region ends, so that both together come to the count
set grid_target $groups
set layouts {}
for {set round 0} {$round < 4} {incr round} {
  set pitch [search_pitch $grid_target]
  set points [grid_points $pitch]
  set grid_groups [llength $points]
  lassign [fill_ends $pitch] reach reach_at
  set miss [expr {[llength $points] - $groups}]
  lappend layouts [list [expr {abs($miss)}] $round $pitch $points $grid_groups $reach $reach_at]
  if {$miss == 0} break
  set grid_target [expr {max(1, $grid_target - $miss)}]
}
lassign [lindex [lsort -integer -index 0 [lsort -integer -index 1 $layouts]] 0] miss round pitch points grid_groups \
  reach reach_at

# PLACEMENT OF THE GROUPS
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
puts $file [format "groups               %d (%d on the grid, %d at region ends; %d asked for %.1f%%)" \
  $placed $grid_groups [expr {$placed - $grid_groups}] $groups $spare_share]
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
