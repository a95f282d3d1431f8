{
  "top": "pnc_top",
  "files": ["rtl/pnc_pkg.sv", "rtl/pnc_afe_rx.sv", "rtl/pnc_apb_regs.sv", "rtl/pnc_async_fifo.sv", "rtl/pnc_clk_gate.sv", "rtl/pnc_clk_mux.sv", "rtl/pnc_clk_rst.sv", "rtl/pnc_demod.sv", "rtl/pnc_divider.sv", "rtl/pnc_handshake.sv", "rtl/pnc_hop_sched.sv", "rtl/pnc_lane.sv", "rtl/pnc_nco.sv", "rtl/pnc_part.sv", "rtl/pnc_part_in.sv", "rtl/pnc_part_out.sv", "rtl/pnc_pos.sv", "rtl/pnc_ref_hist.sv", "rtl/pnc_report_ram.sv", "rtl/pnc_rpt_buf.sv", "rtl/pnc_rst_sync.sv", "rtl/pnc_set_asm.sv", "rtl/pnc_set_ctrl.sv", "rtl/pnc_smp_dist.sv", "rtl/pnc_sync2.sv", "rtl/pnc_tap_ram.sv", "rtl/pnc_tap_seq.sv", "rtl/pnc_top.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk_dsp", "period_ns": 8, "target_ns": 8},
    {"port": "clk_afe", "period_ns": 32, "target_ns": 32},
    {"port": "pclk", "period_ns": 20, "target_ns": 20},
    {"port": "scan_clk", "period_ns": 20, "target_ns": 20}
  ],
  "reset": {"port": "rst_dsp_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_afe_n", "active": "low", "sync": false},
    {"port": "presetn", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "pnc_tb",
    "files": ["tb/pnc_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=hop", "+test=resets", "+test=clear", "+test=symbol", "+test=overrun", "+test=stall +overfull", "+test=afestop", "+test=rstmid", "+test=rstmin", "+test=cfgreset", "+test=stress"]
  },
  "spec": "doc/spec.rst",
  "model": "model/pnc_model.py",
  "macros": ["RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist", "pnc_part"],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": ["constraints/pnc_top.func.sdc"]
  },
  "goal": {"figure": "die_area_um2", "claimed": null},
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
