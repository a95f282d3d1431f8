// Reference history, normalization gain and the tap-order broadcast to the lanes.
module pnc_ref_hist
  import pnc_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  // SET ASSEMBLY
  input  logic                     set_begin,
  input  logic [2*REF_W-1:0]       ref_word,
  input  logic                     set_done,
  input  logic                     gap,
  output logic                     fill_full,
  output logic                     clear_block,

  // CONFIGURATION
  input  logic                     cfg_adapt_en,
  input  logic                     cfg_pen_en,
  input  logic [3:0]               cfg_mu_shift,
  input  logic [23:0]              cfg_eps,
  input  logic [11:0]              cfg_gap_limit,
  input  logic [1:0]               cfg_sym_sel,
  input  logic [7:0]               cfg_hop_seq,
  input  logic [11:0]              cfg_hop_line,
  input  logic [15:0]              cfg_pinc0,
  input  logic [15:0]              cfg_pinc1,
  input  logic [15:0]              cfg_pinc2,
  input  logic [15:0]              cfg_pinc3,

  // COMMANDS AND STATUS
  input  logic                     cmd_clear,
  input  logic                     cmd_one_hop,
  input  logic [HOP_W-1:0]         cmd_hop,
  output logic                     clear_busy,
  output logic [HOP_W-1:0]         cur_hop,
  output logic                     inc_sets,
  output logic                     inc_clear_drop,   // a begun set dropped by a clear

  // DISPLAY STROBES
  input  logic                     disp_line,
  input  logic                     disp_frame,
  output logic                     frame_pulse,

  // BROADCAST
  output logic [REF_W-1:0]         ref_x,
  output logic [GX_W-1:0]          ref_gx,
  output logic [4:0]               ref_tap,
  output logic [HOP_W-1:0]         ref_hop,
  output logic                     ref_update_en,
  output logic                     ref_start,
  output logic                     ref_symbol_end,
  output logic                     ref_clear,
  output logic [2:0]               ref_clear_sel,

  // CARRIER AND SYMBOL
  output logic signed [CAR_W-1:0]  car_cos,
  output logic signed [CAR_W-1:0]  car_sin,
  output logic [HOP_W-1:0]         sym_hop,

  // SET CONFIGURATION
  output logic                     set_pen_en,
  output logic [1:0]               set_sym_sel
);

  localparam int CYCLE_W = $clog2(2 * SLOTS);
  localparam int HOLD_W = $clog2(HOLD);
  localparam int HIST = TAPS_PER_REF + 1;
  localparam int PRODUCT_W = GX_W + 1 + REF_W;
  localparam int SQUARE_W = 2 * REF_W - 1;
  localparam int POWER_W = 28;
  localparam int QUOTIENT_W = 33;
  localparam logic [QUOTIENT_W-1:0] GAIN_NUMERATOR = 33'h1_0000_0000;
  localparam logic signed [PRODUCT_W-1:0] GX_MAX = PRODUCT_W'(32767);
  localparam logic signed [PRODUCT_W-1:0] GX_MIN = -PRODUCT_W'(32768);

  logic                        set_take;
  logic [CYCLE_W-1:0]          set_cycle;
  logic                        set_trained;
  logic                        set_hop_valid;
  logic [HOP_W-1:0]            set_hop;
  logic                        set_new_hop;
  logic                        set_symbol_end;

  logic [2*REF_W-1:0]          word_pending;
  logic signed [REF_W-1:0]     source_hist [HIST];   // xs(n) to xs(n-16)
  logic signed [REF_W-1:0]     common_hist [HIST];   // xc(n) to xc(n-16)
  logic signed [REF_W-1:0]     current_ref [TAPS];   // r(n, k)
  logic signed [REF_W-1:0]     previous_ref [TAPS];  // r(n-1, k)

  logic                        divider_start;
  logic [POWER_W-1:0]          divider_den;
  logic                        divider_busy;
  logic                        divider_done;
  logic [QUOTIENT_W-1:0]       divider_quo;

  logic [GX_W-1:0]             gain_next;            // g(n)
  logic [GX_W-1:0]             gain;                 // g(n-1)
  logic [3:0]                  mu_shift;
  logic [23:0]                 eps;
  logic                        adapt_en;
  logic [15:0]                 pinc [HOPS];
  logic                        update_en;

  // SET CONTROL
  pnc_set_ctrl u_set_ctrl (
    .clk            (clk),
    .rst_n          (rst_n),
    .set_begin      (set_begin),
    .set_done       (set_done),
    .gap            (gap),
    .fill_full      (fill_full),
    .clear_block    (clear_block),
    .cfg_adapt_en   (1'b1),
    .cfg_gap_limit  (cfg_gap_limit),
    .cmd_clear      (cmd_clear),
    .cmd_one_hop    (cmd_one_hop),
    .cmd_hop        (cmd_hop),
    .clear_busy     (clear_busy),
    .inc_sets       (inc_sets),
    .inc_clear_drop (inc_clear_drop),
    .set_symbol_end (set_symbol_end),
    .set_take       (set_take),
    .set_cycle      (set_cycle),
    .set_trained    (set_trained),
    .ref_start      (ref_start),
    .ref_symbol_end (ref_symbol_end),
    .ref_clear      (ref_clear),
    .ref_clear_sel  (ref_clear_sel)
  );

  // HOP AND CARRIER
  pnc_hop_sched u_hop_sched (
    .clk            (clk),
    .rst_n          (rst_n),
    .disp_line      (disp_line),
    .disp_frame     (disp_frame),
    .frame_pulse    (frame_pulse),
    .cfg_hop_line   (cfg_hop_line),
    .cfg_hop_seq    (cfg_hop_seq),
    .cfg_sym_sel    (cfg_sym_sel),
    .set_take       (set_take),
    .set_hop        (set_hop),
    .set_new_hop    (set_new_hop),
    .set_symbol_end (set_symbol_end),
    .sym_hop        (sym_hop),
    .cur_hop        (cur_hop)
  );

  pnc_nco u_nco (
    .clk       (clk),
    .rst_n     (rst_n),
    .step      (set_hop_valid),
    .hop       (set_hop),
    .cfg_pinc0 (pinc[0]),
    .cfg_pinc1 (pinc[1]),
    .cfg_pinc2 (pinc[2]),
    .cfg_pinc3 (pinc[3]),
    .car_cos   (car_cos),
    .car_sin   (car_sin)
  );

  // HISTORY
  // The word is pushed when the lanes take the set, so dropped sets never enter.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_pending <= '0;
    end else if (set_begin) begin
      word_pending <= ref_word;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < HIST; i++) begin
        source_hist[i] <= '0;
        common_hist[i] <= '0;
      end
    end else if (set_take) begin
      source_hist[0] <= word_pending[REF_W-1:0];
      common_hist[0] <= word_pending[2*REF_W-1:REF_W];
      for (int i = 1; i < HIST; i++) begin
        source_hist[i] <= source_hist[i-1];
        common_hist[i] <= common_hist[i-1];
      end
    end
  end

  always_comb begin
    for (int k = 0; k < TAPS_PER_REF; k++) begin
      current_ref[k] = source_hist[k];
      current_ref[k+TAPS_PER_REF] = common_hist[k];
      previous_ref[k] = source_hist[k+1];
      previous_ref[k+TAPS_PER_REF] = common_hist[k+1];
    end
  end

  // SET PARAMETERS
  // Every configuration field that a set uses is taken in the cycle of set_take, as the hop scheduler takes
  // SYMBOL.LENGTH and HOP_SEQ, so a copy that lands during a set reaches only later sets. The set controller
  // samples its adapt enable one cycle earlier, so that input is held at 1 and ADAPT_EN joins the update
  // enable here.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gain_next <= '0;
      gain <= '0;
      mu_shift <= '0;
      eps <= '0;
      adapt_en <= 1'b0;
      set_pen_en <= 1'b0;
      set_sym_sel <= '0;
      for (int h = 0; h < HOPS; h++) begin
        pinc[h] <= '0;
      end
      set_hop_valid <= 1'b0;
      update_en <= 1'b0;
    end else begin
      set_hop_valid <= set_take;
      if (divider_done) begin
        gain_next <= (divider_quo[QUOTIENT_W-1:GX_W] != '0) ? '1 : divider_quo[GX_W-1:0];
      end
      if (set_take) begin
        gain <= gain_next;
        mu_shift <= cfg_mu_shift;
        eps <= cfg_eps;
        adapt_en <= cfg_adapt_en;
        set_pen_en <= cfg_pen_en;
        set_sym_sel <= cfg_sym_sel;
        pinc[0] <= cfg_pinc0;
        pinc[1] <= cfg_pinc1;
        pinc[2] <= cfg_pinc2;
        pinc[3] <= cfg_pinc3;
      end
      if (set_hop_valid) begin
        update_en <= adapt_en && set_trained && !set_new_hop;
      end
    end
  end

  // BROADCAST PIPELINE
  // Tap k is selected HOLD cycles apart and launched three cycles later, one
  // cycle after ref_start for tap 0. ref_start passes an interface register on
  // its way to the partitions and these values do not, so both arrive together.
  logic                        prep_strobe;
  logic [4:0]                  prep_tap;
  logic                        select_valid;
  logic [4:0]                  select_tap;
  logic signed [REF_W-1:0]     select_x;
  logic signed [REF_W-1:0]     select_previous;
  logic                        product_valid;
  logic [4:0]                  product_tap;
  logic signed [REF_W-1:0]     product_x;
  logic signed [PRODUCT_W-1:0] product;
  logic                        scaled_valid;
  logic [4:0]                  scaled_tap;
  logic signed [REF_W-1:0]     scaled_x;
  logic signed [GX_W-1:0]      scaled_gx;
  logic signed [PRODUCT_W-1:0] shifted;
  logic signed [GX_W-1:0]      saturated;

  assign prep_strobe = (set_cycle[HOLD_W-1:0] == HOLD_W'(1)) && (set_cycle < CYCLE_W'(SLOTS));
  assign prep_tap = set_cycle[HOLD_W+4:HOLD_W];

  assign shifted = product >>> mu_shift;

  always_comb begin
    if (shifted > GX_MAX) begin
      saturated = GX_MAX[GX_W-1:0];
    end else if (shifted < GX_MIN) begin
      saturated = GX_MIN[GX_W-1:0];
    end else begin
      saturated = shifted[GX_W-1:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
      product_valid <= 1'b0;
      scaled_valid <= 1'b0;
    end else begin
      select_valid <= prep_strobe;
      product_valid <= select_valid;
      scaled_valid <= product_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_tap <= '0;
      select_x <= '0;
      select_previous <= '0;
      product_tap <= '0;
      product_x <= '0;
      product <= '0;
      scaled_tap <= '0;
      scaled_x <= '0;
      scaled_gx <= '0;
    end else begin
      if (prep_strobe) begin
        select_tap <= prep_tap;
        select_x <= current_ref[prep_tap];
        select_previous <= previous_ref[prep_tap];
      end
      if (select_valid) begin
        product_tap <= select_tap;
        product_x <= select_x;
        product <= $signed({1'b0, gain}) * select_previous;
      end
      if (product_valid) begin
        scaled_tap <= product_tap;
        scaled_x <= product_x;
        scaled_gx <= saturated;
      end
    end
  end

  // BROADCAST REGISTERS
  // Single source for all sixteen lanes, timed as a multicycle path.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_x <= '0;
      ref_gx <= '0;
      ref_tap <= '0;
      ref_hop <= '0;
      ref_update_en <= 1'b0;
    end else if (scaled_valid) begin
      ref_x <= scaled_x;
      ref_gx <= scaled_gx;
      ref_tap <= scaled_tap;
      ref_hop <= set_hop;
      ref_update_en <= update_en;
    end
  end

  // POWER AND GAIN
  // P(n) is summed over r(n, k) one tap per cycle, then D(n) goes to the divider.
  // g(n) is ready about 70 cycles after the take, well before the next set.
  logic                        power_strobe;
  logic [4:0]                  power_index;
  logic                        power_selected;
  logic                        power_squared;
  logic                        power_last_selected;
  logic                        power_last_squared;
  logic                        power_ready;
  logic signed [REF_W-1:0]     power_x;
  logic [SQUARE_W-1:0]         power_square;
  logic [POWER_W-1:0]          power_sum;
  logic [POWER_W-1:0]          power_eps;

  assign power_strobe = (set_cycle >= CYCLE_W'(1)) && (set_cycle <= CYCLE_W'(TAPS));
  assign power_index = 5'(set_cycle - 1'b1);
  assign power_eps = power_sum + POWER_W'(eps);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      power_selected <= 1'b0;
      power_squared <= 1'b0;
      power_last_selected <= 1'b0;
      power_last_squared <= 1'b0;
      power_ready <= 1'b0;
      divider_start <= 1'b0;
    end else begin
      power_selected <= power_strobe;
      power_squared <= power_selected;
      power_last_selected <= power_strobe && (power_index == 5'(TAPS - 1));
      power_last_squared <= power_last_selected;
      power_ready <= power_last_squared;
      divider_start <= power_ready;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      power_x <= '0;
      power_square <= '0;
      power_sum <= '0;
      divider_den <= POWER_W'(1);
    end else begin
      if (power_strobe) begin
        power_x <= current_ref[power_index];
      end
      if (power_selected) begin
        power_square <= SQUARE_W'(power_x * power_x);
      end
      if (set_take) begin
        power_sum <= '0;
      end else if (power_squared) begin
        power_sum <= power_sum + POWER_W'(power_square);
      end
      if (power_ready) begin
        divider_den <= (power_eps == '0) ? POWER_W'(1) : power_eps;
      end
    end
  end

  pnc_divider #(
    .NUM_W (QUOTIENT_W),
    .DEN_W (POWER_W)
  ) u_divider (
    .clk   (clk),
    .rst_n (rst_n),
    .start (divider_start),
    .num   (GAIN_NUMERATOR),
    .den   (divider_den),
    .busy  (divider_busy),
    .done  (divider_done),
    .quo   (divider_quo)
  );

  // ASSERTIONS
  // Each broadcast value may change only in the first cycle of its hold, which
  // is the proof behind the multicycle constraint on these five ports.
  // Checking begins the cycle after reset. Its enable is a 4-bit code, so that a gate-level run that starts
  // from all ones or from random register values does not check before its first reset.
  localparam logic [3:0] CHECKING = 4'b0101;
  logic [3:0]                  check_state;
  logic                        checking;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_state <= '0;
    end else if (check_state == '0) begin
      check_state <= CHECKING;
    end
  end

  assign checking = check_state == CHECKING;

  logic [CYCLE_W-1:0]          since_start;
  logic                        hold_boundary;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      since_start <= '1;
    end else begin
      if (ref_start) begin
        since_start <= CYCLE_W'(1);
      end else if (since_start != '1) begin
        since_start <= since_start + 1'b1;
      end
    end
  end

  assign hold_boundary = (since_start[HOLD_W-1:0] == HOLD_W'(1))
                      && (since_start <= CYCLE_W'(SLOTS - HOLD + 1));

  assert property (@(posedge clk) disable iff (!checking) $changed(ref_x) |-> hold_boundary);
  assert property (@(posedge clk) disable iff (!checking) $changed(ref_gx) |-> hold_boundary);
  assert property (@(posedge clk) disable iff (!checking) $changed(ref_tap) |-> hold_boundary);
  assert property (@(posedge clk) disable iff (!checking) $changed(ref_hop) |-> hold_boundary);
  assert property (@(posedge clk) disable iff (!checking) $changed(ref_update_en) |-> hold_boundary);

  assert property (@(posedge clk) disable iff (!checking) $changed(car_cos) |-> ref_start);
  assert property (@(posedge clk) disable iff (!checking) $changed(car_sin) |-> ref_start);
  assert property (@(posedge clk) disable iff (!checking) set_take |-> !divider_busy);

endmodule
