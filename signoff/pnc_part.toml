include = "signoff/pnc_part.limits.toml"
design = "designs/pnc_part.json"

[files]
synth = "build/pnc_part/synth/synth.v"
def = "build/pnc_part/final/final.def"
gds = "build/pnc_part/final/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pnc_part.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pnc_part.shift.sdc"]

# Every port is registered at the pin on both sides. The top takes 60% of
# the period (4.8 ns of input and output delay), and the partition 40%.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 4.8]
output_ns = [0.0, 4.8]
driver = "sg13g2_buf_4"
load_ff = 20

# The dem_ outputs also hold for 0.5 ns, for the top's capture registers
[[timing.port]]
name = "dem_*"
modes = ["func"]
output_ns = [-0.5, 4.8]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 12.0]
output_ns = [0.0, 12.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# The partition is tested where it stands, so the bench also builds the
# top's report RAMs.
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# The partition counts taps and sets from ref_start with its own slot counter.
# These two ports feed only the assertions that compare that count with the
# top's broadcast, so synthesis leaves them unread.
[[allow]]
what = "unread_input"
names = ["ref_tap", "smp_set_done"]
reason = "read only by the assertions in pnc_part_in and pnc_tap_seq that check the partition's own tap and set count against the broadcast"

# The partition's clock and reset come through the top's clock mux and reset
# synchronizer, which scan_mode already sets, so the partition has no test
# logic of its own behind the port.
[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "clk and rst_n arrive already switched for test by the top's pnc_clk_mux and pnc_rst_sync, so nothing in the partition reads scan_mode"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops and stitched into chains after placement, and the RTL ties the scan outputs low"

[power]
workload = "test=workload"
