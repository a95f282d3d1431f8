set from spares
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] clock_offsets.tcl]

set_timing_derate -early [expr {1.0 - $derate}]
set_timing_derate -late [expr {1.0 + $derate}]

# RAM CLOCK PINS
# They leave the clock while the register tree is built, so the tree does not balance them with the registers
set ram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni [list $tap_ram $report_ram]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {A_CLK B_CLK} && [$iterm getNet] ne "NULL"} {
      lappend ram_clocks $iterm
    }
  }
}
set root [[lindex $ram_clocks 0] getNet]
foreach iterm $ram_clocks {
  $iterm disconnect
}

# REGISTER TREE
# The root muxes are never copied. In shift mode scan_clk reaches each copy through buffers of its own, and the
# copies of the clk_afe mux left up to 1.3 ns of skew along the clk_afe scan chains.
clock_tree_synthesis -buf_list $clock_buffers -sink_clustering_size $clock_cluster -max_skew $clock_skew \
  -no_gate_clones
set_propagated_clock [all_clocks]

# Place of the root: its port, or the cell that drives it
foreach bterm [$root getBTerms] {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set root_at [list [$box xMin] [expr {min([$box yMin], [[$block getCoreArea] yMax] - round(20 * $dbu))}]]
}
foreach iterm [$root getITerms] {
  if {[$iterm isOutputSignal]} {
    set root_at [[$iterm getInst] getLocation]
  }
}

# New clock buffer from an input net to a new output net
proc clock_buffer {name master input location} {
  set cell [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  $cell setLocation {*}$location
  $cell setPlacementStatus PLACED
  [$cell findITerm A] connect $input
  set output [odb::dbNet_create $::block ${name}_out]
  [$cell findITerm X] connect $output
  return $output
}

# DELAY LINE
# The register tree hangs behind a line of buffers at the root. Every register sits behind it, so no loop
# between registers pays the offset back.
set line_end [clock_buffer clk_delay_0 $offset_cell $root $root_at]
foreach iterm [$root getITerms] {
  if {[$iterm isInputSignal] && [[$iterm getInst] getName] ne "clk_delay_0"} {
    $iterm disconnect
    $iterm connect $line_end
  }
}

# RAM BRANCH
# A tap at the root feeds the RAM clock pins alone
set tap [clock_buffer clk_ram_tap $ram_trunk_cell $root $root_at]
if {$level eq "pnc_part"} {

  # The tap drives one buffer at the middle of the spine, and that buffer one drop beside each band's RAM, level
  # with its clock pins. The tree builder's own branch ran six levels deep through the middle of the RAMs and
  # reached them at 1.19 ns, which the register line then had to match, and the insertion from the pin grew past
  # its 2.7 ns limit.
  set rams [dict create]
  foreach iterm $ram_clocks {
    dict lappend rams [[$iterm getInst] getName] $iterm
  }
  set spine_x [lindex $root_at 0]
  set pin_y [mean [lmap iterm $ram_clocks { [$iterm getBBox] yMax }]]
  set trunk [clock_buffer clk_ram_trunk $ram_middle_cell $tap [list $spine_x [expr {round($pin_y)}]]]
  set index 0
  dict for {name iterms} $rams {
    set drop_y [expr {[[[lindex $iterms 0] getBBox] yMax] + round($ram_drop_above * $dbu)}]
    set drop [clock_buffer clk_ram_drop_$index $ram_drop_cell $trunk [list $spine_x $drop_y]]
    foreach iterm $iterms {
      $iterm connect $drop
    }
    incr index
  }
} else {
  foreach iterm $ram_clocks {
    $iterm connect $tap
  }
  clock_tree_synthesis -clk_nets [list [$tap getName]] -buf_list $clock_buffers -max_skew $clock_skew -no_gate_clones
}
set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement

# TRIM THE OFFSET
# Stages go in at the head of the register line until the mean offset meets the slow corner's figure. Where the
# register tree alone is already later than that, as in a wide top, the stages go ahead of the RAM tap instead.
proc mean_offset {} {
  mean [lmap entry [clock_offsets] { expr {[lindex $entry 2] - [lindex $entry 1]} }]
}

# Put a new stage between the root and the head of a line
proc add_stage {line} {
  set name clk_delay_[llength [$::block getInsts]]
  set input [clock_buffer $name $::offset_cell $::root $::root_at]
  [[lindex $line 0] findITerm A] disconnect
  [[lindex $line 0] findITerm A] connect $input
  linsert $line 0 [$::block findInst $name]
}

# Take the head stage out of a line
proc remove_stage {line} {
  set output [[[lindex $line 0] findITerm X] getNet]
  [[lindex $line 1] findITerm A] disconnect
  [[lindex $line 1] findITerm A] connect $::root
  odb::dbInst_destroy [lindex $line 0]
  odb::dbNet_destroy $output
  lrange $line 1 end
}

set register_line [list [$block findInst clk_delay_0]]
set ram_line [list [$block findInst clk_ram_tap]]
set stage_delay [expr {[clock_arrival [get_pins clk_delay_0/X]] - [clock_arrival [get_pins clk_delay_0/A]]}]
# The trim aims short of the plan by the drift measured from the tree's estimate to the routed, extracted tree
set target [expr {[dict get $ram_offset slow] - $offset_drift}]
for {set round 0} {$round < 4} {incr round} {
  set offset [mean_offset]
  set change [expr {round(($target - $offset) / $stage_delay)}]
  puts [format "offset %.3f ns, %d register and %d RAM stages, %+d" $offset [llength $register_line] \
    [expr {[llength $ram_line] - 1}] $change]
  if {$change == 0} break
  set moved [expr {abs($change)}]
  for {} {$change > 0} {incr change -1} {
    if {[llength $ram_line] > 1} {
      set ram_line [remove_stage $ram_line]
    } else {
      set register_line [add_stage $register_line]
    }
  }
  for {} {$change < 0} {incr change} {
    if {[llength $register_line] > 1} {
      set register_line [remove_stage $register_line]
    } else {
      set ram_line [add_stage $ram_line]
    }
  }
  detailed_placement
  estimate_parasitics -placement
  set stage_delay [expr {max(0.05, abs([mean_offset] - $offset) / $moved)}]
}

# SCAN CLOCK BALANCE
# In shift mode scan_clk reaches each domain's tree through that domain's root mux, and the clk_dsp tree is about
# 3 ns deeper than the clk_afe and pclk trees. The functional paths between the domains and the scan ports are
# then timed against one clock with that skew. A line of buffers ahead of the scan input of each shallower mux
# brings the mean arrival at the domain's port registers in shift mode to that at clk_dsp's.
if {$level eq "pnc_top"} {
  create_clock -name scan_probe -period 20.0 [get_ports scan_clk]
  set_propagated_clock [get_clocks scan_probe]
  set muxes [dict create clk_dsp u_clk_rst.u_dsp_mux.u_cell clk_afe u_clk_rst.u_afe_mux.u_cell pclk u_clk_rst.u_apb_mux.u_cell]
  set muxes_by_name [dict create {*}[concat {*}[lmap name [dict values $muxes] { list $name 1 }]]]

  # The port buffer of scan_clk drives the wires to all three muxes. As placed it is the smallest buffer, which
  # broke the capacitance and slew limits, and it is held fixed below, so it is sized here.
  foreach iterm [[[$block findBTerm scan_clk] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      [$iterm getInst] swapMaster [[ord::get_db] findMaster $scan_port_cell]
    }
  }
  detailed_placement
  estimate_parasitics -placement

  # Port registers: the flops behind the data inputs and ahead of the outputs, whose shift-mode arrivals the
  # port budgets hold within 0.6 ns of their mean. Clocks, resets, strobes and the scan controls are left out.
  set held_ports {clk_dsp clk_afe pclk scan_clk rst_dsp_n rst_afe_n presetn disp_line disp_frame scan_en scan_mode}
  set data_inputs [lmap port [all_inputs] { expr {[get_name $port] in $held_ports ? [continue] : $port} }]
  set port_cells [get_cells -of_objects [concat \
    [get_fanout -from $data_inputs -endpoints_only -flat] \
    [get_fanin -to [all_outputs] -startpoints_only -flat]]]
  set port_registers [dict create]
  foreach cell $port_cells {
    if {[string match sg13g2_*df* [get_property $cell ref_name]]} {
      dict set port_registers [get_full_name $cell] 1
    }
  }
  puts "shift balance over [dict size $port_registers] port registers"

  # Arrival at the port registers in shift mode: scan_clk at the mux, then the mux and the domain's own tree
  proc shift_arrival {clock mux} {
    set pins [lmap pin [all_registers -clock $clock -clock_pins] {
      expr {[dict exists $::port_registers [get_full_name [get_cells -of_objects $pin]]] ? $pin : [continue]}
    }]
    set tree [expr {[mean [lmap pin $pins { clock_arrival $pin }]] - [clock_arrival [get_pins $mux/A0]]}]
    expr {[clock_arrival [get_pins $mux/A1]] + $tree}
  }

  set scan_stages [dict create]
  for {set round 0} {$round < 3} {incr round} {
    set arrivals [dict map {clock mux} $muxes { shift_arrival $clock $mux }]
    set target [dict get $arrivals clk_dsp]
    set changed 0
    foreach clock {clk_afe pclk} {
      set mux [$block findInst [dict get $muxes $clock]]
      set change [expr {round(($target - [dict get $arrivals $clock]) / $stage_delay)}]
      puts [format "shift arrival %s %.3f ns against %.3f ns, %+d stages" $clock [dict get $arrivals $clock] $target $change]
      for {} {$change > 0} {incr change -1} {
        set input [[$mux findITerm A1] getNet]
        dict incr scan_stages $clock
        set name clk_scan_[string map {clk_ ""} $clock]_[dict get $scan_stages $clock]
        set output [clock_buffer $name $offset_cell $input [$mux getLocation]]
        [$mux findITerm A1] disconnect
        [$mux findITerm A1] connect $output
        [$block findInst $name] setDoNotTouch 1
        set changed 1
      }
      for {} {$change < 0 && [dict exists $scan_stages $clock] && [dict get $scan_stages $clock] > 0} {incr change} {
        set name clk_scan_[string map {clk_ ""} $clock]_[dict get $scan_stages $clock]
        set stage [$block findInst $name]
        $stage setDoNotTouch 0
        set input [[$stage findITerm A] getNet]
        set output [[$stage findITerm X] getNet]
        [$mux findITerm A1] disconnect
        [$mux findITerm A1] connect $input
        odb::dbInst_destroy $stage
        odb::dbNet_destroy $output
        dict incr scan_stages $clock -1
        set changed 1
      }
    }
    if {!$changed} break
    detailed_placement
    estimate_parasitics -placement
  }
  delete_clock [get_clocks scan_probe]

  # Later repair would buffer these nets again as data, which took 1.9 ns out of the clk_afe side after the
  # balance. The cells and nets from the scan_clk port up to the three muxes keep what they have now.
  set todo [list [[$block findBTerm scan_clk] getNet]]
  while {[llength $todo]} {
    set net [lindex $todo end]
    set todo [lrange $todo 0 end-1]
    $net setDoNotTouch 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [dict exists $muxes_by_name [$inst getName]]} continue
      $inst setDoNotTouch 1
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend todo [$output getNet]
        }
      }
    }
  }
}

# Port budgets now count from the mean arrival of the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
estimate_parasitics -placement

# REPORTS
set reports $out/reports
report_clock_offsets $reports/cts_offsets_slow.rpt [dict get $ram_offset slow]
report_clock_latency -digits 3 > $reports/cts_clock.rpt
report_clock_skew -digits 3 >> $reports/cts_clock.rpt
report_clock_skew -hold -digits 3 >> $reports/cts_clock.rpt
report_worst_slack -max -digits 3 > $reports/cts_wns.rpt
report_tns -digits 3 >> $reports/cts_wns.rpt
report_worst_slack -min -digits 3 >> $reports/cts_wns.rpt
report_checks -path_delay max -group_path_count $worst_paths -digits 3 > $reports/cts_paths.rpt
report_checks -path_delay min -group_path_count $worst_paths -digits 3 >> $reports/cts_paths.rpt
report_design_area > $reports/cts_area.rpt

write_db $out/layout/cts.odb
write_def $out/layout/cts.def
