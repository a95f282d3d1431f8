// Canceller lane: adaptive filters of its lines, error path and tap update.
module pnc_lane
  import pnc_pkg::*;
#(
  localparam int LINE_BITS = $clog2(LINES_PER_LANE),
  localparam int DP_W = SMP_W + 1,
  localparam int RESIDUAL_W = ERR_W + 1
) (
  input  logic                                            clk,
  input  logic                                            rst_n,
  input  logic                                            scan_en,

  // TAP RAM PORTS
  input  logic [TAP_ADDR_W-1:0]                           rd_addr,
  input  logic [RAMS_PER_LANE-1:0]                        rd_en,
  input  logic [TAP_ADDR_W-1:0]                           wr_addr,
  input  logic [RAMS_PER_LANE-1:0]                        wr_en,
  input  logic                                            wr_zero,

  // STAGES
  input  logic                                            pipe_active,
  input  logic                                            update_valid,
  input  logic [LINE_BITS-1:0]                            update_line,
  input  logic                                            update_first,
  input  logic                                            acc_valid,
  input  logic [LINE_BITS-1:0]                            acc_line,
  input  logic                                            acc_first,
  input  logic                                            acc_last,
  input  logic                                            err_valid,
  input  logic [LINE_BITS-1:0]                            err_line,
  input  logic                                            err_bank,

  // OPERANDS
  input  logic [REF_W-1:0]                                filter_x_next,
  input  logic [GX_W-1:0]                                 update_gx_next,
  input  logic [1:0][LINES_PER_LANE-1:0][DP_W-1:0]        line_dp,

  // LINE ERRORS BEFORE CLAMPING
  output logic [LINES_PER_LANE-1:0][RESIDUAL_W-1:0]       line_err
);

  localparam int ACC_W = 33;
  localparam int FILTER_W = REF_W + 16;
  localparam int UPDATE_W = ERR_W + GX_W;
  localparam int SUM_W = TAP_W + 1;
  localparam logic signed [ACC_W-1:0] ROUNDING = ACC_W'(1 << 13);
  localparam logic signed [SUM_W-1:0] TAP_MAX = SUM_W'(33'sh0_7FFF_FFFF);
  localparam logic signed [SUM_W-1:0] TAP_MIN = -SUM_W'(33'sh0_8000_0000);

  // TAP RAMS
  logic [RAMS_PER_LANE-1:0][TAP_W-1:0] ram_data;
  logic [TAP_W-1:0]                    wr_data;

  for (genvar ram = 0; ram < RAMS_PER_LANE; ram++) begin : g_ram
    pnc_tap_ram u_ram (
      .clk     (clk),
      .wr_en   (wr_en[ram]),
      .wr_addr (wr_addr),
      .wr_data (wr_data),
      .rd_en   (rd_en[ram]),
      .rd_addr (rd_addr),
      .rd_data (ram_data[ram])
    );
  end

  // PIPELINE CLOCK
  logic pipe_clk;

  pnc_clk_gate u_pipe_gate (
    .clk     (clk),
    .enable  (pipe_active),
    .test_en (scan_en),
    .gclk    (pipe_clk)
  );

  // READ DATA
  // No logic stands between the macro output and these flops, because the access
  // takes most of the cycle
  logic [RAMS_PER_LANE-1:0][TAP_W-1:0] read_q;
  logic [TAP_W-1:0]                    tap_word;

  always_ff @(posedge pipe_clk) begin
    read_q <= ram_data;
  end

  if (RAMS_PER_LANE == 1) begin : g_one_ram
    assign tap_word = read_q[0];
  end else begin : g_ram_select
    logic [RAMS_PER_LANE-1:0] read_ram_access;
    logic [RAMS_PER_LANE-1:0] read_ram_data;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_ram_access <= '0;
        read_ram_data <= '0;
      end else begin
        read_ram_access <= rd_en;
        read_ram_data <= read_ram_access;
      end
    end

    always_comb begin
      tap_word = read_q[0];
      for (int ram = 1; ram < RAMS_PER_LANE; ram++) begin
        if (read_ram_data[ram]) begin
          tap_word = read_q[ram];
        end
      end
    end
  end

  // OPERAND REGISTERS
  logic [REF_W-1:0] filter_x;
  logic [GX_W-1:0]  update_gx;

  always_ff @(posedge clk) begin
    filter_x <= filter_x_next;
    update_gx <= update_gx_next;
  end

  // UPDATE PRODUCT
  logic signed [RESIDUAL_W-1:0] update_err_raw;
  logic signed [ERR_W-1:0]      update_err;
  logic signed [UPDATE_W-1:0]   update_q;

  assign update_err_raw = line_err[update_line];

  always_comb begin
    if (update_err_raw > RESIDUAL_W'(4095)) begin
      update_err = ERR_W'(4095);
    end else if (update_err_raw < RESIDUAL_W'(-4096)) begin
      update_err = ERR_W'(-4096);
    end else begin
      update_err = ERR_W'(update_err_raw);
    end
  end

  always_ff @(posedge pipe_clk) begin
    update_q <= update_err * $signed(update_gx);
  end

  // FILTER PRODUCT AND UPDATED TAP
  logic signed [FILTER_W-1:0] filter_q;
  logic signed [SUM_W-1:0]    sum_q;

  always_ff @(posedge pipe_clk) begin
    filter_q <= $signed(filter_x) * $signed(tap_word[TAP_W-1:TAP_W-16]);
    sum_q <= $signed(tap_word) + SUM_W'(update_q);
  end

  // WRITE DATA
  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_data <= '0;
    end else if (wr_zero) begin
      wr_data <= '0;
    end else if (sum_q > TAP_MAX) begin
      wr_data <= 32'h7FFF_FFFF;
    end else if (sum_q < TAP_MIN) begin
      wr_data <= 32'h8000_0000;
    end else begin
      wr_data <= TAP_W'(sum_q);
    end
  end

  // ACCUMULATORS
  // Each starts at 2^13, so that the error stage rounds y by taking bits alone
  logic [LINES_PER_LANE-1:0][ACC_W-1:0] acc;
  logic signed [ACC_W-1:0]              acc_base;
  logic signed [ACC_W-1:0]              acc_sum;

  assign acc_base = acc_first ? ROUNDING : $signed(acc[acc_line]);
  assign acc_sum = acc_base + ACC_W'(filter_q);

  for (genvar line = 0; line < LINES_PER_LANE; line++) begin : g_acc
    logic             acc_clk;
    logic [ACC_W-1:0] acc_line_q;

    pnc_clk_gate u_gate (
      .clk     (clk),
      .enable  (acc_valid && acc_line == LINE_BITS'(line)),
      .test_en (scan_en),
      .gclk    (acc_clk)
    );

    always_ff @(posedge acc_clk) begin
      acc_line_q <= acc_sum;
    end

    assign acc[line] = acc_line_q;
  end

  // ERROR
  // The stored error is d - p - y before clamping, so that the demodulator can
  // recover the residual d - y by adding p back
  logic signed [ACC_W-15:0]     acc_high;
  logic signed [SMP_W-1:0]      filter_y;
  logic signed [DP_W-1:0]       err_dp;
  logic signed [RESIDUAL_W-1:0] err_next;

  assign acc_high = $signed(acc[err_line][ACC_W-1:14]);
  assign err_dp = $signed(line_dp[err_bank][err_line]);

  always_comb begin
    if (acc_high > (ACC_W-14)'(2047)) begin
      filter_y = SMP_W'(2047);
    end else if (acc_high < (ACC_W-14)'(-2048)) begin
      filter_y = SMP_W'(-2048);
    end else begin
      filter_y = SMP_W'(acc_high);
    end
  end

  assign err_next = RESIDUAL_W'(err_dp) - RESIDUAL_W'(filter_y);

  for (genvar line = 0; line < LINES_PER_LANE; line++) begin : g_err
    logic                  err_clk;
    logic [RESIDUAL_W-1:0] err_q;

    pnc_clk_gate u_gate (
      .clk     (clk),
      .enable  (err_valid && err_line == LINE_BITS'(line)),
      .test_en (scan_en),
      .gclk    (err_clk)
    );

    always_ff @(posedge err_clk or negedge rst_n) begin
      if (!rst_n) begin
        err_q <= '0;
      end else begin
        err_q <= err_next;
      end
    end

    assign line_err[line] = err_q;
  end

  // ASSERTIONS
  // Every line's error must be written within 5 cycles of its last accumulate, and no
  // tap 0 update of the next set may read the error before it is written
  for (genvar line = 0; line < LINES_PER_LANE; line++) begin : g_loop_check
    logic       pending;
    logic [2:0] age;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pending <= 1'b0;
        age <= '0;
      end else if (acc_valid && acc_last && acc_line == LINE_BITS'(line)) begin
        pending <= 1'b1;
        age <= 3'd1;
      end else if (err_valid && err_line == LINE_BITS'(line)) begin
        pending <= 1'b0;
        age <= '0;
      end else if (pending && age != '1) begin
        age <= age + 1'b1;
      end
    end

    error_within_5_cycles: assert property (@(posedge clk) disable iff (!rst_n)
      pending |-> age <= 3'd5);

    tap0_update_after_error: assert property (@(posedge clk) disable iff (!rst_n)
      (update_valid && update_first && update_line == LINE_BITS'(line)) |-> !pending);
  end

endmodule
