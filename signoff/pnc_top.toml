include = "signoff/pnc_top.limits.toml"
design = "design.json"

[files]
synth = "build/pnc_top/synth/synth.v"
def = "build/pnc_top/final/final.def"
gds = "build/pnc_top/final/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pnc_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pnc_top.shift.sdc"]

# In shift mode every port but the clocks, strobes and resets is timed on
# scan_clk, with the same half period as the scan ports.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# In functional mode the scan inputs of the partitions are clk_dsp data at
# their pins, so the block ports keep the report stream's budget.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 3.6]

# APB accesses are word aligned
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are addressed by word with apb_paddr[11:2]"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "pnc_part"
lef = "build/pnc_part/views/pnc_part.lef"
gds = "build/pnc_part/views/pnc_part.gds"
lib = { slow = "build/pnc_part/views/pnc_part_slow.lib", typical = "build/pnc_part/views/pnc_part_typ.lib", fast = "build/pnc_part/views/pnc_part_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops and stitched into chains after placement, and the RTL ties the scan outputs low"

# RESETS AND STROBES
[[crossing]]
scheme = "reset"
from = ["rst_dsp_n", "rst_afe_n", "presetn"]
reason = "outside pins, each asserted at once and released through the two-flop reset synchronizer of its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["disp_line", "disp_frame"]
reason = "outside pins, each into a two-flop synchronizer of the hop scheduler"

# FRONT-END FIFOS
[[crossing]]
scheme = "synchroniser"
from = ["u_afe_rx.*wr_gray*", "u_afe_rx.*rd_gray*"]
reason = "Gray pointer of a front-end FIFO, each bit into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_afe_rx.*entry*"]
reason = "FIFO words, read only once the synchronized Gray write pointer shows them written"

[[crossing]]
scheme = "synchroniser"
from = ["u_afe_rx.flush_req*", "u_afe_rx.ack*", "u_afe_rx.closed*"]
reason = "request, acknowledge and write-side state of the FIFO flush handshake, each into a two-flop synchronizer"

# REGISTER HANDSHAKES
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.u_cfg_handshake.req*", "u_apb_regs.u_cfg_handshake.ack*", "u_apb_regs.u_acc_handshake.req*", "u_apb_regs.u_acc_handshake.ack*"]
reason = "request and acknowledge of a register handshake, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.snapshot*", "u_apb_regs.snapshot_mask*", "u_apb_regs.acc_op*", "u_apb_regs.acc_cmd*", "u_apb_regs.resp_data*", "u_apb_regs.resp_error*"]
reason = "held data of a request/acknowledge handshake, stable from before the request until after the acknowledge; the line mask travels in the configuration snapshot"

[[crossing]]
scheme = "synchroniser"
from = ["u_clk_rst.u_dsp_rst.held_n*", "u_clk_rst.u_apb_rst.held_n*"]
reason = "synchronized reset of one domain, seen by the other side of the register handshakes through a two-flop synchronizer"

[power]
workload = "test=workload"
