name,figure,value
pnc_part,bench_sample_interval_cycles,128
pnc_part,cell_area_um2,452275
pnc_part,core_area_um2,1.3372e+06
pnc_part,die_area_um2,1.34743e+06
pnc_part,excepted_endpoints,62
pnc_part,exceptions,6
pnc_part,hold_slack_ns,0.089197
pnc_part,multicycles,7
pnc_part,period_ns,8
pnc_part,power_mw,54.851
pnc_part,setup_slack_ns,0.137543
pnc_part,synth_cells,18689
pnc_part,timed_endpoints,19834
pnc_part,wire_length_um,1.72533e+06
pnc_top,bench_sample_interval_cycles,128
pnc_top,cell_area_um2,563799
pnc_top,core_area_um2,6.53083e+06
pnc_top,die_area_um2,6.56669e+06
pnc_top,excepted_endpoints,2712
pnc_top,exceptions,20
pnc_top,hold_slack_ns,0.085201
pnc_top,max_delays_ns,8
pnc_top,multicycles,7
pnc_top,period_ns,8
pnc_top,power_mw,249.778
pnc_top,setup_slack_ns,0.59541
pnc_top,synth_cells,23809
pnc_top,timed_endpoints,25072
pnc_top,wire_length_um,2.06443e+06
pnc_top_line_mask,bench_sample_interval_cycles,128
pnc_top_line_mask,cell_area_um2,542598
pnc_top_line_mask,core_area_um2,6.37177e+06
pnc_top_line_mask,die_area_um2,6.41106e+06
pnc_top_line_mask,excepted_endpoints,2712
pnc_top_line_mask,exceptions,20
pnc_top_line_mask,hold_slack_ns,0.058057
pnc_top_line_mask,logic_utilisation_pct,65.339
pnc_top_line_mask,max_delays_ns,8
pnc_top_line_mask,multicycles,7
pnc_top_line_mask,period_ns,8
pnc_top_line_mask,power_mw,250.508
pnc_top_line_mask,setup_slack_ns,0.151293
pnc_top_line_mask,synth_cells,23517
pnc_top_line_mask,timed_endpoints,24732
pnc_top_line_mask,wire_length_um,2.14802e+06
