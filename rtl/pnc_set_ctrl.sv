// Set hand-over to the lanes, tap clear sequencing and the update count.
module pnc_set_ctrl
  import pnc_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  // SET ASSEMBLY
  input  logic                        set_begin,
  input  logic                        set_done,
  input  logic                        gap,
  output logic                        fill_full,
  output logic                        clear_block,

  // CONFIGURATION AND COMMANDS
  input  logic                        cfg_adapt_en,
  input  logic [11:0]                 cfg_gap_limit,
  input  logic                        cmd_clear,
  input  logic                        cmd_one_hop,
  input  logic [HOP_W-1:0]            cmd_hop,
  output logic                        clear_busy,
  output logic                        inc_sets,
  output logic                        inc_clear_drop,

  // SET TIMING
  input  logic                        set_symbol_end,
  output logic                        set_take,        // first cycle of a taken set
  output logic [$clog2(2*SLOTS)-1:0]  set_cycle,       // cycles since set_take, saturating
  output logic                        set_trained,     // adapt enabled and 17 consecutive sets
  output logic                        ref_start,
  output logic                        ref_symbol_end,
  output logic                        ref_clear,
  output logic [2:0]                  ref_clear_sel
);

  localparam int CYCLE_W = $clog2(2 * SLOTS);
  localparam int START_CYCLE = 4;
  localparam int CLEAR_MARGIN = 16;
  localparam int CLEAR_ALL = 2 ** TAP_ADDR_W;
  localparam int CLEAR_HOP = 2 ** (TAP_ADDR_W - HOP_W);
  localparam int CLEAR_W = $clog2(CLEAR_ALL + CLEAR_MARGIN);
  localparam int TRAINED_SETS = TAPS_PER_REF + 1;
  localparam int INTERVAL_W = 13;

  // The last write-back of a set lands at slot SLOTS + 3 in the lanes. A clear
  // waits well beyond that, to cover the interface registers on both sides.
  localparam int DRAIN_CYCLES = SLOTS + 24;

  typedef enum logic [1:0] {
    FILL_EMPTY,
    FILL_ASSEMBLING,
    FILL_FULL
  } fill_state_t;

  fill_state_t             fill_state;
  fill_state_t             fill_next;
  logic                    clear_pending;
  logic                    clear_running;
  logic [CLEAR_W-1:0]      clear_count;
  logic                    clear_idle;
  logic                    clear_accept;
  logic                    clear_launch;
  logic                    clear_end;
  logic                    take;
  logic                    lanes_free;
  logic                    fill_dropped;
  logic                    begin_dropped;
  logic                    begin_accepted;
  logic                    gap_seen;
  logic                    set_gap;
  logic [INTERVAL_W-1:0]   begin_interval;
  logic [4:0]              run_length;
  logic [4:0]              run_next;

  // HAND-OVER
  assign clear_idle = !clear_pending && !clear_running;
  assign lanes_free = set_cycle >= CYCLE_W'(SLOTS - 1);
  assign take = (fill_state == FILL_FULL) && clear_idle && lanes_free;

  // CLEAR REQUESTS
  // A set that has begun but is not yet taken is dropped by the clear, and so is
  // one whose begin was already on its way when the clear was accepted.
  assign clear_accept = cmd_clear && clear_idle;
  assign clear_launch = clear_pending && (set_cycle >= CYCLE_W'(DRAIN_CYCLES));
  assign clear_end = clear_running && (clear_count == '0);
  assign fill_dropped = clear_accept && (fill_state != FILL_EMPTY) && !take;
  assign begin_dropped = set_begin && (clear_accept || !clear_idle);
  assign begin_accepted = set_begin && !begin_dropped;

  // FILL STATE
  always_comb begin
    fill_next = fill_state;
    if (take || fill_dropped) begin
      fill_next = FILL_EMPTY;
    end else if (begin_accepted) begin
      fill_next = FILL_ASSEMBLING;
    end else if (fill_state == FILL_ASSEMBLING && set_done) begin
      fill_next = FILL_FULL;
    end else if (fill_state == FILL_ASSEMBLING && gap) begin
      fill_next = FILL_EMPTY;
    end
  end

  // Full is held from the begin of a set until the cycle after its ref_start,
  // so no sample of the next set reaches a partition before that ref_start.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_state <= FILL_EMPTY;
      fill_full <= 1'b0;
      set_take <= 1'b0;
      set_cycle <= CYCLE_W'(DRAIN_CYCLES);
      ref_start <= 1'b0;
      ref_symbol_end <= 1'b0;
    end else begin
      fill_state <= fill_next;
      fill_full <= (fill_next != FILL_EMPTY) || take || (set_cycle < CYCLE_W'(START_CYCLE));
      set_take <= take;
      if (take) begin
        set_cycle <= '0;
      end else if (set_cycle != CYCLE_W'(DRAIN_CYCLES)) begin
        set_cycle <= set_cycle + 1'b1;
      end
      ref_start <= (set_cycle == CYCLE_W'(START_CYCLE - 1));
      ref_symbol_end <= (set_cycle == CYCLE_W'(START_CYCLE - 1)) && set_symbol_end;
    end
  end

  assign inc_sets = set_take;

  // GAP TRACKING
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gap_seen <= 1'b1;
      set_gap <= 1'b1;
      begin_interval <= '1;
    end else begin
      if (begin_accepted) begin
        gap_seen <= 1'b0;
        set_gap <= gap_seen || gap || (begin_interval > INTERVAL_W'(cfg_gap_limit));
        begin_interval <= INTERVAL_W'(1);
      end else begin
        if (gap || clear_accept || begin_dropped) begin
          gap_seen <= 1'b1;
        end
        if (begin_interval != '1) begin
          begin_interval <= begin_interval + 1'b1;
        end
      end
    end
  end

  // CONSECUTIVE SET COUNT
  always_comb begin
    if (set_gap) begin
      run_next = 5'd1;
    end else if (run_length == 5'd31) begin
      run_next = 5'd31;
    end else begin
      run_next = run_length + 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_length <= '0;
      set_trained <= 1'b0;
    end else if (take) begin
      run_length <= run_next;
      set_trained <= cfg_adapt_en && (run_next >= 5'(TRAINED_SETS));
    end
  end

  // CLEAR SEQUENCE
  // The clear after reset runs from reset release, as the partitions start theirs.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_pending <= 1'b0;
      clear_running <= 1'b1;
      clear_count <= CLEAR_W'(CLEAR_ALL + CLEAR_MARGIN - 1);
      clear_busy <= 1'b1;
      ref_clear <= 1'b0;
      ref_clear_sel <= 3'b100;
      inc_clear_drop <= 1'b0;
    end else begin
      if (clear_accept) begin
        clear_pending <= 1'b1;
        ref_clear_sel <= {!cmd_one_hop, cmd_one_hop ? cmd_hop : 2'b00};
      end else if (clear_launch) begin
        clear_pending <= 1'b0;
      end

      if (clear_launch) begin
        clear_running <= 1'b1;
        clear_count <= ref_clear_sel[2] ? CLEAR_W'(CLEAR_ALL + CLEAR_MARGIN - 1)
                                        : CLEAR_W'(CLEAR_HOP + CLEAR_MARGIN - 1);
      end else if (clear_end) begin
        clear_running <= 1'b0;
      end else if (clear_running) begin
        clear_count <= clear_count - 1'b1;
      end

      clear_busy <= clear_accept || (clear_pending) || (clear_running && !clear_end);
      ref_clear <= clear_launch;
      inc_clear_drop <= fill_dropped || begin_dropped;
    end
  end

  assign clear_block = clear_busy;

  // ASSERTIONS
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

  assert property (@(posedge clk) disable iff (!checking)
    set_begin |-> (fill_state != FILL_FULL));

  assert property (@(posedge clk) disable iff (!checking)
    ref_clear |-> (set_cycle >= CYCLE_W'(DRAIN_CYCLES)));

endmodule
