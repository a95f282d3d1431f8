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
pnc_top,bench_sample_interval_cycles,128
pnc_top,cell_area_um2,507714
pnc_top,core_area_um2,6.47759e+06
pnc_top,die_area_um2,6.51605e+06
pnc_top,excepted_endpoints,2456
pnc_top,exceptions,20
pnc_top,hold_slack_ns,0.030397
pnc_top,max_delays_ns,8
pnc_top,multicycles,7
pnc_top,period_ns,8
pnc_top,power_mw,247.701
pnc_top,setup_slack_ns,0.085159
pnc_top,synth_cells,22341
pnc_top,timed_endpoints,23516
pnc_top,wire_length_um,1.84079e+06
