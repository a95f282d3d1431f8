// APB registers in pclk, with the configuration copy and counters in clk_dsp.
module pnc_apb_regs
  import pnc_pkg::*;
(
  // APB
  input  logic        pclk,
  input  logic        presetn_sync_n,
  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // CLK_DSP SIDE
  input  logic        clk,
  input  logic        rst_n,

  // CONFIGURATION COPY
  output logic        cfg_adapt_en,
  output logic        cfg_pen_en,
  output logic        cfg_rpt_en,
  output logic [3:0]  cfg_mu_shift,
  output logic [23:0] cfg_eps,
  output logic [1:0]  cfg_sym_sel,
  output logic [7:0]  cfg_hop_seq,
  output logic [11:0] cfg_hop_line,
  output logic [11:0] cfg_gap_limit,
  output logic [15:0] cfg_pinc0,
  output logic [15:0] cfg_pinc1,
  output logic [15:0] cfg_pinc2,
  output logic [15:0] cfg_pinc3,
  output logic [24:0] cfg_thresh,
  output logic [63:0] cfg_line_mask,  // a set bit takes its line out of the position search

  // COMMAND AND STATUS
  output logic        cmd_clear,
  output logic        cmd_one_hop,
  output logic [1:0]  cmd_hop,
  input  logic        clear_busy,
  input  logic [1:0]  cur_hop,

  // COUNTER EVENTS
  input  logic        inc_sets,
  input  logic        inc_overrun,
  input  logic        inc_discard,
  input  logic        inc_frame_drop,
  input  logic        inc_trunc
);

  typedef struct packed {
    logic        adapt_en;
    logic        pen_en;
    logic        rpt_en;
    logic [3:0]  mu_shift;
    logic [23:0] eps;
    logic [1:0]  sym_sel;
    logic [7:0]  hop_seq;
    logic [11:0] hop_line;
    logic [11:0] gap_limit;
    logic [15:0] pinc0;
    logic [15:0] pinc1;
    logic [15:0] pinc2;
    logic [15:0] pinc3;
    logic [24:0] thresh;
  } config_t;

  localparam config_t CONFIG_RESET = '{
    adapt_en:  1'b1,
    pen_en:    1'b1,
    rpt_en:    1'b1,
    mu_shift:  4'd6,
    eps:       24'h000400,
    sym_sel:   2'd0,
    hop_seq:   8'hE4,
    hop_line:  12'h000,
    gap_limit: 12'h200,
    pinc0:     16'h2000,
    pinc1:     16'h2800,
    pinc2:     16'h3000,
    pinc3:     16'h3800,
    thresh:    25'h0001000
  };

  localparam logic [31:0] ID_VALUE = 32'h504E4302;

  // Word addresses
  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_CTRL = 10'h001;
  localparam logic [9:0] ADDR_MU_SHIFT = 10'h002;
  localparam logic [9:0] ADDR_EPS = 10'h003;
  localparam logic [9:0] ADDR_SYMBOL = 10'h004;
  localparam logic [9:0] ADDR_HOP_SEQ = 10'h005;
  localparam logic [9:0] ADDR_HOP_LINE = 10'h006;
  localparam logic [9:0] ADDR_GAP_LIMIT = 10'h007;
  localparam logic [9:0] ADDR_PINC0 = 10'h008;
  localparam logic [9:0] ADDR_PINC1 = 10'h009;
  localparam logic [9:0] ADDR_PINC2 = 10'h00A;
  localparam logic [9:0] ADDR_PINC3 = 10'h00B;
  localparam logic [9:0] ADDR_THRESH = 10'h00C;
  localparam logic [9:0] ADDR_LINE_MASK0 = 10'h00D;
  localparam logic [9:0] ADDR_LINE_MASK1 = 10'h00E;
  localparam logic [9:0] ADDR_CMD = 10'h010;
  localparam logic [9:0] ADDR_STATUS = 10'h011;
  localparam logic [9:0] ADDR_TRUNCATIONS = 10'h016;

  // Operations carried to clk_dsp, numbered by word address from CMD
  localparam logic [2:0] OP_CMD = 3'd0;
  localparam logic [2:0] OP_STATUS = 3'd1;
  localparam logic [2:0] OP_SETS = 3'd2;
  localparam logic [2:0] OP_OVERRUNS = 3'd3;
  localparam logic [2:0] OP_DISCARDS = 3'd4;
  localparam logic [2:0] OP_FRAME_DROPS = 3'd5;
  localparam logic [2:0] OP_TRUNCATIONS = 3'd6;

  typedef enum logic [1:0] {
    APB_IDLE,
    APB_START,
    APB_WAIT
  } apb_state_t;

  // PCLK DOMAIN

  config_t     live;
  config_t     snapshot;        // held while the configuration request is up
  logic        cfg_dirty;
  logic        dsp_up;          // clk_dsp out of reset, as seen in pclk
  apb_state_t  apb_state;
  logic [2:0]  acc_op;          // held while the access request is up
  logic [3:0]  acc_cmd;
  logic [9:0]  word;
  logic        access;
  logic        write;
  logic        mapped;
  logic        config_write;
  logic        dsp_access;
  logic [31:0] local_rdata;
  logic        cfg_idle;
  logic        cfg_start;
  logic        cfg_done;
  logic        acc_idle;
  logic        acc_start;
  logic        acc_done;
  logic [9:0]  unused_bits;

  // Line mask: separate registers beside the configuration struct, so that
  // no register of the struct changes its name or bits
  logic [63:0] line_mask;
  logic [63:0] snapshot_mask;   // held with the snapshot
  logic        mask_write;

  // clk_dsp side, read in pclk only after the acknowledge
  logic [31:0] resp_data;
  logic        resp_error;

  pnc_sync2 #(.RESET_VALUE(1'b1)) u_dsp_up_sync (
    .clk   (pclk),
    .rst_n (presetn_sync_n),
    .d     (rst_n),
    .q     (dsp_up)
  );

  // Address bits [1:0] are ignored; the upper data bits reach only the line mask
  assign unused_bits = {apb_paddr[1:0], 7'd0, cfg_done};

  // Access decode
  assign word = apb_paddr[11:2];
  assign write = apb_pwrite;
  assign access = apb_psel && apb_penable && !apb_pready && (apb_state == APB_IDLE);

  always_comb begin
    mapped = 1'b1;
    local_rdata = '0;
    case (word)
      ADDR_ID:        local_rdata = ID_VALUE;
      ADDR_CTRL:      local_rdata = {29'd0, live.rpt_en, live.pen_en, live.adapt_en};
      ADDR_MU_SHIFT:  local_rdata = {28'd0, live.mu_shift};
      ADDR_EPS:       local_rdata = {8'd0, live.eps};
      ADDR_SYMBOL:    local_rdata = {30'd0, live.sym_sel};
      ADDR_HOP_SEQ:   local_rdata = {24'd0, live.hop_seq};
      ADDR_HOP_LINE:  local_rdata = {20'd0, live.hop_line};
      ADDR_GAP_LIMIT: local_rdata = {20'd0, live.gap_limit};
      ADDR_PINC0:     local_rdata = {16'd0, live.pinc0};
      ADDR_PINC1:     local_rdata = {16'd0, live.pinc1};
      ADDR_PINC2:     local_rdata = {16'd0, live.pinc2};
      ADDR_PINC3:     local_rdata = {16'd0, live.pinc3};
      ADDR_THRESH:    local_rdata = {7'd0, live.thresh};
      ADDR_LINE_MASK0: local_rdata = line_mask[31:0];
      ADDR_LINE_MASK1: local_rdata = line_mask[63:32];
      default:        mapped = (word >= ADDR_CMD) && (word <= ADDR_TRUNCATIONS);
    endcase
  end

  assign config_write = access && write && (word >= ADDR_CTRL) && (word <= ADDR_THRESH);
  assign mask_write = access && write && ((word == ADDR_LINE_MASK0) || (word == ADDR_LINE_MASK1));

  // Writes of CMD and reads of STATUS and the counters cross to clk_dsp
  assign dsp_access = write ? (word == ADDR_CMD) : ((word >= ADDR_STATUS) && (word <= ADDR_TRUNCATIONS));

  // Configuration registers
  always_ff @(posedge pclk or negedge presetn_sync_n) begin
    if (!presetn_sync_n) begin
      live <= CONFIG_RESET;
    end else if (config_write) begin
      case (word)
        ADDR_CTRL: begin
          live.adapt_en <= apb_pwdata[0];
          live.pen_en <= apb_pwdata[1];
          live.rpt_en <= apb_pwdata[2];
        end
        ADDR_MU_SHIFT:  live.mu_shift <= apb_pwdata[3:0];
        ADDR_EPS:       live.eps <= apb_pwdata[23:0];
        ADDR_SYMBOL:    live.sym_sel <= apb_pwdata[1:0];
        ADDR_HOP_SEQ:   live.hop_seq <= apb_pwdata[7:0];
        ADDR_HOP_LINE:  live.hop_line <= apb_pwdata[11:0];
        ADDR_GAP_LIMIT: live.gap_limit <= apb_pwdata[11:0];
        ADDR_PINC0:     live.pinc0 <= apb_pwdata[15:0];
        ADDR_PINC1:     live.pinc1 <= apb_pwdata[15:0];
        ADDR_PINC2:     live.pinc2 <= apb_pwdata[15:0];
        ADDR_PINC3:     live.pinc3 <= apb_pwdata[15:0];
        default:        live.thresh <= apb_pwdata[24:0];
      endcase
    end
  end

  // Line mask registers
  always_ff @(posedge pclk or negedge presetn_sync_n) begin
    if (!presetn_sync_n) begin
      line_mask <= '0;
    end else if (mask_write) begin
      if (word == ADDR_LINE_MASK0) begin
        line_mask[31:0] <= apb_pwdata;
      end else begin
        line_mask[63:32] <= apb_pwdata;
      end
    end
  end

  // APB state machine
  always_ff @(posedge pclk or negedge presetn_sync_n) begin
    if (!presetn_sync_n) begin
      apb_state <= APB_IDLE;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else begin
      apb_pready <= 1'b0;
      case (apb_state)
        APB_IDLE: begin
          if (access && dsp_access && dsp_up) begin
            apb_state <= APB_START;
          end else if (access) begin
            apb_pready <= 1'b1;
            apb_pslverr <= !mapped || dsp_access;
            apb_prdata <= write ? 32'd0 : local_rdata;
          end
        end
        APB_START: begin
          if (!dsp_up) begin
            apb_state <= APB_IDLE;
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
            apb_prdata <= '0;
          end else if (acc_idle) begin
            apb_state <= APB_WAIT;
          end
        end
        default: begin
          if (!dsp_up) begin
            apb_state <= APB_IDLE;
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
            apb_prdata <= '0;
          end else if (acc_done) begin
            apb_state <= APB_IDLE;
            apb_pready <= 1'b1;
            apb_pslverr <= resp_error;
            apb_prdata <= resp_data;
          end
        end
      endcase
    end
  end

  // Access held for clk_dsp, never reset so that a reset cannot tear it
  always_ff @(posedge pclk) begin
    if (access && dsp_access) begin
      acc_op <= word[2:0];
      acc_cmd <= {apb_pwdata[5:4], apb_pwdata[1:0]};
    end
  end

  // Configuration transfer requests
  always_ff @(posedge pclk or negedge presetn_sync_n) begin
    if (!presetn_sync_n) begin
      cfg_dirty <= 1'b1;
    end else if (config_write || mask_write || !dsp_up) begin
      cfg_dirty <= 1'b1;
    end else if (cfg_start && cfg_idle) begin
      cfg_dirty <= 1'b0;
    end
  end

  // Snapshot, never reset so that a reset cannot tear it
  always_ff @(posedge pclk) begin
    if (cfg_start && cfg_idle) begin
      snapshot <= live;
    end
  end

  always_ff @(posedge pclk) begin
    if (cfg_start && cfg_idle) begin
      snapshot_mask <= line_mask;
    end
  end

  assign cfg_start = cfg_dirty && dsp_up;
  assign acc_start = (apb_state == APB_START) && dsp_up;

  // CROSSINGS

  logic pclk_up;                // pclk out of reset, as seen in clk_dsp
  logic cfg_take;
  logic acc_take;

  pnc_sync2 #(.RESET_VALUE(1'b0)) u_pclk_up_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (presetn_sync_n),
    .q     (pclk_up)
  );

  pnc_handshake u_cfg_handshake (
    .src_clk   (pclk),
    .src_rst_n (presetn_sync_n),
    .src_start (cfg_start),
    .src_flush (!dsp_up),
    .src_idle  (cfg_idle),
    .src_done  (cfg_done),
    .dst_clk   (clk),
    .dst_rst_n (rst_n),
    .dst_flush (!pclk_up),
    .dst_take  (cfg_take)
  );

  pnc_handshake u_acc_handshake (
    .src_clk   (pclk),
    .src_rst_n (presetn_sync_n),
    .src_start (acc_start),
    .src_flush (!dsp_up),
    .src_idle  (acc_idle),
    .src_done  (acc_done),
    .dst_clk   (clk),
    .dst_rst_n (rst_n),
    .dst_flush (!pclk_up),
    .dst_take  (acc_take)
  );

  // CLK_DSP DOMAIN

  config_t     copy;
  logic [63:0] copy_mask;
  logic [2:0]  dsp_op;          // request captured at the take
  logic [3:0]  dsp_cmd;
  logic        dsp_answer;
  logic [31:0] sets;
  logic [31:0] overruns;
  logic [31:0] discards;
  logic [31:0] frame_drops;
  logic [31:0] truncations;
  logic [31:0] read_data;

  // Configuration copy
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copy <= CONFIG_RESET;
    end else if (cfg_take) begin
      copy <= snapshot;
    end
  end

  // Line mask copy, taken with the configuration copy as one set
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_mask <= '0;
    end else if (cfg_take) begin
      copy_mask <= snapshot_mask;
    end
  end

  assign cfg_adapt_en = copy.adapt_en;
  assign cfg_pen_en = copy.pen_en;
  assign cfg_rpt_en = copy.rpt_en;
  assign cfg_mu_shift = copy.mu_shift;
  assign cfg_eps = copy.eps;
  assign cfg_sym_sel = copy.sym_sel;
  assign cfg_hop_seq = copy.hop_seq;
  assign cfg_hop_line = copy.hop_line;
  assign cfg_gap_limit = copy.gap_limit;
  assign cfg_pinc0 = copy.pinc0;
  assign cfg_pinc1 = copy.pinc1;
  assign cfg_pinc2 = copy.pinc2;
  assign cfg_pinc3 = copy.pinc3;
  assign cfg_thresh = copy.thresh;
  assign cfg_line_mask = copy_mask;

  // Counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sets <= '0;
      overruns <= '0;
      discards <= '0;
      frame_drops <= '0;
      truncations <= '0;
    end else begin
      if (inc_sets) begin
        sets <= sets + 32'd1;
      end
      if (inc_overrun && (overruns != '1)) begin
        overruns <= overruns + 32'd1;
      end
      if (inc_discard && (discards != '1)) begin
        discards <= discards + 32'd1;
      end
      if (inc_frame_drop && (frame_drops != '1)) begin
        frame_drops <= frame_drops + 32'd1;
      end
      if (inc_trunc && (truncations != '1)) begin
        truncations <= truncations + 32'd1;
      end
    end
  end

  always_comb begin
    case (dsp_op)
      OP_STATUS:      read_data = {29'd0, cur_hop, clear_busy};
      OP_SETS:        read_data = sets;
      OP_OVERRUNS:    read_data = overruns;
      OP_DISCARDS:    read_data = discards;
      OP_FRAME_DROPS: read_data = frame_drops;
      OP_TRUNCATIONS: read_data = truncations;
      default:        read_data = '0;
    endcase
  end

  // Request capture
  always_ff @(posedge clk) begin
    if (acc_take) begin
      dsp_op <= acc_op;
      dsp_cmd <= acc_cmd;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dsp_answer <= 1'b0;
    end else begin
      dsp_answer <= acc_take;
    end
  end

  // Tap clear command
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_clear <= 1'b0;
      cmd_one_hop <= 1'b0;
      cmd_hop <= '0;
    end else begin
      cmd_clear <= 1'b0;
      if (dsp_answer && (dsp_op == OP_CMD) && !clear_busy && dsp_cmd[0]) begin
        cmd_clear <= 1'b1;
        cmd_one_hop <= dsp_cmd[1];
        cmd_hop <= dsp_cmd[3:2];
      end
    end
  end

  // Answer, never reset so that a reset cannot tear it before pclk takes it
  always_ff @(posedge clk) begin
    if (dsp_answer) begin
      resp_data <= read_data;
      resp_error <= (dsp_op == OP_CMD) && clear_busy;
    end
  end

endmodule
