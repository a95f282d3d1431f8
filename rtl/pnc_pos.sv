// Peak line, interpolated position and downlink bit of each pen symbol.
module pnc_pos
  import pnc_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // DEMODULATED LINES
  input  logic                    dem_valid [PARTS],
  input  logic [LINE_W-1:0]       dem_line [PARTS],
  input  logic signed [DEM_W-1:0] dem_i [PARTS],
  input  logic signed [DEM_W-1:0] dem_q [PARTS],

  // SYMBOL AND CONFIGURATION
  input  logic [HOP_W-1:0]        sym_hop,
  input  logic [24:0]             cfg_thresh,
  input  logic                    cfg_rpt_en,
  input  logic [63:0]             cfg_line_mask,   // a set bit takes line L out of the search

  // REPORT WRITE
  output logic                    rpt_wr,
  output logic [31:0]             rpt_word
);

  localparam int MAG_W = DEM_W + 1;           // |I| + |Q|
  localparam int NUM_W = MAG_W + 7;           // 128 |mR - mL|
  localparam int LAST_LINE = LINES_PER_PART - 1;

  typedef enum logic [2:0] {
    POS_IDLE,
    POS_SCAN,
    POS_NEIGHBOURS,
    POS_DIFFERENCE,
    POS_DIVIDE,
    POS_WAIT,
    POS_POSITION,
    POS_WRITE
  } pos_state_t;

  // MAGNITUDE PIPELINE

  logic [PARTS-1:0][DEM_W-1:0]       abs_i;
  logic [PARTS-1:0][DEM_W-1:0]       abs_q;
  logic [PARTS-1:0]                  abs_valid;
  logic [PARTS-1:0][LINE_W-1:0]      abs_line;
  logic [PARTS-1:0]                  abs_negative;
  logic [PARTS-1:0][MAG_W-1:0]       mag;
  logic [PARTS-1:0]                  mag_valid;
  logic [PARTS-1:0][LINE_W-1:0]      mag_line;
  logic [PARTS-1:0]                  mag_negative;

  // LINE MASK OF THE SYMBOL
  // Taken whole as line 0 enters the magnitude pipeline, so that a copy that
  // lands while the symbol's lines arrive leaves the symbol on one mask.
  logic [63:0]                       symbol_mask;
  logic [PARTS-1:0]                  abs_masked;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_mask <= '0;
    end else if (dem_valid[0] && (dem_line[0] == '0)) begin
      symbol_mask <= cfg_line_mask;
    end
  end

  always_comb begin
    for (int k = 0; k < PARTS; k++) begin
      abs_masked[k] = symbol_mask[{2'(k), abs_line[k]}];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < PARTS; k++) begin
        abs_i[k] <= '0;
        abs_q[k] <= '0;
        abs_valid[k] <= 1'b0;
        abs_line[k] <= '0;
        abs_negative[k] <= 1'b0;
        mag[k] <= '0;
        mag_valid[k] <= 1'b0;
        mag_line[k] <= '0;
        mag_negative[k] <= 1'b0;
      end
    end else begin
      for (int k = 0; k < PARTS; k++) begin
        abs_valid[k] <= dem_valid[k];
        mag_valid[k] <= abs_valid[k];
        if (dem_valid[k]) begin
          abs_i[k] <= dem_i[k][DEM_W-1] ? -dem_i[k] : dem_i[k];
          abs_q[k] <= dem_q[k][DEM_W-1] ? -dem_q[k] : dem_q[k];
          abs_line[k] <= dem_line[k];
          abs_negative[k] <= dem_i[k][DEM_W-1];
        end
        if (abs_valid[k]) begin
          mag[k] <= abs_masked[k] ? '0 : MAG_W'(abs_i[k]) + MAG_W'(abs_q[k]);
          mag_line[k] <= abs_line[k];
          mag_negative[k] <= abs_negative[k];
        end
      end
    end
  end

  // PEAK OF EACH PARTITION
  // Lines of one partition arrive in order, so the left neighbour of a new
  // peak is the previous line and its right neighbour is the next one.

  logic [PARTS-1:0][MAG_W-1:0]       previous_mag;
  logic [PARTS-1:0][MAG_W-1:0]       first_mag;     // line 0, right neighbour across the boundary
  logic [PARTS-1:0][MAG_W-1:0]       last_mag;      // line 15, left neighbour across the boundary
  logic [PARTS-1:0][MAG_W-1:0]       peak_mag;
  logic [PARTS-1:0][LINE_W-1:0]      peak_line;
  logic [PARTS-1:0]                  peak_negative;
  logic [PARTS-1:0][MAG_W-1:0]       left_mag;
  logic [PARTS-1:0][MAG_W-1:0]       right_mag;
  logic [PARTS-1:0]                  right_pending;
  logic                              symbol_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < PARTS; k++) begin
        previous_mag[k] <= '0;
        first_mag[k] <= '0;
        last_mag[k] <= '0;
        peak_mag[k] <= '0;
        peak_line[k] <= '0;
        peak_negative[k] <= 1'b0;
        left_mag[k] <= '0;
        right_mag[k] <= '0;
        right_pending[k] <= 1'b0;
      end
    end else begin
      for (int k = 0; k < PARTS; k++) begin
        if (mag_valid[k]) begin
          previous_mag[k] <= mag[k];
          if (mag_line[k] == '0) begin
            first_mag[k] <= mag[k];
          end
          if (mag_line[k] == LINE_W'(LAST_LINE)) begin
            last_mag[k] <= mag[k];
          end
          if ((mag_line[k] == '0) || (mag[k] > peak_mag[k])) begin
            peak_mag[k] <= mag[k];
            peak_line[k] <= mag_line[k];
            peak_negative[k] <= mag_negative[k];
            left_mag[k] <= (mag_line[k] == '0) ? '0 : previous_mag[k];
            right_pending[k] <= 1'b1;
          end else if (right_pending[k]) begin
            right_mag[k] <= mag[k];
            right_pending[k] <= 1'b0;
          end
        end
      end
    end
  end

  // The partitions send each line in the same cycle, so partition 0 marks the end
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_done <= 1'b0;
    end else begin
      symbol_done <= mag_valid[0] && (mag_line[0] == LINE_W'(LAST_LINE));
    end
  end

  // PEAK OF ALL LINES

  pos_state_t            state;
  logic [1:0]            scan_part;
  logic [1:0]            best_part;
  logic [MAG_W-1:0]      best_mag;
  logic [5:0]            pk;                // global line of the peak
  logic                  pk_negative;
  logic [MAG_W-1:0]      pk_mag;
  logic [MAG_W-1:0]      mag_left;
  logic [MAG_W-1:0]      mag_right;
  logic [MAG_W-1:0]      mag_low;
  logic signed [MAG_W:0] mag_delta;
  logic [MAG_W-1:0]      den;
  logic [NUM_W-1:0]      num;
  logic                  num_negative;
  logic                  div_start;
  logic                  div_done;
  logic [NUM_W-1:0]      quotient;
  logic [13:0]           position;
  logic [LINE_W-1:0]     best_line;
  logic                  at_first_line;
  logic                  at_last_line;
  logic signed [15:0]    frac;
  logic signed [15:0]    position_raw;
  logic [13:0]           magnitude;
  logic                  div_busy;
  logic [NUM_W-6:0]      unused_bits;
  logic [5:0]            best_global;      // global line of the peak, before it is registered
  logic                  left_masked;
  logic                  right_masked;
  logic [MAG_W-1:0]      near_left;
  logic [MAG_W-1:0]      near_right;

  assign best_line = peak_line[best_part];
  assign at_first_line = (best_line == '0);
  assign at_last_line = (best_line == LINE_W'(LAST_LINE));

  // A masked neighbour takes the other neighbour's value, so frac is 0
  // toward it; masked lines already read 0, as do lines off the edge.
  assign best_global = {best_part, best_line};
  assign left_masked = (best_global != 6'd0) && symbol_mask[best_global - 6'd1];
  assign right_masked = (best_global != 6'd63) && symbol_mask[best_global + 6'd1];

  always_comb begin
    if (!at_first_line) begin
      near_left = left_mag[best_part];
    end else if (best_part == '0) begin
      near_left = '0;
    end else begin
      near_left = last_mag[best_part - 2'd1];
    end
    if (!at_last_line) begin
      near_right = right_mag[best_part];
    end else if (best_part == 2'(PARTS - 1)) begin
      near_right = '0;
    end else begin
      near_right = first_mag[best_part + 2'd1];
    end
  end

  // |num| is at most 128 den, so the quotient fits in its low 8 bits
  assign unused_bits = {div_busy, quotient[NUM_W-1:8], position_raw[15:14]};
  assign frac = num_negative ? -$signed({8'd0, quotient[7:0]}) : $signed({8'd0, quotient[7:0]});

  // 256 pk + frac lies in 0 to 16256 because mL is 0 at line 0, so the
  // specified clamp never acts and is not built
  assign position_raw = $signed({2'b00, pk, 8'd0}) + frac;
  assign magnitude = pk_mag[MAG_W-1] ? 14'h3FFF : pk_mag[MAG_W-2:10];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= POS_IDLE;
      scan_part <= '0;
      best_part <= '0;
      best_mag <= '0;
      pk <= '0;
      pk_negative <= 1'b0;
      pk_mag <= '0;
      mag_left <= '0;
      mag_right <= '0;
      mag_low <= '0;
      mag_delta <= '0;
      den <= '0;
      num <= '0;
      num_negative <= 1'b0;
      div_start <= 1'b0;
      position <= '0;
      rpt_wr <= 1'b0;
      rpt_word <= '0;
    end else begin
      div_start <= 1'b0;
      rpt_wr <= 1'b0;
      case (state)
        POS_IDLE: begin
          scan_part <= '0;
          if (symbol_done) begin
            state <= POS_SCAN;
          end
        end

        // Strict comparison in line order keeps the lowest line on a tie
        POS_SCAN: begin
          if ((scan_part == '0) || (peak_mag[scan_part] > best_mag)) begin
            best_mag <= peak_mag[scan_part];
            best_part <= scan_part;
          end
          scan_part <= scan_part + 2'd1;
          if (scan_part == 2'(PARTS - 1)) begin
            state <= POS_NEIGHBOURS;
          end
        end

        POS_NEIGHBOURS: begin
          pk <= {best_part, best_line};
          pk_mag <= best_mag;
          pk_negative <= peak_negative[best_part];
          mag_left <= left_masked ? near_right : near_left;
          mag_right <= right_masked ? near_left : near_right;
          state <= POS_DIFFERENCE;
        end

        POS_DIFFERENCE: begin
          mag_low <= (mag_left < mag_right) ? mag_left : mag_right;
          mag_delta <= $signed({1'b0, mag_right}) - $signed({1'b0, mag_left});
          state <= POS_DIVIDE;
        end

        // den is 0 only when both neighbours equal the peak. num is then 0
        // too, and dividing it by 1 gives the frac of 0 that is specified.
        POS_DIVIDE: begin
          den <= (pk_mag == mag_low) ? MAG_W'(1) : pk_mag - mag_low;
          num_negative <= mag_delta[MAG_W];
          num <= {mag_delta[MAG_W] ? MAG_W'(-mag_delta) : MAG_W'(mag_delta), 7'd0};
          div_start <= 1'b1;
          state <= POS_WAIT;
        end

        POS_WAIT: begin
          if (div_done) begin
            state <= POS_POSITION;
          end
        end

        POS_POSITION: begin
          position <= position_raw[13:0];
          state <= POS_WRITE;
        end

        default: begin
          rpt_wr <= cfg_rpt_en;
          rpt_word <= {pk_mag >= cfg_thresh, pk_negative, sym_hop, position, magnitude};
          state <= POS_IDLE;
        end
      endcase
    end
  end

  // INTERPOLATION
  pnc_divider #(
    .NUM_W (NUM_W),
    .DEN_W (MAG_W)
  ) u_divider (
    .clk   (clk),
    .rst_n (rst_n),
    .start (div_start),
    .num   (num),
    .den   (den),
    .busy  (div_busy),
    .done  (div_done),
    .quo   (quotient)
  );

endmodule
