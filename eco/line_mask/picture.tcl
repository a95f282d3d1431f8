source flow/settings.tcl
set out build/eco/line_mask

read_lef $tech_lef
read_lef $cell_lef
foreach lef $ram_lefs {
  read_lef $lef
}
read_lef build/pnc_part/views/pnc_part.lef
read_def $out/final/final.def
file mkdir $out/pictures
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# RELEASED CELLS
set released [dict create]
set def [open build/pnc_top/final/final.def]
while {[gets $def line] >= 0 && ![string match "COMPONENTS *" $line]} {}
while {[gets $def line] >= 0 && ![string match "END COMPONENTS*" $line]} {
  if {[regexp {^\s*- (\S+) } $line -> name]} {
    dict set released $name 1
  }
}
close $def

# NEW CELLS
# Highlights exist only inside the GUI, so the pictures are drawn in a GUI session that closes after the script
set new_cells {}
set box {}
foreach inst [$block getInsts] {
  if {[dict exists $released [$inst getName]] || [[$inst getMaster] getName] in $fill_masters} continue
  lappend new_cells [$inst getName]
  set bbox [$inst getBBox]
  if {$box eq ""} {
    set box [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
  } else {
    set box [list [expr {min([lindex $box 0], [$bbox xMin])}] [expr {min([lindex $box 1], [$bbox yMin])}] \
      [expr {max([lindex $box 2], [$bbox xMax])}] [expr {max([lindex $box 3], [$bbox yMax])}]]
  }
}
puts "new cells [llength $new_cells]"

proc draw {} {
  foreach name $::new_cells {
    gui::highlight_inst $name 0
  }
  set hidden {
    -display_option {Nets/Power false}
    -display_option {Nets/Ground false}
    -display_option {{Instances/Physical/Fill cell} false}
  }

  # ROUTED TOP
  save_image -width 1600 {*}$hidden $::out/pictures/route.png

  # NEW CELLS CLOSE UP
  # Signal wires are left out, so that the highlighted cells stand clear. The view is 20 um wider on each side.
  if {$::box ne ""} {
    set margin [expr {20 * $::dbu}]
    set area [lmap value $::box sign {-1 -1 1 1} { expr {($value + $sign * $margin) / double($::dbu)} }]
    save_image -width 1600 -area $area {*}$hidden -display_option {Nets/Signal false} \
      -display_option {Nets/Clock false} $::out/pictures/new_cells.png
  }
}
gui::show draw false
