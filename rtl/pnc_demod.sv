// Carrier mixer, I and Q integrators and pen estimate of the partition's lines.
module pnc_demod
  import pnc_pkg::*;
#(
  localparam int DP_W = SMP_W + 1,
  localparam int RESIDUAL_W = ERR_W + 1
) (
  input  logic                                            clk,
  input  logic                                            rst_n,
  input  logic                                            scan_en,

  // SET EVENTS
  input  logic                                            err_done,
  input  logic                                            context_en,

  // SET CONTEXT
  input  logic [CAR_W-1:0]                                set_cos,
  input  logic [CAR_W-1:0]                                set_sin,
  input  logic                                            set_pen_en,
  input  logic [1:0]                                      set_sym_sel,
  input  logic                                            set_symbol_end,

  // LINE ERRORS AND SAMPLES
  input  logic [LINES_PER_PART-1:0][RESIDUAL_W-1:0]       line_err,
  input  logic                                            work_bank,
  input  logic [1:0][LINES_PER_PART-1:0][DP_W-1:0]        samples,
  output logic                                            dp_write,
  output logic [LINE_W-1:0]                               dp_line,
  output logic [DP_W-1:0]                                 dp_value,

  // DEMODULATED LINES
  output logic                                            dem_write,
  output logic [LINE_W-1:0]                               dem_line,
  output logic [DEM_W-1:0]                                dem_i,
  output logic [DEM_W-1:0]                                dem_q
);

  // A symbol has at most 256 sets and |res * cos| <= 4095 * 512, so the integrators
  // stay below 2^29 and the pen estimates below 2^15 without saturating
  localparam int INT_W = 30;
  localparam int EST_W = 16;
  localparam int PRODUCT_W = EST_W + CAR_W;
  localparam int DP_LAST = LINES_PER_PART;
  localparam int MIX_LAST = 2 * LINES_PER_PART + 2;

  // SWEEPS
  // The pen estimate sweep replaces every sample of the set by d - p, one line a cycle.
  // The mixing sweep takes two cycles a line: p is formed again from the estimates,
  // added back to the stored error to give the residual, and the residual is mixed.
  logic       dp_busy;
  logic [4:0] dp_step;
  logic       mix_busy;
  logic [5:0] mix_step;
  logic       dem_busy;
  logic [3:0] dem_step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dp_busy <= 1'b0;
      dp_step <= '0;
    end else if (context_en) begin
      dp_busy <= 1'b1;
      dp_step <= '0;
    end else if (dp_busy) begin
      dp_busy <= dp_step != 5'(DP_LAST);
      dp_step <= dp_step + 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mix_busy <= 1'b0;
      mix_step <= '0;
      dem_busy <= 1'b0;
      dem_step <= '0;
    end else begin
      if (err_done) begin
        mix_busy <= 1'b1;
        mix_step <= '0;
      end else if (mix_busy) begin
        mix_busy <= mix_step != 6'(MIX_LAST);
        mix_step <= mix_step + 1'b1;
      end

      if (mix_busy && mix_step == 6'(MIX_LAST)) begin
        dem_busy <= set_symbol_end;
        dem_step <= '0;
      end else if (dem_busy) begin
        dem_busy <= dem_step != '1;
        dem_step <= dem_step + 1'b1;
      end
    end
  end

  // MULTIPLIERS
  logic [LINES_PER_PART-1:0][EST_W-1:0] est_i;
  logic [LINES_PER_PART-1:0][EST_W-1:0] est_q;
  logic [LINE_W-1:0]                    est_line;
  logic                                 use_residual;
  logic signed [ERR_W-1:0]              residual_q;
  logic signed [EST_W-1:0]              operand_i;
  logic signed [EST_W-1:0]              operand_q;
  logic signed [PRODUCT_W-1:0]          product_cos;
  logic signed [PRODUCT_W-1:0]          product_sin;

  assign est_line = dp_busy ? dp_step[3:0] : mix_step[4:1];
  assign use_residual = mix_busy && mix_step[0];
  assign operand_i = use_residual ? EST_W'(residual_q) : $signed(est_i[est_line]);
  assign operand_q = use_residual ? EST_W'(residual_q) : $signed(est_q[est_line]);

  always_ff @(posedge clk) begin
    product_cos <= operand_i * $signed(set_cos);
    product_sin <= operand_q * $signed(set_sin);
  end

  // PEN ESTIMATE
  logic signed [PRODUCT_W+1:0] pen_sum;
  logic signed [PRODUCT_W-8:0] pen_scaled;
  logic signed [SMP_W-1:0]     pen;

  assign pen_sum = (PRODUCT_W+2)'(product_cos) + (PRODUCT_W+2)'(product_sin) + (PRODUCT_W+2)'(256);
  assign pen_scaled = (PRODUCT_W-7)'(pen_sum >>> 9);

  always_comb begin
    if (!set_pen_en) begin
      pen = '0;
    end else if (pen_scaled > (PRODUCT_W-7)'(2047)) begin
      pen = SMP_W'(2047);
    end else if (pen_scaled < (PRODUCT_W-7)'(-2048)) begin
      pen = SMP_W'(-2048);
    end else begin
      pen = SMP_W'(pen_scaled);
    end
  end

  // SAMPLE MINUS PEN ESTIMATE
  logic [LINE_W-1:0] dp_target;

  assign dp_target = LINE_W'(dp_step - 1'b1);
  // The write is registered, so that the sample buffer's write decode gets a cycle of its own. Each line is
  // read once and written once, so the later write meets no read of the same entry.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dp_write <= 1'b0;
    end else begin
      dp_write <= dp_busy && dp_step != '0;
    end
  end

  always_ff @(posedge clk) begin
    dp_line <= dp_target;
    dp_value <= DP_W'($signed(samples[work_bank][dp_target]) - pen);
  end

  // RESIDUAL
  logic [LINE_W-1:0] residual_line;

  assign residual_line = mix_step[4:1];

  // The line's error is picked in the first cycle of its two and added to p in the second, so that the wires
  // from the lanes have a cycle without the adder. The errors stand for the whole sweep.
  logic signed [RESIDUAL_W-1:0] err_pick;

  always_ff @(posedge clk) begin
    if (mix_busy && !mix_step[0]) begin
      err_pick <= $signed(line_err[residual_line]);
    end
  end

  always_ff @(posedge clk) begin
    if (use_residual) begin
      residual_q <= ERR_W'(err_pick + RESIDUAL_W'(pen));
    end
  end

  // INTEGRATORS
  logic                  integrate;
  logic [LINE_W-1:0]     integrate_line;
  logic [LINE_W-1:0]     access_line;
  logic [LINES_PER_PART-1:0][INT_W-1:0] sum_i;
  logic [LINES_PER_PART-1:0][INT_W-1:0] sum_q;
  logic signed [INT_W-1:0] sum_i_now;
  logic signed [INT_W-1:0] sum_q_now;
  logic signed [INT_W-1:0] sum_i_added;
  logic signed [INT_W-1:0] sum_q_added;
  logic [INT_W-1:0]        sum_i_next;
  logic [INT_W-1:0]        sum_q_next;
  logic [3:0]              dem_shift;

  assign integrate = mix_busy && !mix_step[0] && mix_step >= 6'd4;
  assign integrate_line = LINE_W'(mix_step[5:1] - 5'd2);
  assign access_line = dem_busy ? dem_step : integrate_line;
  assign sum_i_now = $signed(sum_i[access_line]);
  assign sum_q_now = $signed(sum_q[access_line]);
  assign sum_i_added = sum_i_now + INT_W'(product_cos);
  assign sum_q_added = sum_q_now + INT_W'(product_sin);
  assign sum_i_next = dem_busy ? '0 : sum_i_added;
  assign sum_q_next = dem_busy ? '0 : sum_q_added;

  for (genvar line = 0; line < LINES_PER_PART; line++) begin : g_line
    logic             sum_clk;
    logic             est_clk;
    logic [INT_W-1:0] line_i;
    logic [INT_W-1:0] line_q;
    logic [EST_W-1:0] line_est_i;
    logic [EST_W-1:0] line_est_q;

    // Both gates also run while rst_n is low. A reset that is already low at
    // power-up has no falling edge, and the registers behind a stopped gate
    // would otherwise keep their power-up value in simulation.
    pnc_clk_gate u_sum_gate (
      .clk     (clk),
      .enable  (((integrate || dem_busy) && access_line == LINE_W'(line)) || !rst_n),
      .test_en (scan_en),
      .gclk    (sum_clk)
    );

    always_ff @(posedge sum_clk or negedge rst_n) begin
      if (!rst_n) begin
        line_i <= '0;
        line_q <= '0;
      end else begin
        line_i <= sum_i_next;
        line_q <= sum_q_next;
      end
    end

    assign sum_i[line] = line_i;
    assign sum_q[line] = line_q;

    pnc_clk_gate u_est_gate (
      .clk     (clk),
      .enable  ((dem_busy && dem_step == LINE_W'(line)) || !rst_n),
      .test_en (scan_en),
      .gclk    (est_clk)
    );

    always_ff @(posedge est_clk or negedge rst_n) begin
      if (!rst_n) begin
        line_est_i <= '0;
        line_est_q <= '0;
      end else begin
        line_est_i <= EST_W'(sum_i_now >>> (dem_shift + 8));
        line_est_q <= EST_W'(sum_q_now >>> (dem_shift + 8));
      end
    end

    assign est_i[line] = line_est_i;
    assign est_q[line] = line_est_q;
  end

  // SYMBOL OUTPUT
  always_comb begin
    case (set_sym_sel)
      2'd0:    dem_shift = 4'd6;
      2'd1:    dem_shift = 4'd7;
      default: dem_shift = 4'd8;
    endcase
  end

  assign dem_write = dem_busy;
  assign dem_line = dem_step;
  assign dem_i = DEM_W'(sum_i_now >>> dem_shift);
  assign dem_q = DEM_W'(sum_q_now >>> dem_shift);

  // ASSERTIONS
  context_outside_mixing: assert property (@(posedge clk) disable iff (!rst_n)
    context_en |-> !(mix_busy || dem_busy));

  mixing_outside_pen_sweep: assert property (@(posedge clk) disable iff (!rst_n)
    err_done |-> !(dp_busy || mix_busy || dem_busy));

endmodule
