{
  "top": "pnc_part",
  "files": ["rtl/pnc_pkg.sv", "rtl/pnc_clk_gate.sv", "rtl/pnc_demod.sv", "rtl/pnc_lane.sv", "rtl/pnc_part.sv", "rtl/pnc_part_in.sv", "rtl/pnc_part_out.sv", "rtl/pnc_tap_ram.sv", "rtl/pnc_tap_seq.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 8, "target_ns": 8}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "pnc_tb",
    "files": ["rtl/pnc_afe_rx.sv", "rtl/pnc_apb_regs.sv", "rtl/pnc_async_fifo.sv", "rtl/pnc_clk_mux.sv", "rtl/pnc_clk_rst.sv", "rtl/pnc_divider.sv", "rtl/pnc_handshake.sv", "rtl/pnc_hop_sched.sv", "rtl/pnc_nco.sv", "rtl/pnc_pos.sv", "rtl/pnc_ref_hist.sv", "rtl/pnc_report_ram.sv", "rtl/pnc_rpt_buf.sv", "rtl/pnc_rst_sync.sv", "rtl/pnc_set_asm.sv", "rtl/pnc_set_ctrl.sv", "rtl/pnc_smp_dist.sv", "rtl/pnc_sync2.sv", "rtl/pnc_top.sv", "tb/pnc_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "instance": "dut.u_part0",
    "plusargs": ["+test=workload", "+test=hop", "+test=resets", "+test=clear", "+test=symbol", "+test=overrun", "+test=stall", "+test=afestop", "+test=rstmid", "+test=rstmin", "+test=cfgreset", "+test=stress"]
  },
  "spec": "doc/spec.rst",
  "model": "model/pnc_model.py",
  "macros": ["RM_IHPSG13_2P_512x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": ["constraints/pnc_part.func.sdc"]
  },
  "goal": {"figure": "core_area_um2", "claimed": null},
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
