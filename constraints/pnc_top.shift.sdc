# CLOCK
create_clock -name scan_clk -period 20.0 [get_ports scan_clk]
set_clock_uncertainty -setup 0.25 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# TEST CONTROLS
# Shift mode holds scan_mode high, so every root mux passes scan_clk and the
# synchronized resets stay inactive. scan_en is held high with it, so every
# flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# BOUNDARY
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]
set clocks [get_ports {clk_dsp clk_afe pclk scan_clk}]
set asynchronous [get_ports {disp_line disp_frame rst_dsp_n rst_afe_n presetn}]
set inputs [delete_from_list [all_inputs] [concat $clocks $asynchronous]]
set_input_delay {*}$outside -max 10.0 $inputs
set_input_delay {*}$outside -min 0.0 $inputs
set_output_delay {*}$outside -max 10.0 [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]

# DISPLAY STROBES AND RAW RESETS
# These inputs stay asynchronous in shift mode. They reach only the first
# stages of their synchronizers, so only a bound is kept and hold is not
# checked.
set_max_delay 8.0 -ignore_clock_latency -from $asynchronous
set_false_path -hold -from $asynchronous

# FUNCTIONAL PATHS INTO DATA PINS
# scan_en holds the scan enable of every flop at 1, and a scan flop then
# loads SCD and ignores D (sg13g2_sdfrbpq: next state SCE ? SCD : D). The
# paths that end at D carry nothing in this mode. Where they cross between
# the three domains, the domains' trees start from scan_clk through different
# muxes, so their hold is not checked. Setup stays timed, and every path into
# SCD keeps its hold check. Only the data pins of the top's own scan flops
# are named. A query of every pin called D also took in the fourth inputs of
# gates, and in flat timing the partitions' pins as well.
set data_pins [get_pins -of_objects [get_cells -filter "ref_name =~ sg13g2_sdf*" *] -filter "lib_pin_name == D"]
set afe_to_dsp [get_cells {u_afe_rx.*wr_gray* u_afe_rx.*entry* u_afe_rx.ack* u_afe_rx.closed*}]
set dsp_to_afe [get_cells {u_afe_rx.*rd_gray* u_afe_rx.flush_req*}]
set apb_to_dsp [get_cells {u_apb_regs.u_*_handshake.req* u_apb_regs.snapshot* u_apb_regs.acc_op* u_apb_regs.acc_cmd* u_clk_rst.u_apb_rst.held_n*}]
set dsp_to_apb [get_cells {u_apb_regs.u_*_handshake.ack* u_apb_regs.resp_data* u_apb_regs.resp_error* u_clk_rst.u_dsp_rst.held_n*}]
set_false_path -hold -from [concat $afe_to_dsp $dsp_to_afe $apb_to_dsp $dsp_to_apb] -to $data_pins
