set start_db build/pnc_top/layout/eco.odb
source eco/line_mask/load.tcl
set db [ord::get_db]
set reports $out/reports
set patch $out/layout/logic_patch.tcl
if {![file exists $patch]} {
  error "$patch is missing: run eco/line_mask/cones.py first"
}
set fanout_limit $clock_cluster

# START STATE
set start_places [dict create]
foreach inst [$block getInsts] {
  dict set start_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
set touched [dict create]
proc touch {net} {
  if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK RESET SCAN}} {
    dict set ::touched [$net getName] 1
  }
}

# FILL
# The router step fills again once the new cells are routed
set fill_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $fill_masters} {
    odb::dbInst_destroy $inst
    incr fill_count
  }
}

# PATCH
set eco_old_d {}
source $patch
puts "patch: [llength $eco_changed] changed and [llength $eco_added] new registers, $eco_boundary_count existing nets reused"

# DEAD GATES
# The sweep starts at the old D nets of the changed registers and walks back through cells left without
# loads. Antenna diodes count as no load.
proc real_loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne $::diode_cell} {
      incr count
    }
  }
  return $count
}

proc sweepable {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [$inst isDoNotTouch]} {
    return 0
  }
  if {[$inst findITerm CLK] ne "NULL" || [string match clk* [$inst getName]]} {
    return 0
  }
  set outputs 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[$iterm isInputSignal] && ([llength [$net getBTerms]] || [$net getSigType] eq "CLOCK")} {
      return 0
    }
    if {[$iterm isOutputSignal]} {
      incr outputs
      if {[$net getSigType] eq "CLOCK" || [real_loads $net]} {
        return 0
      }
    }
  }
  expr {$outputs > 0}
}

set removed {}
set queue {}
foreach name $eco_old_d {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  touch $net
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend queue [[$iterm getInst] getName] "output unloaded once the changed registers took their new D"
    }
  }
}
while {[llength $queue]} {
  set queue [lassign $queue name reason]
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![sweepable $inst]} continue
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$iterm isInputSignal]} {
      lappend inputs $net
    } elseif {[$iterm isOutputSignal]} {
      foreach diode [$net getITerms] {
        set cell [$diode getInst]
        if {[[$cell getMaster] getName] eq $diode_cell} {
          lappend removed [$cell getName] $diode_cell "diode on a net whose driver was removed"
          odb::dbInst_destroy $cell
        }
      }
    }
  }
  lappend removed [$inst getName] [[$inst getMaster] getName] $reason
  set outputs [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? [$iterm getNet] : [continue]} }]
  odb::dbInst_destroy $inst
  foreach net $outputs {
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  foreach net [lsort -unique $inputs] {
    touch $net
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend queue [[$iterm getInst] getName] "loads removed by the sweep"
      }
    }
  }
}

# PORT BUFFERS
# The patch joins new loads to the port nets themselves. They move behind the port's released buffer, and
# the inputs that release 1.1 left unread (apb_pwdata[31:25]) get a buffer of their own beside the pin.
set port_buffers {}
set ports_moved 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || [$net getSigType] ne "SIGNAL"} continue
  set fresh {}
  set released_buffer ""
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![dict exists $start_places [$inst getName]]} {
      lappend fresh $iterm
    } elseif {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      set released_buffer $inst
    }
  }
  if {[llength $fresh] == 0} continue
  if {$released_buffer ne ""} {
    set inner [[$released_buffer findITerm X] getNet]
    incr ports_moved
  } else {
    set label [string map {[ _ ] {}} [$bterm getName]]
    set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_1] eco_input_$label]
    set inner [odb::dbNet_create $block eco_input_${label}_net]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $inner
    lappend port_buffers $buffer $bterm
  }
  foreach iterm $fresh {
    $iterm disconnect
    $iterm connect $inner
  }
  touch $net
  touch $inner
}
puts "port buffers [expr {[llength $port_buffers] / 2}] new, $ports_moved ports with new loads moved behind their buffers"

# CELL LISTS
set new_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $start_places [$inst getName]]} {
    lappend new_cells $inst
  }
}
set file [open $reports/cells_removed.txt w]
foreach {name master reason} $removed {
  puts $file [format "%-48s %-20s %s" $name $master $reason]
}
close $file
puts "cells added [llength $new_cells], removed [expr {[llength $removed] / 3}], fill cells taken out $fill_count"

# FIRST PLACES
# A new cell starts at the mean place of the placed cells it connects to, over nets of modest fanout, so that
# it lands beside the logic it serves. Cells with no placed neighbour yet wait for a later round.
proc module_centre {prefix} {
  set xs {}
  set ys {}
  foreach inst [$::block getInsts] {
    if {[string match "$prefix.*" [$inst getName]] && [$inst isPlaced]} {
      lassign [$inst getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  list [expr {round([mean $xs])}] [expr {round([mean $ys])}]
}
proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}
set centres [dict create]
proc module_of {inst} {
  set name [$inst getName]
  if {[regexp {^eco_(u_[a-z_]+?)_\d+$} $name -> module] || [regexp {^(u_[a-z_]+)\.} $name -> module]} {
    return $module
  }
  return u_pos
}

set placed_new [dict create]
for {set round 0} {$round < 6} {incr round} {
  set next [dict create]
  foreach inst $new_cells {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 24} continue
      foreach other [$net getITerms] {
        set cell [$other getInst]
        if {$cell eq $inst} continue
        if {[dict exists $start_places [$cell getName]] || [dict exists $placed_new $cell]} {
          lassign [$cell getLocation] x y
          lappend xs $x
          lappend ys $y
        }
      }
    }
    if {[llength $xs]} {
      dict set next $inst [list [expr {round([mean $xs])}] [expr {round([mean $ys])}]]
    }
  }
  dict for {inst place} $next {
    $inst setLocation {*}$place
    dict set placed_new $inst 1
  }
}
foreach inst $new_cells {
  if {![dict exists $placed_new $inst]} {
    set module [module_of $inst]
    if {![dict exists $centres $module]} {
      dict set centres $module [module_centre $module]
    }
    $inst setLocation {*}[dict get $centres $module]
  }
  $inst setPlacementStatus PLACED
}

foreach {buffer bterm} $port_buffers {
  set box [$bterm getBBox]
  $buffer setLocation [$box xMin] [expr {[$box yMin] - round(10 * $dbu)}]
}

set eco_density 0.8

# CHANNEL BESIDE THE REGISTER BLOCK
# The new cells add about three points of utilization, past the floorplan check's tolerance. The plain
# channel nearest the register block, west of u_part1, is opened as logic region to give them room.
set channel_blockage ""
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box yMin] == [[$block getDieArea] yMin] && [$box dx] == round($channel * $dbu)} {
    if {$channel_blockage eq "" || [$box xMin] < [[$channel_blockage getBBox] xMin]} {
      set channel_blockage $blockage
    }
  }
}
set box [$channel_blockage getBBox]
puts "opened channel [expr {[$box xMin] / double($dbu)}] to [expr {[$box xMax] / double($dbu)}] um"
odb::dbBlockage_destroy $channel_blockage

# LEGALIZATION
# Start cells are locked, so that only new cells move
proc legalize {} {
  set locked {}
  foreach inst [$::block getInsts] {
    if {[dict exists $::start_places [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
# SPREADING
# New cells left at their neighbours' mean piled up beside u_apb_regs, where the router could not clear
# the crowd. The global placer spreads them over free sites from those places, around start cells that
# are locked in place.
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $start_places [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
global_placement -skip_initial_place -density $eco_density -skip_io
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
legalize
write_db $out/layout/logic_placed.odb

# CLOCK LEAVES
# Leaves of the released tree are full at the fanout limit, so every eight new flops get a leaf of their
# own. Each hangs on a buffer that already drives leaves of the same domain and has a free slot, nearest
# first. The RAM branch behind clk_ram_tap feeds no register and is never used.
proc drivers_of {net} {
  lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]} }
}
proc load_count {net} {
  llength [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? 1 : [continue]} }]
}
proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}
proc snake {insts} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {$y / round(20 * $::dbu)}]
    set column [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $column [$inst getName] $inst]
  }
  lmap entry [lsort -index 0 -integer [lsort -index 1 -integer [lsort -index 2 $keyed]]] { lindex $entry 3 }
}

set ram_branch [dict create]
set todo [list [[[$block findInst clk_ram_tap] findITerm X] getNet]]
while {[llength $todo]} {
  set todo [lassign $todo net]
  foreach iterm [$net getITerms] {
    set cell [$iterm getInst]
    if {[$iterm isInputSignal] && [$cell findITerm X] ne "NULL"} {
      dict set ram_branch [$cell getName] 1
      lappend todo [[$cell findITerm X] getNet]
    }
  }
}

set roots {clk_dsp u_clk_rst.u_dsp_mux.u_cell pclk u_clk_rst.u_apb_mux.u_cell}
set eco_leaves {}
foreach {domain mux} $roots {
  set flops [lmap name $eco_added { expr {[dict get $eco_domain $name] eq $domain ? [$block findInst $name] : [continue]} }]
  if {![llength $flops]} continue

  # Leaves and the buffers that feed them, in this domain's register tree
  set leaf_masters [dict create]
  set parents [dict create]
  set todo [list [[[$block findInst $mux] findITerm X] getNet]]
  while {[llength $todo]} {
    set todo [lassign $todo net]
    foreach iterm [$net getITerms] {
      set cell [$iterm getInst]
      if {![$iterm isInputSignal] || [$cell findITerm X] eq "NULL" || [dict exists $ram_branch [$cell getName]]} continue
      set output [[$cell findITerm X] getNet]
      set sinks [llength [lmap load [$output getITerms] { expr {[$load isInputSignal] && [$load getMTerm] ne "NULL" && [[$load getMTerm] getName] eq "CLK" ? 1 : [continue]} }]]
      if {$sinks} {
        dict incr leaf_masters [[$cell getMaster] getName]
        foreach driver [drivers_of $net] {
          dict set parents $driver 1
        }
      } else {
        lappend todo $output
      }
    }
  }
  set leaf_master [lindex [lsort -stride 2 -index 1 -integer -decreasing $leaf_masters] 0]
  set parents [dict keys $parents]
  puts "$domain: leaves of [dict size $leaf_masters] masters, $leaf_master most, [llength $parents] buffers feed them"

  set ordered [snake $flops]
  set tag [string map {clk_ ""} $domain]
  for {set index 0} {$index * $fanout_limit < [llength $ordered]} {incr index} {
    set sinks [lrange $ordered [expr {$index * $fanout_limit}] [expr {($index + 1) * $fanout_limit - 1}]]
    set xs [lmap inst $sinks { lindex [$inst getLocation] 0 }]
    set ys [lmap inst $sinks { lindex [$inst getLocation] 1 }]
    set centre [list [expr {round([mean $xs])}] [expr {round([mean $ys])}]]

    # Nearest feeding buffer with a free slot
    set best ""
    foreach parent $parents {
      set net [[$parent findITerm X] getNet]
      if {[load_count $net] >= $fanout_limit} continue
      set gap [distance [$parent getLocation] $centre]
      if {$best eq "" || $gap < $best_gap} {
        set best $parent
        set best_gap $gap
      }
    }

    # With every feeding buffer full, a new one of the same master goes beside them, on a free slot one
    # level up, so that the new leaves stay at the depth of the old
    if {$best eq ""} {
      set uppers {}
      foreach parent $parents {
        foreach upper [drivers_of [[$parent findITerm A] getNet]] {
          if {[load_count [[$upper findITerm X] getNet]] < $fanout_limit} {
            lappend uppers $upper
          }
        }
      }
      set uppers [lsort -unique $uppers]
      if {![llength $uppers]} {
        error "$domain: no clock buffer with a free slot for a new branch"
      }
      set upper [lindex $uppers 0]
      set name eco_clk_${tag}_branch_$index
      set branch [odb::dbInst_create $block [[lindex $parents 0] getMaster] $name]
      set branch_net [odb::dbNet_create $block ${name}_net]
      $branch_net setSigType CLOCK
      [$branch findITerm A] connect [[$upper findITerm X] getNet]
      [$branch findITerm X] connect $branch_net
      $branch setLocation {*}$centre
      $branch setPlacementStatus PLACED
      lappend parents $branch
      lappend eco_leaves $branch
      set best $branch
      puts "$domain: new branch $name on [$upper getName]"
    }

    set name eco_clk_${tag}_$index
    set leaf [odb::dbInst_create $block [$db findMaster $leaf_master] $name]
    set leaf_net [odb::dbNet_create $block ${name}_net]
    $leaf_net setSigType CLOCK
    [$leaf findITerm A] connect [[$best findITerm X] getNet]
    [$leaf findITerm X] connect $leaf_net
    $leaf setLocation {*}$centre
    $leaf setPlacementStatus PLACED
    foreach inst $sinks {
      [$inst findITerm CLK] connect $leaf_net
    }
    lappend eco_leaves $leaf
    puts "$domain: $name drives [llength $sinks] flops from [$best getName]"
  }
}
# RESET AND SCAN ENABLE
# The patch puts each new flop on the nets of one released register, and those nets are full at the fanout
# limit. Every eight new flops move to the nearest net of their released siblings with room, or else to a
# new buffer that copies the driver of the nearest such net, so that no old net takes more than one load.
set fanout_buffers {}
set index 0
foreach pin {RESET_B SCE} {
  set groups [dict create]
  foreach name $eco_added {
    dict lappend groups [dict get $eco_siblings $name] [$block findInst $name]
  }
  dict for {siblings flops} $groups {
    set nets {}
    foreach sibling $siblings {
      set net [[[$block findInst $sibling] findITerm $pin] getNet]
      if {$net ne "NULL"} {
        lappend nets $net
      }
    }
    set nets [lsort -unique $nets]
    set ordered [snake $flops]
    for {set first 0} {$first < [llength $ordered]} {incr first $fanout_limit} {
      set group [lrange $ordered $first [expr {$first + $fanout_limit - 1}]]
      set centre [list [expr {round([mean [lmap inst $group { lindex [$inst getLocation] 0 }]])}] \
        [expr {round([mean [lmap inst $group { lindex [$inst getLocation] 1 }]])}]]
      set best ""
      set nearest ""
      foreach net $nets {
        set drivers [drivers_of $net]
        set at [expr {[llength $drivers] ? [[lindex $drivers 0] getLocation] : $centre}]
        set gap [distance $at $centre]
        if {[load_count $net] + [llength $group] <= $fanout_limit && ($best eq "" || $gap < $best_gap)} {
          set best $net
          set best_gap $gap
        }
        if {$nearest eq "" || $gap < $nearest_gap} {
          set nearest $net
          set nearest_gap $gap
        }
      }
      if {$best eq ""} {
        set driver [lindex [drivers_of $nearest] 0]
        set source $nearest
        set master [$db findMaster sg13g2_buf_4]
        if {$driver ne "" && [string match sg13g2_buf_* [[$driver getMaster] getName]]} {
          set source [[$driver findITerm A] getNet]
          set master [$driver getMaster]
        }
        set name eco_[string tolower $pin]_$index
        incr index
        set buffer [odb::dbInst_create $block $master $name]
        set best [odb::dbNet_create $block ${name}_net]
        [$buffer findITerm A] connect $source
        [$buffer findITerm X] connect $best
        $buffer setLocation {*}$centre
        $buffer setPlacementStatus PLACED
        lappend fanout_buffers $buffer
      }
      foreach inst $group {
        [$inst findITerm $pin] disconnect
        [$inst findITerm $pin] connect $best
      }
    }
  }
}
puts "reset and scan enable buffers added: [llength $fanout_buffers]"
legalize
write_db $out/layout/logic_clock.odb

# SCAN CHAINS
# A chain is followed from its scan input through buffers and inverters to each SCD pin. New flops go in as
# short runs, each after the nearest chain flop of their domain whose Q drives the next SCD directly.
set scan_masters [dict values $scan_twins]
proc chain_step {net} {
  set found {}
  set todo [list $net]
  while {[llength $todo]} {
    set todo [lassign $todo net]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set cell [$iterm getInst]
      set master [[$cell getMaster] getName]
      if {$master in $::scan_masters && [[$iterm getMTerm] getName] eq "SCD"} {
        lappend found [list flop $cell $iterm]
      } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master] || [string match sg13g2_dlygate* $master]} {
        foreach output [$cell getITerms] {
          if {[$output isOutputSignal]} {
            lappend todo [$output getNet]
          }
        }
      }
    }
  }
  return $found
}
proc trace_chain {index} {
  set members {}
  set net [[$::block findBTerm "scan_in\[$index\]"] getNet]
  while {1} {
    set found [chain_step $net]
    if {[llength $found] != 1 || [lindex $found 0 0] ne "flop"} break
    set flop [lindex $found 0 1]
    if {[lsearch -exact $members $flop] >= 0} break
    lappend members $flop
    set net [[$flop findITerm Q] getNet]
  }
  return $members
}

set chain_domain [dict create]
set released_report [open build/pnc_top/reports/scan_chains.rpt]
foreach line [split [read $released_report] \n] {
  if {[regexp {^chain\s+(\d+)\s+(\S+)} $line -> index domain]} {
    dict set chain_domain $index $domain
  }
}
close $released_report

set run_length 16
foreach domain {pclk clk_dsp} {
  set flops [lmap name $eco_added { expr {[dict get $eco_domain $name] eq $domain ? [$block findInst $name] : [continue]} }]
  set ordered [snake $flops]
  for {set start 0} {$start < [llength $ordered]} {incr start $run_length} {
    set run [lrange $ordered $start [expr {$start + $run_length - 1}]]

    # Chains of this domain with room, and their flops that link straight to the next
    set best ""
    dict for {index chain_clock} $chain_domain {
      if {$chain_clock ne $domain} continue
      set members [trace_chain $index]
      if {[llength $members] + [llength $run] > $chain_limit} continue
      foreach flop [lrange $members 0 end-1] next [lrange $members 1 end] {
        set link ""
        foreach iterm [[[$flop findITerm Q] getNet] getITerms] {
          if {[$iterm getInst] eq $next && [[$iterm getMTerm] getName] eq "SCD"} {
            set link $iterm
          }
        }
        if {$link eq ""} continue
        set gap [distance [$flop getLocation] [[lindex $run 0] getLocation]]
        if {$best eq "" || $gap < $best_gap} {
          set best $flop
          set best_link $link
          set best_gap $gap
        }
      }
    }
    if {$best eq ""} {
      error "$domain: no chain with room for [llength $run] flops"
    }

    # Run starts at its end nearer the chain flop
    if {[distance [$best getLocation] [[lindex $run end] getLocation]] < [distance [$best getLocation] [[lindex $run 0] getLocation]]} {
      set run [lreverse $run]
    }
    set net [[$best findITerm Q] getNet]
    foreach inst $run {
      [$inst findITerm SCD] disconnect
      [$inst findITerm SCD] connect $net
      set net [[$inst findITerm Q] getNet]
    }
    touch [$best_link getNet]
    $best_link disconnect
    $best_link connect $net
  }
}

set file [open $reports/scan_chains.rpt w]
dict for {index domain} $chain_domain {
  set members [trace_chain $index]
  set ends [chain_step [[[lindex $members end] findITerm Q] getNet]]
  set closed [expr {[llength $ends] == 1 && [lindex $ends 0 0] eq "port"}]
  if {!$closed || [llength $members] > $chain_limit} {
    puts "chain $index: [llength $members] flops, closed $closed"
  }
  puts $file [format "chain %2d  %-8s %5d flops  first %s  last %s" $index $domain [llength $members] \
    [[lindex $members 0] getName] [[lindex $members end] getName]]
}
close $file

# ADDED CELLS
set file [open $reports/cells_added.txt w]
foreach inst [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} [concat $new_cells $eco_leaves $fanout_buffers]] {
  puts $file [format "%-48s %s" [$inst getName] [[$inst getMaster] getName]]
}
close $file

# TOUCHED NETS
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
}
foreach inst [concat $eco_leaves $fanout_buffers] {
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
}
set file [open $reports/touched_nets.txt w]
foreach name [lsort [dict keys $touched]] {
  if {[$block findNet $name] ne "NULL"} {
    puts $file $name
  }
}
close $file

# CHECKS
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_places $name] && [lrange [dict get $start_places $name] 0 2] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
    incr moved
  }
}
set loose {}
foreach inst [concat $new_cells $eco_leaves $fanout_buffers] {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
      lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
puts "cells_moved $moved"
puts "unconnected inputs on new cells: [llength $loose] [lrange $loose 0 9]"
check_placement -verbose

write_db $out/layout/logic.odb
write_def $out/layout/logic.def
