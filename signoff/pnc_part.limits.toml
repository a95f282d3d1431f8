kind = "block"
kit = "ihp-sg13g2"
cells = 37000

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
name = "scan_clk"
modes = ["shift"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.25]

[[goal]]
figure = "die_area_um2"
max = 1324000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"
