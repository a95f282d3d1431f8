// Fires each assertion of pnc_lane from the stage strobes of the sequencer.
module pnc_lane_assert_tb;
  import pnc_pkg::*;

  localparam int LINE_BITS = $clog2(LINES_PER_LANE);
  localparam int DP_W = SMP_W + 1;
  localparam int RESIDUAL_W = ERR_W + 1;
  localparam int SET_CYCLES = 136;
  localparam int UPDATE_STAGE = 1;     // cycles from the read slot to each stage
  localparam int ACC_STAGE = 3;
  localparam int ERR_STAGE = 4;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic update_valid = 1'b0;
  logic [LINE_BITS-1:0] update_line = '0;
  logic update_first = 1'b0;
  logic acc_valid = 1'b0;
  logic [LINE_BITS-1:0] acc_line = '0;
  logic acc_first = 1'b0;
  logic acc_last = 1'b0;
  logic err_valid = 1'b0;
  logic [LINE_BITS-1:0] err_line = '0;
  logic [1:0][LINES_PER_LANE-1:0][DP_W-1:0] line_dp;
  logic [LINES_PER_LANE-1:0][RESIDUAL_W-1:0] line_err;
  string name;
  bit inject;

  always #4 clk = ~clk;

  pnc_lane dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .rd_addr        ('0),
    .rd_en          ('0),
    .wr_addr        ('0),
    .wr_en          ('0),
    .wr_zero        (1'b0),
    .pipe_active    (1'b1),
    .update_valid   (update_valid),
    .update_line    (update_line),
    .update_first   (update_first),
    .acc_valid      (acc_valid),
    .acc_line       (acc_line),
    .acc_first      (acc_first),
    .acc_last       (acc_last),
    .err_valid      (err_valid),
    .err_line       (err_line),
    .err_bank       (1'b0),
    .filter_x_next  (12'sd100),
    .update_gx_next (16'sd50),
    .line_dp        (line_dp),
    .line_err       (line_err)
  );

  initial begin
    for (int line = 0; line < LINES_PER_LANE; line++) begin
      line_dp[0][line] = DP_W'(120 * line - 200);
      line_dp[1][line] = DP_W'(300 - 70 * line);
    end
  end

  // STAGE STROBES
  // One set of SLOTS read slots, each seen at the update, accumulate and error stages. late_line gets its
  // error late_cycles after the usual cycle, and early_line gets a tap 0 update in the cycle of its error.
  task automatic run_set(int late_line = -1, int late_cycles = 0, int early_line = -1);
    for (int cycle = 0; cycle < SET_CYCLES; cycle++) begin
      int update_slot = cycle - UPDATE_STAGE;
      int acc_slot = cycle - ACC_STAGE;
      int err_slot = cycle - ERR_STAGE;
      @(negedge clk);
      update_valid = update_slot >= 0 && update_slot < SLOTS;
      update_line = LINE_BITS'(update_slot);
      update_first = update_slot / LINES_PER_LANE == 0;
      acc_valid = acc_slot >= 0 && acc_slot < SLOTS;
      acc_line = LINE_BITS'(acc_slot);
      acc_first = acc_slot / LINES_PER_LANE == 0;
      acc_last = acc_slot / LINES_PER_LANE == TAPS - 1;
      err_valid = 1'b0;
      for (int line = 0; line < LINES_PER_LANE; line++) begin
        int err_cycle = ERR_STAGE + SLOTS - LINES_PER_LANE + line + (line == late_line ? late_cycles : 0);
        if (cycle == err_cycle) begin
          err_valid = 1'b1;
          err_line = LINE_BITS'(line);
          if (line == early_line) begin
            update_valid = 1'b1;
            update_line = LINE_BITS'(line);
            update_first = 1'b1;
          end
        end
      end
    end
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

    run_set();
    case (name)
      "error_within_5_cycles": begin
        // The error of line 2 is written 6 cycles after its last accumulate, and 5 in the quiet run
        if (inject) begin
          fault("error of line 2 one cycle beyond the limit");
          run_set(2, 5);
        end else begin
          run_set(2, 4);
        end
      end
      "tap0_update_after_error": begin
        // A tap 0 update of line 1 reads the error in the cycle that it is written
        if (inject) begin
          fault("tap 0 update of line 1 in the cycle of its error");
          run_set(-1, 0, 1);
        end else begin
          run_set();
        end
      end
      default: $fatal(1, "unknown case %s", name);
    endcase
    run_set();
    repeat (20) @(negedge clk);
    $display("CASE END");
    $finish;
  end

endmodule
