set from groute
set corners {slow fast}
source [file join [file dirname [info script]] load.tcl]

# DETAILED ROUTE
set reports $out/reports
set_routing_layers -signal $signal_layer_low-$signal_layer_high
detailed_route -bottom_routing_layer $signal_layer_low -top_routing_layer $signal_layer_high \
  -output_drc $reports/route_drc.rpt
check_antennas -report_file $reports/route_antenna.rpt

# FILL AND SUPPLIES
filler_placement $fill_masters
global_connect
check_placement -verbose

# ROUTED DATABASE
# Written ahead of extraction, which drops the router's patches. The ECO stage starts from it and writes the
# final database.
write_db $out/layout/route.odb
write_def $out/layout/route.def

# PARASITICS
source [file join [file dirname [info script]] parasitics.tcl]
write_corner_spefs $out/route

# REPORTS
report_worst_slack -max -digits 3 > $reports/route_wns.rpt
report_tns -digits 3 >> $reports/route_wns.rpt
report_worst_slack -min -digits 3 >> $reports/route_wns.rpt
report_tns -min -digits 3 >> $reports/route_wns.rpt
report_checks -path_delay max -group_path_count $worst_paths -digits 3 > $reports/route_paths.rpt
report_checks -path_delay min -group_path_count $worst_paths -digits 3 >> $reports/route_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/route_electrical.rpt
report_design_area > $reports/route_area.rpt

