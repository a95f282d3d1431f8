name,figure,value
pnc_part,bench_sample_interval_cycles,128
pnc_part,cell_area_um2,441084
pnc_part,core_area_um2,1.33254e+06
pnc_part,die_area_um2,1.3448e+06
pnc_part,excepted_endpoints,62
pnc_part,exceptions,6
pnc_part,hold_slack_ns,0.081799
pnc_part,multicycles,7
pnc_part,period_ns,8
pnc_part,power_mw,54.8489
pnc_part,setup_slack_ns,0.029035
pnc_part,synth_cells,18597
pnc_part,timed_endpoints,19834
pnc_part,wire_length_um,1.73491e+06
