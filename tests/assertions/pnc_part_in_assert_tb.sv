// Fires each assertion of pnc_part_in from its pins and sequencer strobes.
module pnc_part_in_assert_tb;
  import pnc_pkg::*;

  localparam int DP_W = SMP_W + 1;
  localparam int SET_CYCLES = 136;
  localparam int CAPTURE_CYCLE = 3;    // first capture after ref_start at the pins
  localparam int SAMPLE_CYCLE = 2;     // first sample of the next set
  localparam int DONE_CYCLE = 20;
  localparam int CONTEXT_CYCLE = 64;
  localparam int LANDING = 6;          // pin to sample bank, in cycles

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic smp_valid = 1'b0;
  logic [LINE_W-1:0] smp_line = '0;
  logic [SMP_W-1:0] smp_data = '0;
  logic smp_set_done = 1'b0;
  logic ref_start = 1'b0;
  logic capture_en = 1'b0;
  logic context_en = 1'b0;
  logic dp_write = 1'b0;
  logic [LINE_W-1:0] dp_line = '0;
  logic ref_start_q;
  logic ref_clear_q;
  logic [2:0] ref_clear_sel_q;
  logic [HOP_W-1:0] hop_q;
  logic [4:0] tap_q;
  logic update_en_q;
  logic [REF_W-1:0] filter_x_next;
  logic [GX_W-1:0] update_gx_next;
  logic work_bank;
  logic [1:0][LINES_PER_PART-1:0][DP_W-1:0] samples;
  logic [CAR_W-1:0] set_cos;
  logic [CAR_W-1:0] set_sin;
  logic set_pen_en;
  logic [1:0] set_sym_sel;
  logic set_symbol_end;
  string name;
  bit inject;

  always #4 clk = ~clk;

  pnc_part_in dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .smp_valid       (smp_valid),
    .smp_line        (smp_line),
    .smp_data        (smp_data),
    .smp_set_done    (smp_set_done),
    .ref_x           (12'd100),
    .ref_gx          (16'd200),
    .ref_tap         (5'd0),
    .ref_hop         (2'd0),
    .ref_update_en   (1'b1),
    .ref_start       (ref_start),
    .ref_symbol_end  (1'b0),
    .ref_clear       (1'b0),
    .ref_clear_sel   (3'd0),
    .car_cos         (10'd300),
    .car_sin         (10'd200),
    .cfg_pen_en      (1'b1),
    .cfg_sym_sel     (2'd0),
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
    .dp_value        (13'd77),
    .work_bank       (work_bank),
    .samples         (samples),
    .set_cos         (set_cos),
    .set_sin         (set_sin),
    .set_pen_en      (set_pen_en),
    .set_sym_sel     (set_sym_sel),
    .set_symbol_end  (set_symbol_end)
  );

  // SET EVENTS
  // One set from its ref_start: a capture in the last cycle of every hold, the samples and done of the next set,
  // and the pen estimate sweep into the working bank. A case can add a capture, drop one, drop the done, or
  // move the first sample, and an extra sweep write can land with that sample.
  task automatic run_set(int extra_capture = -1, int missed_capture = -1, bit with_done = 1'b1,
                         int first_sample = SAMPLE_CYCLE, bit write_at_landing = 1'b0);
    for (int cycle = 0; cycle < SET_CYCLES; cycle++) begin
      int sample = cycle == first_sample ? 0 : cycle - SAMPLE_CYCLE;
      @(negedge clk);
      ref_start = cycle == 0;
      capture_en = cycle >= CAPTURE_CYCLE && cycle < CAPTURE_CYCLE + SLOTS && (cycle - CAPTURE_CYCLE) % HOLD == 0;
      if (cycle == extra_capture) begin
        capture_en = 1'b1;
      end
      if (cycle == missed_capture) begin
        capture_en = 1'b0;
      end
      smp_valid = (sample >= 1 || cycle == first_sample) && sample < LINES_PER_PART;
      smp_line = LINE_W'(sample);
      smp_data = SMP_W'(17 * sample + cycle);
      smp_set_done = with_done && cycle == DONE_CYCLE;
      context_en = cycle == CONTEXT_CYCLE;
      dp_write = cycle > CONTEXT_CYCLE && cycle <= CONTEXT_CYCLE + LINES_PER_PART;
      dp_line = LINE_W'(cycle - CONTEXT_CYCLE - 1);
      if (write_at_landing && cycle == first_sample + LANDING) begin
        dp_write = 1'b1;
        dp_line = LINE_W'(5);
      end
    end
  endtask

  // The first set's samples before any ref_start
  task automatic fill_first_set();
    for (int line = 0; line < LINES_PER_PART; line++) begin
      @(negedge clk);
      smp_valid = 1'b1;
      smp_line = LINE_W'(line);
      smp_data = SMP_W'(line);
    end
    @(negedge clk);
    smp_valid = 1'b0;
    smp_set_done = 1'b1;
    @(negedge clk);
    smp_set_done = 1'b0;
    repeat (4) @(negedge clk);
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

    fill_first_set();
    run_set();
    case (name)
      "capture_in_last_hold_cycle": begin
        if (inject) begin
          fault("capture in the first cycle of the second hold");
          run_set(CAPTURE_CYCLE + 1);
        end else begin
          run_set();
        end
      end
      "capture_in_every_hold": begin
        if (inject) begin
          fault("no capture in the third hold");
          run_set(-1, CAPTURE_CYCLE + 2 * HOLD);
        end else begin
          run_set();
        end
      end
      "start_after_full_set": begin
        // The next set starts although its done never came
        if (inject) begin
          fault("next set without its done");
          run_set(-1, -1, 1'b0);
        end else begin
          run_set();
        end
      end
      "no_sample_collision": begin
        // Line 0 of the next set reaches the pins with ref_start, before the banks swap, so it lands in the
        // working bank together with a sweep write. The quiet run sends it one cycle later, the earliest allowed.
        if (inject) begin
          fault("next set's line 0 in the cycle of ref_start");
          run_set(-1, -1, 1'b1, 0, 1'b1);
        end else begin
          run_set(-1, -1, 1'b1, SAMPLE_CYCLE - 1, 1'b1);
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
