kind = "block"
kit = "ihp-sg13g2"
cells = 45000

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"

[timing]
max_delay_ns = 8.0

[[timing.clock]]
name = "clk_dsp"
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk_afe"
modes = ["func"]
period_ns = 32.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.25]

[[timing.port]]
name = "afe_*"
modes = ["func"]
input_ns = [2.0, 14.0]
against = "pin"
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "rpt_*"
modes = ["func"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

[[goal]]
figure = "bench_sample_interval_cycles"
max = 128

[[goal]]
figure = "die_area_um2"
max = 6412000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"
