# CLOCKS
create_clock -name clk_dsp -period 8.0 [get_ports clk_dsp]
create_clock -name clk_afe -period 32.0 [get_ports clk_afe]
create_clock -name pclk -period 20.0 [get_ports pclk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# TEST CONTROLS
# Functional mode holds scan_mode low, so the root muxes pass clk_dsp, clk_afe
# and pclk and the reset synchronizers drive the resets. scan_en is held low
# with it, so the scan multiplexers and clock gate test enables are idle.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# BOUNDARY
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

# FRONT END
# The window is given at the port against the forwarded clk_afe edge, so these
# delays count from the clock pin and not from the register mean.
set afe_inputs [get_ports {afe_s*_data[*] afe_s*_line[*] afe_s*_valid afe_ref_data[*] afe_ref_valid}]
set_input_delay -clock clk_afe -max 14.0 $afe_inputs
set_input_delay -clock clk_afe -min 2.0 $afe_inputs

# REPORT STREAM
set dsp_outside [at_mean_arrival clk_dsp]
set_input_delay {*}$dsp_outside -max 3.6 [get_ports rpt_ready]
# In shift mode rpt_ready meets registers clocked up to 0.1 ns after the mean
# arrival of scan_clk, so it holds 0.2 ns past the mean here, where the flow
# repairs hold.
set_input_delay {*}$dsp_outside -min -0.2 [get_ports rpt_ready]
set rpt_outputs [get_ports {rpt_data[*] rpt_valid rpt_last}]
set_output_delay {*}$dsp_outside -max 3.6 $rpt_outputs
set_output_delay {*}$dsp_outside -min 0.0 $rpt_outputs

# APB
# In shift mode the pclk registers are clocked up to 0.35 ns away from the
# mean arrival of scan_clk, so the inputs hold 0.4 ns and the outputs 0.3 ns
# past pclk's mean arrival here, where the flow repairs hold.
set apb_outside [at_mean_arrival pclk]
set apb_inputs [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set_input_delay {*}$apb_outside -max 9.0 $apb_inputs
set_input_delay {*}$apb_outside -min -0.4 $apb_inputs
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$apb_outside -max 9.0 $apb_outputs
set_output_delay {*}$apb_outside -min -0.3 $apb_outputs

# REFERENCE BROADCAST
# ref_x, ref_gx, ref_tap, ref_hop and ref_update_en run from their broadcast
# registers straight to the pins of every partition. Each value of tap k
# stands for the four cycles from ref_start + 4k, and pnc_ref_hist and
# pnc_part_in assert that these signals change only on the 4-cycle hold
# boundary and are captured only in the hold's last cycle. Setup therefore
# gets four cycles, and hold is checked against the launch edge.
set broadcast [get_cells {u_ref_hist.ref_x* u_ref_hist.ref_gx* u_ref_hist.ref_tap* u_ref_hist.ref_hop* u_ref_hist.ref_update_en*}]
set broadcast_pins [get_pins {u_part*/ref_x[*] u_part*/ref_gx[*] u_part*/ref_tap[*] u_part*/ref_hop[*] u_part*/ref_update_en}]
set_multicycle_path 4 -setup -from $broadcast -to $broadcast_pins
set_multicycle_path 3 -hold -from $broadcast -to $broadcast_pins

# DISPLAY STROBES AND RAW RESETS
# These inputs are asynchronous. Each enters through a two-flop synchronizer
# (pnc_sync2, or pnc_rst_sync at the clear pins), so only a bound of one
# clk_dsp period is kept and hold is not checked.
set asynchronous [get_ports {disp_line disp_frame rst_dsp_n rst_afe_n presetn}]
set_max_delay 8.0 -ignore_clock_latency -from $asynchronous
set_false_path -hold -from $asynchronous

# FRONT-END FIFOS
# Each FIFO word is written on clk_afe and read on clk_dsp only once the
# Gray write pointer, through a two-flop synchronizer, shows it written. The
# read pointer goes back the same way, and the flush handshake passes its
# request, acknowledge and write-side state through two-flop synchronizers.
# Every such path is bounded by one clk_dsp period and hold is not checked.
set afe_to_dsp [get_cells {u_afe_rx.*wr_gray* u_afe_rx.*entry* u_afe_rx.ack* u_afe_rx.closed*}]
set_max_delay 8.0 -ignore_clock_latency -from $afe_to_dsp -to [get_clocks clk_dsp]
set_false_path -hold -from $afe_to_dsp -to [get_clocks clk_dsp]
set dsp_to_afe [get_cells {u_afe_rx.*rd_gray* u_afe_rx.flush_req*}]
set_max_delay 8.0 -ignore_clock_latency -from $dsp_to_afe -to [get_clocks clk_afe]
set_false_path -hold -from $dsp_to_afe -to [get_clocks clk_afe]

# REGISTER HANDSHAKES
# Request and acknowledge of each register handshake, and the synchronized
# reset that each side shows the other, pass through two-flop synchronizers.
# The snapshot, the access word and the answer are held data of a
# request/acknowledge handshake, stable from before the request until after
# the acknowledge. Every such path is bounded by one clk_dsp period and hold
# is not checked.
set apb_to_dsp [get_cells {u_apb_regs.u_*_handshake.req* u_apb_regs.snapshot* u_apb_regs.acc_op* u_apb_regs.acc_cmd* u_clk_rst.u_apb_rst.held_n*}]
set_max_delay 8.0 -ignore_clock_latency -from $apb_to_dsp -to [get_clocks clk_dsp]
set_false_path -hold -from $apb_to_dsp -to [get_clocks clk_dsp]
set dsp_to_apb [get_cells {u_apb_regs.u_*_handshake.ack* u_apb_regs.resp_data* u_apb_regs.resp_error* u_clk_rst.u_dsp_rst.held_n*}]
set_max_delay 8.0 -ignore_clock_latency -from $dsp_to_apb -to [get_clocks pclk]
set_false_path -hold -from $dsp_to_apb -to [get_clocks pclk]

# SCAN PORTS
# Each chain input feeds the first flop of its own chain, so it is timed on
# that chain's functional clock: chains 0 to 15 and 18 to 20 on clk_dsp,
# chain 16 on clk_afe and chain 17 on pclk. In shift mode the first flop can
# be clocked up to 0.1 ns after the mean arrival of scan_clk over the whole
# block, so the inputs hold 0.2 ns past their clock's mean arrival here,
# where the flow repairs hold.
set scan_dsp_inputs {}
foreach chain {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 18 19 20} {
  lappend scan_dsp_inputs [get_ports "scan_in\[$chain\]"]
}
set_input_delay {*}$dsp_outside -max 3.6 $scan_dsp_inputs
set_input_delay {*}$dsp_outside -min -0.2 $scan_dsp_inputs
set_input_delay -clock clk_afe -max 14.0 [get_ports {scan_in[16]}]
set_input_delay -clock clk_afe -min -0.2 [get_ports {scan_in[16]}]
set_input_delay {*}$apb_outside -max 9.0 [get_ports {scan_in[17]}]
set_input_delay {*}$apb_outside -min -0.2 [get_ports {scan_in[17]}]

# SCAN OUTPUTS
# A chain's last flop drives its scan output in functional mode too, though
# no receiver reads it there. The chains of the top end in three clock
# domains, so the outputs are bounded from their flops instead of timed.
set_max_delay 8.0 -ignore_clock_latency -to [get_ports {scan_out[*]}]
