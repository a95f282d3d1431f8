source [file join [file dirname [info script]] settings.tcl]
set level $::env(LEVEL)
set corner slow
if {[info exists ::env(CORNER)]} {
  set corner $::env(CORNER)
}
set out build/$level
file mkdir $out/layout $out/reports

# LIBRARIES
if {[info exists from]} {
  read_db $out/layout/$from.odb
} else {
  read_lef $tech_lef
  read_lef $cell_lef
  foreach lef $ram_lefs {
    read_lef $lef
  }
  if {$level eq "pnc_top"} {
    read_lef build/pnc_part/views/pnc_part.lef
  }
}
# A stage that repairs or reports at several corners names them before it sources this file
if {[info exists corners]} {
  define_corners {*}$corners
  foreach name $corners {
    foreach lib [dict get $corner_libs $name] {
      read_liberty -corner $name $lib
    }
    if {$level eq "pnc_top"} {
      read_liberty -corner $name build/pnc_part/views/pnc_part_$name.lib
    }
  }
} else {
  foreach lib [dict get $corner_libs $corner] {
    read_liberty $lib
  }
  if {$level eq "pnc_top"} {
    read_liberty build/pnc_part/views/pnc_part_$corner.lib
  }
}

# DESIGN
if {![info exists from]} {
  read_verilog $out/synth/synth.v
  link_design $level
}
# Behind a built tree the clocks are propagated, and port budgets count from their mean arrival
if {[info exists from] && $from ni {floorplan scan grid place}} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC_FUNC)
if {[info exists ::clock_tree_built]} {
  set_propagated_clock [all_clocks]
}

# Repair stages leave the scan enable free, so that hold repair also sees the shift paths from each flop to the
# next one's scan input. The enable's setup belongs to the shift mode's 20 ns period and is not timed against
# clk_dsp.
if {[info exists free_scan_enable]} {
  unset_case_analysis [get_ports scan_en]
  set_false_path -setup -from [get_ports scan_en]
}

# The top's own clk_dsp inputs meet its own registers, which the fast corner clocks up to 0.3 ns after the
# block's mean arrival of clk_dsp, the mean that flat timing counts their budgets from. Repair sessions give
# them that much more hold than the constraints ask, or flat timing misses it (-0.033 ns, r22).
if {[info exists free_scan_enable] && $level eq "pnc_top"} {
  set_input_delay {*}[at_mean_arrival clk_dsp] -min [expr {-0.2 - $flat_hold_extra}] \
    [get_ports {rpt_ready scan_in[18] scan_in[19] scan_in[20]}]
}
set_dont_use $dont_use

# Data slews are held to a third of the library's limit. Past that, the flow's parasitics and the sign-off's
# extraction part most: on one partition path with 1.0 to 1.4 ns slews, the sign-off read 0.16 ns more delay.
set_max_transition $max_data_slew [current_design]

# Every port of the top keeps a buffer of its own. Left to itself, repair there took out the buffers of 41
# front-end inputs and drove the FIFO words' logic straight from the pins. The partition's repair keeps its port
# buffers unasked, and the setting cost it 0.26 ns of setup.
if {$level eq "pnc_top"} {
  set_opt_config -keep_port_buffers 1
}

# WIRES
set ::env(MIN_ROUTING_LAYER) $signal_layer_low
set ::env(MAX_ROUTING_LAYER) $signal_layer_high
source $rc_script

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
