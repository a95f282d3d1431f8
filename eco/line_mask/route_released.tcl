set start_db build/pnc_top/layout/eco.odb
set corners {slow fast}
set free_scan_enable 1
source eco/line_mask/load.tcl

foreach name $corners {
  read_spef -corner $name build/$level/final/${level}_$name.spef
}
set file [open $out/reports/released_slack.rpt w]
foreach name $corners {
  puts $file [format "%s %.3f %.3f" $name [worst_slack -max -corner $name] [worst_slack -min -corner $name]]
}
close $file
