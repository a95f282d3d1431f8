# CLOCK
create_clock -name clk_dsp -period 8.0 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk_dsp]
set_clock_uncertainty -hold 0.05 [get_clocks clk_dsp]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# TEST CONTROLS
# Scan is idle in functional mode, so the scan multiplexers and the test
# enables of the clock gates are held at 0 and take no part in timing.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# BOUNDARY
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_dsp]
set inputs [delete_from_list [all_inputs] [get_ports clk]]
set_input_delay {*}$outside -max 4.8 $inputs
set_input_delay {*}$outside -min 0.0 $inputs
set_output_delay {*}$outside -max 4.8 [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]

# The top captures dem_ in registers that its tree balances to the partition's
# flops at the slow corner, and at the fast corner they are clocked up to
# 0.35 ns after them. These outputs hold for 0.5 ns past the mean arrival, so
# that their hold delay stands beside the output registers in the partition.
set_output_delay {*}$outside -min -0.5 [get_ports {dem_*}]

# REFERENCE BROADCAST
# Each value of tap k stands on these ports for the four cycles from
# ref_start + 4k and is captured only in the last of them, so setup gets four
# cycles and hold is checked against the launch edge. pnc_ref_hist and
# pnc_part_in assert that ref_x, ref_gx, ref_tap, ref_hop and ref_update_en
# change only on the 4-cycle hold boundary and are captured only in the
# hold's last cycle.
set broadcast [get_ports {ref_x[*] ref_gx[*] ref_tap[*] ref_hop[*] ref_update_en}]
set_multicycle_path 4 -setup -from $broadcast
set_multicycle_path 3 -hold -from $broadcast
