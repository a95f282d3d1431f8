// One partition: sixteen sense lines, their lanes and the demodulator.
module pnc_part
  import pnc_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  // SCAN
  input  logic                     scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                     scan_mode,
  input  logic [PART_CHAINS-1:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [PART_CHAINS-1:0]   scan_out,

  // SAMPLES
  input  logic                     smp_valid,
  input  logic [LINE_W-1:0]        smp_line,
  input  logic [SMP_W-1:0]         smp_data,
  input  logic                     smp_set_done,

  // REFERENCE BROADCAST
  input  logic [REF_W-1:0]         ref_x,
  input  logic [GX_W-1:0]          ref_gx,
  input  logic [4:0]               ref_tap,
  input  logic [HOP_W-1:0]         ref_hop,
  input  logic                     ref_update_en,
  input  logic                     ref_start,
  input  logic                     ref_symbol_end,
  input  logic                     ref_clear,
  input  logic [2:0]               ref_clear_sel,

  // CARRIER
  input  logic signed [CAR_W-1:0]  car_cos,
  input  logic signed [CAR_W-1:0]  car_sin,

  // CONFIGURATION
  input  logic                     cfg_pen_en,
  input  logic [1:0]               cfg_sym_sel,

  // DEMODULATED LINES
  output logic                     dem_valid,
  output logic [LINE_W-1:0]        dem_line,
  output logic signed [DEM_W-1:0]  dem_i,
  output logic signed [DEM_W-1:0]  dem_q
);

  localparam int LINE_BITS = $clog2(LINES_PER_LANE);
  localparam int DP_W = SMP_W + 1;
  localparam int RESIDUAL_W = ERR_W + 1;

  // Scan chains are stitched in the flow
  assign scan_out = '0;

  // INPUTS
  logic                                        capture_en;
  logic                                        context_en;
  logic                                        ref_start_q;
  logic                                        ref_clear_q;
  logic [2:0]                                  ref_clear_sel_q;
  logic [HOP_W-1:0]                            hop_q;
  logic [4:0]                                  tap_q;
  logic                                        update_en_q;
  logic [REF_W-1:0]                            filter_x_next;
  logic [GX_W-1:0]                             update_gx_next;
  logic                                        dp_write;
  logic [LINE_W-1:0]                           dp_line;
  logic [DP_W-1:0]                             dp_value;
  logic                                        work_bank;
  logic [1:0][LINES_PER_PART-1:0][DP_W-1:0]    samples;
  logic [CAR_W-1:0]                            set_cos;
  logic [CAR_W-1:0]                            set_sin;
  logic                                        set_pen_en;
  logic [1:0]                                  set_sym_sel;
  logic                                        set_symbol_end;

  pnc_part_in u_in (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .smp_valid       (smp_valid),
    .smp_line        (smp_line),
    .smp_data        (smp_data),
    .smp_set_done    (smp_set_done),
    .ref_x           (ref_x),
    .ref_gx          (ref_gx),
    .ref_tap         (ref_tap),
    .ref_hop         (ref_hop),
    .ref_update_en   (ref_update_en),
    .ref_start       (ref_start),
    .ref_symbol_end  (ref_symbol_end),
    .ref_clear       (ref_clear),
    .ref_clear_sel   (ref_clear_sel),
    .car_cos         (car_cos),
    .car_sin         (car_sin),
    .cfg_pen_en      (cfg_pen_en),
    .cfg_sym_sel     (cfg_sym_sel),
    .capture_en      (capture_en),
    .context_en      (context_en),
    .ref_start_q     (ref_start_q),
    .ref_clear_q     (ref_clear_q),
    .ref_clear_sel_q (ref_clear_sel_q),
    .hop_q           (hop_q),
    .tap_q           (tap_q),
    .update_en_q     (update_en_q),
    .filter_x_next   (filter_x_next),
    .update_gx_next  (update_gx_next),
    .dp_write        (dp_write),
    .dp_line         (dp_line),
    .dp_value        (dp_value),
    .work_bank       (work_bank),
    .samples         (samples),
    .set_cos         (set_cos),
    .set_sin         (set_sin),
    .set_pen_en      (set_pen_en),
    .set_sym_sel     (set_sym_sel),
    .set_symbol_end  (set_symbol_end)
  );

  // SEQUENCER
  logic [TAP_ADDR_W-1:0]       rd_addr;
  logic [RAMS_PER_LANE-1:0]    rd_en;
  logic [TAP_ADDR_W-1:0]       wr_addr;
  logic [RAMS_PER_LANE-1:0]    wr_en;
  logic                        wr_zero;
  logic                        pipe_active;
  logic                        update_valid;
  logic [LINE_BITS-1:0]        update_line;
  logic                        update_first;
  logic                        acc_valid;
  logic [LINE_BITS-1:0]        acc_line;
  logic                        acc_first;
  logic                        acc_last;
  logic                        err_valid;
  logic [LINE_BITS-1:0]        err_line;
  logic                        err_bank;
  logic                        err_done;

  pnc_tap_seq u_seq (
    .clk             (clk),
    .rst_n           (rst_n),
    .ref_start_q     (ref_start_q),
    .hop_q           (hop_q),
    .tap_q           (tap_q),
    .update_en_q     (update_en_q),
    .work_bank       (work_bank),
    .ref_clear_q     (ref_clear_q),
    .ref_clear_sel_q (ref_clear_sel_q),
    .capture_en      (capture_en),
    .context_en      (context_en),
    .rd_addr         (rd_addr),
    .rd_en           (rd_en),
    .wr_addr         (wr_addr),
    .wr_en           (wr_en),
    .wr_zero         (wr_zero),
    .pipe_active     (pipe_active),
    .update_valid    (update_valid),
    .update_line     (update_line),
    .update_first    (update_first),
    .acc_valid       (acc_valid),
    .acc_line        (acc_line),
    .acc_first       (acc_first),
    .acc_last        (acc_last),
    .err_valid       (err_valid),
    .err_line        (err_line),
    .err_bank        (err_bank),
    .err_done        (err_done)
  );

  // LANES
  logic [LINES_PER_PART-1:0][RESIDUAL_W-1:0] line_err;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    localparam int FIRST = lane * LINES_PER_LANE;

    logic [1:0][LINES_PER_LANE-1:0][DP_W-1:0] lane_dp;

    for (genvar bank = 0; bank < 2; bank++) begin : g_bank
      assign lane_dp[bank] = samples[bank][FIRST +: LINES_PER_LANE];
    end

    pnc_lane u_lane (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .rd_addr       (rd_addr),
      .rd_en         (rd_en),
      .wr_addr       (wr_addr),
      .wr_en         (wr_en),
      .wr_zero       (wr_zero),
      .pipe_active   (pipe_active),
      .update_valid  (update_valid),
      .update_line   (update_line),
      .update_first  (update_first),
      .acc_valid     (acc_valid),
      .acc_line      (acc_line),
      .acc_first     (acc_first),
      .acc_last      (acc_last),
      .err_valid     (err_valid),
      .err_line      (err_line),
      .err_bank      (err_bank),
      .filter_x_next (filter_x_next),
      .update_gx_next(update_gx_next),
      .line_dp       (lane_dp),
      .line_err      (line_err[FIRST +: LINES_PER_LANE])
    );
  end

  // DEMODULATOR
  logic                 dem_write;
  logic [LINE_W-1:0]    dem_line_next;
  logic [DEM_W-1:0]     dem_i_next;
  logic [DEM_W-1:0]     dem_q_next;

  pnc_demod u_demod (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .err_done        (err_done),
    .context_en      (context_en),
    .set_cos         (set_cos),
    .set_sin         (set_sin),
    .set_pen_en      (set_pen_en),
    .set_sym_sel     (set_sym_sel),
    .set_symbol_end  (set_symbol_end),
    .line_err        (line_err),
    .work_bank       (work_bank),
    .samples         (samples),
    .dp_write        (dp_write),
    .dp_line         (dp_line),
    .dp_value        (dp_value),
    .dem_write       (dem_write),
    .dem_line        (dem_line_next),
    .dem_i           (dem_i_next),
    .dem_q           (dem_q_next)
  );

  // OUTPUTS
  pnc_part_out u_out (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .dem_write     (dem_write),
    .dem_line_next (dem_line_next),
    .dem_i_next    (dem_i_next),
    .dem_q_next    (dem_q_next),
    .dem_valid     (dem_valid),
    .dem_line      (dem_line),
    .dem_i         (dem_i),
    .dem_q         (dem_q)
  );

endmodule
