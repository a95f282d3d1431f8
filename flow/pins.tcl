# Port names that match any of the patterns
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return $names
}

proc um_text {dbu_value} {
  format %.2f [expr {double($dbu_value) / $::dbu}]
}

if {$level eq "pnc_part"} {

  # PARTITION PINS
  # All on the north edge over the spine, each interface kept together
  set interfaces {{clk rst_n scan_*} {smp_*} {ref_*} {car_*} {cfg_*} {dem_*}}
  set_io_pin_constraint -pin_names [port_names [concat {*}$interfaces]] \
    -region top:[um_text [$core xMin]]-[um_text $spine_east]

} else {

  # TOP PINS
  # Registers, strobes, clocks and scan over the column and the first channel, the front end under the column,
  # reports over their RAMs. The column alone left two of the north pins without a slot at 206.4 um.
  set interfaces {{clk_dsp pclk scan_clk rst_dsp_n presetn} {apb_*} {disp_*} {scan_en scan_mode scan_in* scan_out*} {clk_afe rst_afe_n} {afe_*} {rpt_*}}
  set column [um_text [um $top_column]]
  set_io_pin_constraint -pin_names [port_names {clk_dsp pclk scan_clk rst_dsp_n presetn apb_* disp_* scan_*}] \
    -region top:0-[um_text [um [expr {$top_column + $channel}]]]
  set_io_pin_constraint -pin_names [port_names {clk_afe rst_afe_n afe_*}] -region bottom:0-$column
  set rams [instances_by_index $block $report_ram]
  set low [tcl::mathfunc::min {*}[lmap ram $rams { [$ram getBBox] xMin }]]
  set high [tcl::mathfunc::max {*}[lmap ram $rams { [$ram getBBox] xMax }]]
  set_io_pin_constraint -pin_names [port_names {rpt_*}] -region top:[um_text $low]-[um_text $high]
}

set groups {}
foreach interface $interfaces {
  lappend groups -group_pins [port_names $interface]
}
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical \
  -min_distance $pin_spacing_tracks -min_distance_in_tracks {*}$groups
