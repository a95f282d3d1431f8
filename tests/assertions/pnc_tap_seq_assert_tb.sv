// Fires each assertion of pnc_tap_seq from the captured broadcast.
module pnc_tap_seq_assert_tb;
  import pnc_pkg::*;

  localparam int SET_CYCLES = 136;
  localparam int RESET_CLEAR = 2 ** TAP_ADDR_W + 8;
  localparam int HOP_CLEAR = 2 ** (TAP_ADDR_W - HOP_W) + 8;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic ref_start_q = 1'b0;
  logic [HOP_W-1:0] hop_q = '0;
  logic [4:0] tap_q = '0;
  logic update_en_q = 1'b0;
  logic work_bank = 1'b0;
  logic ref_clear_q = 1'b0;
  logic [2:0] ref_clear_sel_q = '0;
  logic capture_en;
  logic context_en;
  logic [TAP_ADDR_W-1:0] rd_addr;
  logic [RAMS_PER_LANE-1:0] rd_en;
  logic [TAP_ADDR_W-1:0] wr_addr;
  logic [RAMS_PER_LANE-1:0] wr_en;
  logic wr_zero;
  string name;
  bit inject;

  always #4 clk = ~clk;

  pnc_tap_seq dut (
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
    .pipe_active     (),
    .update_valid    (),
    .update_line     (),
    .update_first    (),
    .acc_valid       (),
    .acc_line        (),
    .acc_first       (),
    .acc_last        (),
    .err_valid       (),
    .err_line        (),
    .err_bank        (),
    .err_done        ()
  );

  // BROADCAST CAPTURE
  // The top sends taps 0 to 31 in order, and the capture takes one per hold. skip_tap moves one tap ahead.
  logic [5:0] captures = '0;
  int skip_tap = -1;

  always_ff @(posedge clk) begin
    if (ref_start_q) begin
      captures <= '0;
    end else if (capture_en) begin
      tap_q <= 5'(captures) + 5'(captures == 6'(skip_tap));
      captures <= captures + 1'b1;
    end
  end

  // SET EVENTS
  // One set from its ref_start, with a clear command at clear_cycle (-1 for none)
  task automatic run_set(bit update, int clear_cycle = -1, int cycles = SET_CYCLES);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      ref_start_q = cycle == 0;
      update_en_q = update;
      ref_clear_q = cycle == clear_cycle;
      ref_clear_sel_q = 3'b001;          // hop 1 alone
      if (cycle == 0) begin
        work_bank = !work_bank;
      end
    end
  endtask

  task automatic idle(int cycles);
    @(negedge clk);
    ref_start_q = 1'b0;
    ref_clear_q = 1'b0;
    repeat (cycles - 1) @(negedge clk);
  endtask

  // A hop clear between sets, then the next set
  task automatic clear_between_sets(bit inject_start, bit update);
    @(negedge clk);
    ref_clear_q = 1'b1;
    @(negedge clk);
    ref_clear_q = 1'b0;
    if (inject_start) begin
      repeat (10) @(negedge clk);
    end else begin
      repeat (HOP_CLEAR) @(negedge clk);
    end
    run_set(update);
  endtask

  task automatic fault(string what);
    $display("FAULT %s at %0t", what, $time);
  endtask

  // CASES
  initial begin
    if (!$value$plusargs("case=%s", name)) begin
      $fatal(1, "no +case given");
    end
    inject = $test$plusargs("fault");
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    // The clear after reset must end before the first set
    idle(RESET_CLEAR);
    run_set(1'b1);
    run_set(1'b1, 20);
    idle(2 * SET_CYCLES);
    case (name)
      "tap_order": begin
        if (inject) begin
          fault("tap 6 broadcast in place of tap 5");
          skip_tap = 5;
        end
        run_set(1'b1);
        skip_tap = -1;
      end
      "no_set_during_clear": begin
        // A set without updates starts 10 cycles into a hop clear, so no write-back meets the clear
        if (inject) begin
          fault("ref_start during a hop clear");
        end
        clear_between_sets(inject, 1'b0);
      end
      "no_write_back_during_clear": begin
        // A set with updates starts in the cycle of a clear command, which the sequencer accepts before it
        // sees the set, so its write-backs meet the clear
        if (inject) begin
          fault("ref_start with ref_clear");
          run_set(1'b1, 0);
        end else begin
          clear_between_sets(1'b0, 1'b1);
        end
      end
      default: $fatal(1, "unknown case %s", name);
    endcase
    run_set(1'b1);
    idle(SET_CYCLES);
    $display("CASE END");
    $finish;
  end

endmodule
