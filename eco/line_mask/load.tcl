source flow/settings.tcl
set level pnc_top
set out build/eco/line_mask
file mkdir $out/layout $out/reports

# DATABASE
# A step names the database it starts from as path, relative to the project
read_db $start_db
if {[info exists corners]} {
  define_corners {*}$corners
  foreach name $corners {
    foreach lib [dict get $corner_libs $name] {
      read_liberty -corner $name $lib
    }
    read_liberty -corner $name build/pnc_part/views/pnc_part_$name.lib
  }
} else {
  foreach lib [dict get $corner_libs slow] {
    read_liberty $lib
  }
  read_liberty build/pnc_part/views/pnc_part_slow.lib
}

# CONSTRAINTS
# The released tree is built, so port budgets count from the mean arrival of its registers
set ::clock_tree_built 1
read_sdc constraints/pnc_top.func.sdc
set_propagated_clock [all_clocks]
if {[info exists free_scan_enable]} {
  unset_case_analysis [get_ports scan_en]
  set_false_path -setup -from [get_ports scan_en]
}
set_dont_use $dont_use
set_max_transition $max_data_slew [current_design]
set_opt_config -keep_port_buffers 1

# WIRES
set ::env(MIN_ROUTING_LAYER) $signal_layer_low
set ::env(MAX_ROUTING_LAYER) $signal_layer_high
source $rc_script

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
