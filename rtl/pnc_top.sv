// Display-noise canceller for 64 pen-receive lines.
module pnc_top
  import pnc_pkg::*;
(
  // CLOCKS AND RESETS
  input  logic                    clk_dsp,
  input  logic                    clk_afe,
  input  logic                    pclk,
  input  logic                    scan_clk,
  input  logic                    rst_dsp_n,
  input  logic                    rst_afe_n,
  input  logic                    presetn,

  // FRONT END
  input  logic [SMP_W-1:0]        afe_s0_data,
  input  logic [LINE_W-1:0]       afe_s0_line,
  input  logic                    afe_s0_valid,
  input  logic [SMP_W-1:0]        afe_s1_data,
  input  logic [LINE_W-1:0]       afe_s1_line,
  input  logic                    afe_s1_valid,
  input  logic [SMP_W-1:0]        afe_s2_data,
  input  logic [LINE_W-1:0]       afe_s2_line,
  input  logic                    afe_s2_valid,
  input  logic [SMP_W-1:0]        afe_s3_data,
  input  logic [LINE_W-1:0]       afe_s3_line,
  input  logic                    afe_s3_valid,
  input  logic [2*REF_W-1:0]      afe_ref_data,
  input  logic                    afe_ref_valid,

  // REPORT STREAM
  output logic [31:0]             rpt_data,
  output logic                    rpt_valid,
  output logic                    rpt_last,
  input  logic                    rpt_ready,

  // APB
  input  logic [11:0]             apb_paddr,
  input  logic                    apb_psel,
  input  logic                    apb_penable,
  input  logic                    apb_pwrite,
  input  logic [31:0]             apb_pwdata,
  output logic [31:0]             apb_prdata,
  output logic                    apb_pready,
  output logic                    apb_pslverr,

  // DISPLAY STROBES
  input  logic                    disp_line,
  input  logic                    disp_frame,

  // SCAN
  input  logic                    scan_en,
  input  logic                    scan_mode,
  input  logic [SCAN_CHAINS-1:0]  scan_in,
  output logic [SCAN_CHAINS-1:0]  scan_out
);

  // CLOCKS AND RESETS
  logic clk_dsp_root;
  logic clk_afe_root;
  logic pclk_root;
  logic rst_dsp_sync_n;
  logic rst_afe_sync_n;
  logic presetn_sync_n;

  pnc_clk_rst u_clk_rst (
    .clk_dsp        (clk_dsp),
    .clk_afe        (clk_afe),
    .pclk           (pclk),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .rst_dsp_n      (rst_dsp_n),
    .rst_afe_n      (rst_afe_n),
    .presetn        (presetn),
    .clk_dsp_root   (clk_dsp_root),
    .clk_afe_root   (clk_afe_root),
    .pclk_root      (pclk_root),
    .rst_dsp_sync_n (rst_dsp_sync_n),
    .rst_afe_sync_n (rst_afe_sync_n),
    .presetn_sync_n (presetn_sync_n)
  );

  // CONFIGURATION AND COMMANDS
  logic              cfg_adapt_en;
  logic              cfg_pen_en;
  logic              cfg_rpt_en;
  logic [3:0]        cfg_mu_shift;
  logic [23:0]       cfg_eps;
  logic [1:0]        cfg_sym_sel;
  logic [7:0]        cfg_hop_seq;
  logic [11:0]       cfg_hop_line;
  logic [11:0]       cfg_gap_limit;
  logic [15:0]       cfg_pinc0;
  logic [15:0]       cfg_pinc1;
  logic [15:0]       cfg_pinc2;
  logic [15:0]       cfg_pinc3;
  logic [24:0]       cfg_thresh;
  logic [63:0]       cfg_line_mask;
  logic              cmd_clear;
  logic              cmd_one_hop;
  logic [HOP_W-1:0]  cmd_hop;
  logic              clear_busy;
  logic [HOP_W-1:0]  cur_hop;

  // COUNTER EVENTS
  logic inc_sets;
  logic inc_overrun;
  logic inc_discard;
  logic inc_clear_drop;
  logic inc_frame_drop;
  logic inc_trunc;

  // FRONT END
  logic [PARTS-1:0]              smp_valid;
  logic [PARTS-1:0][LINE_W-1:0]  smp_line;
  logic [PARTS-1:0][SMP_W-1:0]   smp_data;
  logic                          set_begin;
  logic [2*REF_W-1:0]            ref_word;
  logic                          set_done;
  logic                          gap;
  logic                          fill_full;
  logic                          clear_block;

  pnc_afe_rx u_afe_rx (
    .clk_afe       (clk_afe_root),
    .rst_afe_n     (rst_afe_sync_n),
    .afe_s0_data   (afe_s0_data),
    .afe_s0_line   (afe_s0_line),
    .afe_s0_valid  (afe_s0_valid),
    .afe_s1_data   (afe_s1_data),
    .afe_s1_line   (afe_s1_line),
    .afe_s1_valid  (afe_s1_valid),
    .afe_s2_data   (afe_s2_data),
    .afe_s2_line   (afe_s2_line),
    .afe_s2_valid  (afe_s2_valid),
    .afe_s3_data   (afe_s3_data),
    .afe_s3_line   (afe_s3_line),
    .afe_s3_valid  (afe_s3_valid),
    .afe_ref_data  (afe_ref_data),
    .afe_ref_valid (afe_ref_valid),
    .clk           (clk_dsp_root),
    .rst_n         (rst_dsp_sync_n),
    .fill_full     (fill_full),
    .clear_block   (clear_block),
    .clear_drop    (inc_clear_drop),
    .smp_valid     (smp_valid),
    .smp_line      (smp_line),
    .smp_data      (smp_data),
    .set_begin     (set_begin),
    .ref_word      (ref_word),
    .set_done      (set_done),
    .inc_overrun   (inc_overrun),
    .inc_discard   (inc_discard),
    .gap           (gap)
  );

  // REFERENCE HISTORY, HOPS AND CARRIER
  logic                     frame_pulse;
  logic [REF_W-1:0]         ref_x;
  logic [GX_W-1:0]          ref_gx;
  logic [4:0]               ref_tap;
  logic [HOP_W-1:0]         ref_hop;
  logic                     ref_update_en;
  logic                     ref_start;
  logic                     ref_symbol_end;
  logic                     ref_clear;
  logic [2:0]               ref_clear_sel;
  logic signed [CAR_W-1:0]  car_cos;
  logic signed [CAR_W-1:0]  car_sin;
  logic [HOP_W-1:0]         sym_hop;
  logic                     set_pen_en;
  logic [1:0]               set_sym_sel;

  pnc_ref_hist u_ref_hist (
    .clk            (clk_dsp_root),
    .rst_n          (rst_dsp_sync_n),
    .set_begin      (set_begin),
    .ref_word       (ref_word),
    .set_done       (set_done),
    .gap            (gap),
    .fill_full      (fill_full),
    .clear_block    (clear_block),
    .cfg_adapt_en   (cfg_adapt_en),
    .cfg_pen_en     (cfg_pen_en),
    .cfg_mu_shift   (cfg_mu_shift),
    .cfg_eps        (cfg_eps),
    .cfg_gap_limit  (cfg_gap_limit),
    .cfg_sym_sel    (cfg_sym_sel),
    .cfg_hop_seq    (cfg_hop_seq),
    .cfg_hop_line   (cfg_hop_line),
    .cfg_pinc0      (cfg_pinc0),
    .cfg_pinc1      (cfg_pinc1),
    .cfg_pinc2      (cfg_pinc2),
    .cfg_pinc3      (cfg_pinc3),
    .cmd_clear      (cmd_clear),
    .cmd_one_hop    (cmd_one_hop),
    .cmd_hop        (cmd_hop),
    .clear_busy     (clear_busy),
    .cur_hop        (cur_hop),
    .inc_sets       (inc_sets),
    .inc_clear_drop (inc_clear_drop),
    .disp_line      (disp_line),
    .disp_frame     (disp_frame),
    .frame_pulse    (frame_pulse),
    .ref_x          (ref_x),
    .ref_gx         (ref_gx),
    .ref_tap        (ref_tap),
    .ref_hop        (ref_hop),
    .ref_update_en  (ref_update_en),
    .ref_start      (ref_start),
    .ref_symbol_end (ref_symbol_end),
    .ref_clear      (ref_clear),
    .ref_clear_sel  (ref_clear_sel),
    .car_cos        (car_cos),
    .car_sin        (car_sin),
    .sym_hop        (sym_hop),
    .set_pen_en     (set_pen_en),
    .set_sym_sel    (set_sym_sel)
  );

  // PARTITION INTERFACE
  logic [PARTS-1:0]              part_smp_valid;
  logic [PARTS-1:0][LINE_W-1:0]  part_smp_line;
  logic [PARTS-1:0][SMP_W-1:0]   part_smp_data;
  logic [PARTS-1:0]              part_smp_set_done;
  logic [REF_W-1:0]              part_ref_x;
  logic [GX_W-1:0]               part_ref_gx;
  logic [4:0]                    part_ref_tap;
  logic [HOP_W-1:0]              part_ref_hop;
  logic                          part_ref_update_en;
  logic [PARTS-1:0]              part_ref_start;
  logic [PARTS-1:0]              part_ref_symbol_end;
  logic [PARTS-1:0]              part_ref_clear;
  logic [PARTS-1:0][2:0]         part_ref_clear_sel;
  logic [PARTS-1:0][CAR_W-1:0]   part_car_cos;
  logic [PARTS-1:0][CAR_W-1:0]   part_car_sin;
  logic [PARTS-1:0]              part_cfg_pen_en;
  logic [PARTS-1:0][1:0]         part_cfg_sym_sel;
  logic [PARTS-1:0]              part_dem_valid;
  logic [PARTS-1:0][LINE_W-1:0]  part_dem_line;
  logic [PARTS-1:0][DEM_W-1:0]   part_dem_i;
  logic [PARTS-1:0][DEM_W-1:0]   part_dem_q;
  logic [PARTS-1:0]              dem_valid;
  logic [PARTS-1:0][LINE_W-1:0]  dem_line;
  logic [PARTS-1:0][DEM_W-1:0]   dem_i;
  logic [PARTS-1:0][DEM_W-1:0]   dem_q;

  pnc_smp_dist u_smp_dist (
    .clk                 (clk_dsp_root),
    .rst_n               (rst_dsp_sync_n),
    .smp_valid           (smp_valid),
    .smp_line            (smp_line),
    .smp_data            (smp_data),
    .set_done            (set_done),
    .ref_x               (ref_x),
    .ref_gx              (ref_gx),
    .ref_tap             (ref_tap),
    .ref_hop             (ref_hop),
    .ref_update_en       (ref_update_en),
    .ref_start           (ref_start),
    .ref_symbol_end      (ref_symbol_end),
    .ref_clear           (ref_clear),
    .ref_clear_sel       (ref_clear_sel),
    .car_cos             (car_cos),
    .car_sin             (car_sin),
    .set_pen_en          (set_pen_en),
    .set_sym_sel         (set_sym_sel),
    .part_smp_valid      (part_smp_valid),
    .part_smp_line       (part_smp_line),
    .part_smp_data       (part_smp_data),
    .part_smp_set_done   (part_smp_set_done),
    .part_ref_x          (part_ref_x),
    .part_ref_gx         (part_ref_gx),
    .part_ref_tap        (part_ref_tap),
    .part_ref_hop        (part_ref_hop),
    .part_ref_update_en  (part_ref_update_en),
    .part_ref_start      (part_ref_start),
    .part_ref_symbol_end (part_ref_symbol_end),
    .part_ref_clear      (part_ref_clear),
    .part_ref_clear_sel  (part_ref_clear_sel),
    .part_car_cos        (part_car_cos),
    .part_car_sin        (part_car_sin),
    .part_cfg_pen_en     (part_cfg_pen_en),
    .part_cfg_sym_sel    (part_cfg_sym_sel),
    .part_dem_valid      (part_dem_valid),
    .part_dem_line       (part_dem_line),
    .part_dem_i          (part_dem_i),
    .part_dem_q          (part_dem_q),
    .dem_valid           (dem_valid),
    .dem_line            (dem_line),
    .dem_i               (dem_i),
    .dem_q               (dem_q)
  );

  // PARTITIONS
  pnc_part u_part0 (
    .clk            (clk_dsp_root),
    .rst_n          (rst_dsp_sync_n),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[0*PART_CHAINS +: PART_CHAINS]),
    .scan_out       (scan_out[0*PART_CHAINS +: PART_CHAINS]),
    .smp_valid      (part_smp_valid[0]),
    .smp_line       (part_smp_line[0]),
    .smp_data       (part_smp_data[0]),
    .smp_set_done   (part_smp_set_done[0]),
    .ref_x          (part_ref_x),
    .ref_gx         (part_ref_gx),
    .ref_tap        (part_ref_tap),
    .ref_hop        (part_ref_hop),
    .ref_update_en  (part_ref_update_en),
    .ref_start      (part_ref_start[0]),
    .ref_symbol_end (part_ref_symbol_end[0]),
    .ref_clear      (part_ref_clear[0]),
    .ref_clear_sel  (part_ref_clear_sel[0]),
    .car_cos        (part_car_cos[0]),
    .car_sin        (part_car_sin[0]),
    .cfg_pen_en     (part_cfg_pen_en[0]),
    .cfg_sym_sel    (part_cfg_sym_sel[0]),
    .dem_valid      (part_dem_valid[0]),
    .dem_line       (part_dem_line[0]),
    .dem_i          (part_dem_i[0]),
    .dem_q          (part_dem_q[0])
  );

  pnc_part u_part1 (
    .clk            (clk_dsp_root),
    .rst_n          (rst_dsp_sync_n),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[1*PART_CHAINS +: PART_CHAINS]),
    .scan_out       (scan_out[1*PART_CHAINS +: PART_CHAINS]),
    .smp_valid      (part_smp_valid[1]),
    .smp_line       (part_smp_line[1]),
    .smp_data       (part_smp_data[1]),
    .smp_set_done   (part_smp_set_done[1]),
    .ref_x          (part_ref_x),
    .ref_gx         (part_ref_gx),
    .ref_tap        (part_ref_tap),
    .ref_hop        (part_ref_hop),
    .ref_update_en  (part_ref_update_en),
    .ref_start      (part_ref_start[1]),
    .ref_symbol_end (part_ref_symbol_end[1]),
    .ref_clear      (part_ref_clear[1]),
    .ref_clear_sel  (part_ref_clear_sel[1]),
    .car_cos        (part_car_cos[1]),
    .car_sin        (part_car_sin[1]),
    .cfg_pen_en     (part_cfg_pen_en[1]),
    .cfg_sym_sel    (part_cfg_sym_sel[1]),
    .dem_valid      (part_dem_valid[1]),
    .dem_line       (part_dem_line[1]),
    .dem_i          (part_dem_i[1]),
    .dem_q          (part_dem_q[1])
  );

  pnc_part u_part2 (
    .clk            (clk_dsp_root),
    .rst_n          (rst_dsp_sync_n),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[2*PART_CHAINS +: PART_CHAINS]),
    .scan_out       (scan_out[2*PART_CHAINS +: PART_CHAINS]),
    .smp_valid      (part_smp_valid[2]),
    .smp_line       (part_smp_line[2]),
    .smp_data       (part_smp_data[2]),
    .smp_set_done   (part_smp_set_done[2]),
    .ref_x          (part_ref_x),
    .ref_gx         (part_ref_gx),
    .ref_tap        (part_ref_tap),
    .ref_hop        (part_ref_hop),
    .ref_update_en  (part_ref_update_en),
    .ref_start      (part_ref_start[2]),
    .ref_symbol_end (part_ref_symbol_end[2]),
    .ref_clear      (part_ref_clear[2]),
    .ref_clear_sel  (part_ref_clear_sel[2]),
    .car_cos        (part_car_cos[2]),
    .car_sin        (part_car_sin[2]),
    .cfg_pen_en     (part_cfg_pen_en[2]),
    .cfg_sym_sel    (part_cfg_sym_sel[2]),
    .dem_valid      (part_dem_valid[2]),
    .dem_line       (part_dem_line[2]),
    .dem_i          (part_dem_i[2]),
    .dem_q          (part_dem_q[2])
  );

  pnc_part u_part3 (
    .clk            (clk_dsp_root),
    .rst_n          (rst_dsp_sync_n),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[3*PART_CHAINS +: PART_CHAINS]),
    .scan_out       (scan_out[3*PART_CHAINS +: PART_CHAINS]),
    .smp_valid      (part_smp_valid[3]),
    .smp_line       (part_smp_line[3]),
    .smp_data       (part_smp_data[3]),
    .smp_set_done   (part_smp_set_done[3]),
    .ref_x          (part_ref_x),
    .ref_gx         (part_ref_gx),
    .ref_tap        (part_ref_tap),
    .ref_hop        (part_ref_hop),
    .ref_update_en  (part_ref_update_en),
    .ref_start      (part_ref_start[3]),
    .ref_symbol_end (part_ref_symbol_end[3]),
    .ref_clear      (part_ref_clear[3]),
    .ref_clear_sel  (part_ref_clear_sel[3]),
    .car_cos        (part_car_cos[3]),
    .car_sin        (part_car_sin[3]),
    .cfg_pen_en     (part_cfg_pen_en[3]),
    .cfg_sym_sel    (part_cfg_sym_sel[3]),
    .dem_valid      (part_dem_valid[3]),
    .dem_line       (part_dem_line[3]),
    .dem_i          (part_dem_i[3]),
    .dem_q          (part_dem_q[3])
  );

  // POSITION AND REPORTS
  logic                     pos_dem_valid [PARTS];
  logic [LINE_W-1:0]        pos_dem_line [PARTS];
  logic signed [DEM_W-1:0]  pos_dem_i [PARTS];
  logic signed [DEM_W-1:0]  pos_dem_q [PARTS];
  logic                     rpt_wr;
  logic [31:0]              rpt_word;

  for (genvar part = 0; part < PARTS; part++) begin : gen_dem
    assign pos_dem_valid[part] = dem_valid[part];
    assign pos_dem_line[part] = dem_line[part];
    assign pos_dem_i[part] = dem_i[part];
    assign pos_dem_q[part] = dem_q[part];
  end

  pnc_pos u_pos (
    .clk        (clk_dsp_root),
    .rst_n      (rst_dsp_sync_n),
    .dem_valid  (pos_dem_valid),
    .dem_line   (pos_dem_line),
    .dem_i      (pos_dem_i),
    .dem_q      (pos_dem_q),
    .sym_hop    (sym_hop),
    .cfg_thresh (cfg_thresh),
    .cfg_rpt_en (cfg_rpt_en),
    .cfg_line_mask (cfg_line_mask),
    .rpt_wr     (rpt_wr),
    .rpt_word   (rpt_word)
  );

  pnc_rpt_buf u_rpt_buf (
    .clk            (clk_dsp_root),
    .rst_n          (rst_dsp_sync_n),
    .frame_pulse    (frame_pulse),
    .rpt_wr         (rpt_wr),
    .rpt_word       (rpt_word),
    .rpt_data       (rpt_data),
    .rpt_valid      (rpt_valid),
    .rpt_last       (rpt_last),
    .rpt_ready      (rpt_ready),
    .inc_frame_drop (inc_frame_drop),
    .inc_trunc      (inc_trunc)
  );

  // REGISTERS
  pnc_apb_regs u_apb_regs (
    .pclk           (pclk_root),
    .presetn_sync_n (presetn_sync_n),
    .apb_paddr      (apb_paddr),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .clk            (clk_dsp_root),
    .rst_n          (rst_dsp_sync_n),
    .cfg_adapt_en   (cfg_adapt_en),
    .cfg_pen_en     (cfg_pen_en),
    .cfg_rpt_en     (cfg_rpt_en),
    .cfg_mu_shift   (cfg_mu_shift),
    .cfg_eps        (cfg_eps),
    .cfg_sym_sel    (cfg_sym_sel),
    .cfg_hop_seq    (cfg_hop_seq),
    .cfg_hop_line   (cfg_hop_line),
    .cfg_gap_limit  (cfg_gap_limit),
    .cfg_pinc0      (cfg_pinc0),
    .cfg_pinc1      (cfg_pinc1),
    .cfg_pinc2      (cfg_pinc2),
    .cfg_pinc3      (cfg_pinc3),
    .cfg_thresh     (cfg_thresh),
    .cfg_line_mask  (cfg_line_mask),
    .cmd_clear      (cmd_clear),
    .cmd_one_hop    (cmd_one_hop),
    .cmd_hop        (cmd_hop),
    .clear_busy     (clear_busy),
    .cur_hop        (cur_hop),
    .inc_sets       (inc_sets),
    .inc_overrun    (inc_overrun),
    .inc_discard    (inc_discard),
    .inc_frame_drop (inc_frame_drop),
    .inc_trunc      (inc_trunc)
  );

  // SCAN
  // The chains of the top are stitched in the flow
  assign scan_out[SCAN_CHAINS-1:PARTS*PART_CHAINS] = '0;

endmodule
