# Registers and macros bound the walk through the logic
proc bounds_walk {inst} {
  set master [$inst getMaster]
  expr {[$master isBlock] || [regexp {^sg13g2_(s?df|dl|.*lgcp)} [$master getName]]}
}

# Mark the logic behind a lane register or RAM, back to the last registers
proc mark_cone {start lane} {
  set todo [list $start]
  while {[llength $todo]} {
    set inst [lindex $todo end]
    set todo [lrange $todo 0 end-1]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > $::region_fanout} continue
      if {![$iterm isInputSignal]} continue
      foreach other [$net getITerms] {
        set cell [$other getInst]
        if {![$other isOutputSignal]} continue
        if {[bounds_walk $cell] || [info exists ::visited($cell,$lane)]} continue
        set ::visited($cell,$lane) 1
        dict set ::cell_lanes($cell) $lane 1
        lappend todo $cell
      }
    }
  }
}

# LANE OF EACH CELL
# A cell belongs to a lane when it feeds that lane's registers or RAM alone. Logic that only carries a lane's
# results to shared registers stays free. Held in the band, the first mux level of the demodulator's error pick
# stood beside the lanes, and its select ran half the height of the partition there and back.
array set cell_lanes {}
foreach inst [$block getInsts] {
  if {[regexp {^g_lane\\?\[(\d+)\\?\]} [$inst getName] -> lane] && [bounds_walk $inst]} {
    if {![[$inst getMaster] isBlock]} {
      dict set cell_lanes($inst) $lane 1
    }
    mark_cone $inst $lane
  }
}

# REGIONS
set core [$block getCoreArea]
foreach ram [get_cells -filter "ref_name == $tap_ram" *] {
  set box [[$block findInst [get_full_name $ram]] getBBox]
  regexp {g_lane\\?\[(\d+)\\?\]} [get_full_name $ram] -> lane
  set band [expr {([$core yMax] - [$core yMin]) / $part_bands}]
  set west [expr {[$box xMin] + round($region_west_share * [$box dx])}]
  set region [odb::dbRegion_create $block lane_$lane]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $west [expr {[$box yMax] + round([lindex $ram_halo 3] * $dbu)}] \
    [$core xMax] [expr {[$core yMax] - $lane * $band}]
  set lane_region($lane) $region
}
set held 0
foreach {inst lanes} [array get cell_lanes] {
  if {[dict size $lanes] == 1} {
    $lane_region([lindex [dict keys $lanes] 0]) addInst $inst
    incr held
  }
}
puts "lane regions hold $held cells"
