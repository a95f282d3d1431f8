source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach lef $ram_lefs {
  read_lef $lef
}
if {$::env(LEVEL) eq "pnc_top"} {
  read_lef build/pnc_part/views/pnc_part.lef
}
read_def $::env(DEF)
set block [ord::get_db_block]

# SPARE GROUP 0
set group {}
foreach inst [$block getInsts] {
  if {[string match spare_0_* [$inst getName]]} {
    lappend group $inst
  }
}
if {![llength $group]} {
  error "no spare group 0 in $::env(DEF)"
}
set left [tcl::mathfunc::min {*}[lmap inst $group { [$inst getBBox] xMin }]]
set bottom [tcl::mathfunc::min {*}[lmap inst $group { [$inst getBBox] yMin }]]
set right [tcl::mathfunc::max {*}[lmap inst $group { [$inst getBBox] xMax }]]

proc move_group {x y} {
  foreach inst $::group {
    lassign [$inst getLocation] old_x old_y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + $old_x - $::left}] [expr {$y + $old_y - $::bottom}]
    $inst setPlacementStatus FIRM
  }
  puts "moved spare group 0 to [expr {double($x) / [$::block getDbUnitsPerMicron]}] [expr {double($y) / [$::block getDbUnitsPerMicron]}]"
}

# BREAK=halo stands the group on the top edge of the first tap RAM, in its halo. BREAK=channel stands it in the
# first hard blockage that covers no macro. BREAK=chain puts the group's flop input D on a scan chain link.
# BREAK=unstitched takes every scan flop's SCD pin off its net, as a layout that lost its stitching.
# BREAK=delaylink takes the input of the first hold delay cell that drives an SCD pin off its net, which cuts a
# chain of a routed layout inside a link.
switch $::env(BREAK) {
  delaylink {
    set cut ""
    foreach inst [$block getInsts] {
      if {![string match sg13g2_dlygate* [[$inst getMaster] getName]]} continue
      set out [[$inst findITerm X] getNet]
      if {$out eq "NULL"} continue
      foreach load [$out getITerms] {
        if {[[$load getMTerm] getName] eq "SCD"} {
          set cut $inst
          break
        }
      }
      if {$cut ne ""} break
    }
    if {$cut eq ""} {
      error "no hold delay cell drives an SCD pin in $::env(DEF)"
    }
    [$cut findITerm A] disconnect
    puts "took [$cut getName]/A off its net"
  }
  unstitched {
    set count 0
    foreach inst [$block getInsts] {
      set pin [$inst findITerm SCD]
      if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
        $pin disconnect
        incr count
      }
    }
    puts "took $count SCD pins off their nets"
  }
  halo {
    set ram [lindex [lsort [lmap inst [$block getInsts] {
      expr {[[$inst getMaster] getName] eq $tap_ram ? [$inst getName] : [continue]} }]] 0]
    set box [[$block findInst $ram] getBBox]
    move_group [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMax]
  }
  channel {
    foreach blockage [$block getBlockages] {
      if {[$blockage isSoft]} continue
      set box [$blockage getBBox]
      set covered 0
      foreach inst [$block getInsts] {
        set macro [$inst getBBox]
        if {[[$inst getMaster] isBlock] && [$macro xMin] < [$box xMax] && [$macro xMax] > [$box xMin]
            && [$macro yMin] < [$box yMax] && [$macro yMax] > [$box yMin]} {
          set covered 1
          break
        }
      }
      if {!$covered} break
    }
    move_group [expr {([$box xMin] + [$box xMax] - $right + $left) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  chain {
    foreach inst [$block getInsts] {
      set pin [$inst findITerm SCD]
      if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
        set link [$pin getNet]
        break
      }
    }
    set pin [[$block findInst spare_0_flop] findITerm D]
    $pin disconnect
    $pin connect $link
    puts "moved spare_0_flop/D to [$link getName]"
  }
}
write_def $::env(OUT)
