// Fires each assertion of pnc_demod from its set events.

module pnc_demod_assert_tb;
  import pnc_pkg::*;

  localparam int DP_W = SMP_W + 1;
  localparam int RESIDUAL_W = ERR_W + 1;
  localparam int SET_CYCLES = 136;
  localparam int CONTEXT_CYCLE = 64;   // slot of context_en in the lanes
  localparam int ERROR_CYCLE = 130;    // last line error of the set

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic err_done = 1'b0;
  logic context_en = 1'b0;
  logic [LINES_PER_PART-1:0][RESIDUAL_W-1:0] line_err;
  logic [1:0][LINES_PER_PART-1:0][DP_W-1:0] samples;
  logic work_bank = 1'b0;
  logic dp_write;
  logic [LINE_W-1:0] dp_line;
  logic [DP_W-1:0] dp_value;
  logic dem_write;
  logic [LINE_W-1:0] dem_line;
  logic [DEM_W-1:0] dem_i;
  logic [DEM_W-1:0] dem_q;
  string name;
  bit inject;

  always #4 clk = ~clk;

  pnc_demod dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .err_done       (err_done),
    .context_en     (context_en),
    .set_cos        (10'sd300),
    .set_sin        (-10'sd200),
    .set_pen_en     (1'b1),
    .set_sym_sel    (2'd0),
    .set_symbol_end (1'b1),
    .line_err       (line_err),
    .work_bank      (work_bank),
    .samples        (samples),
    .dp_write       (dp_write),
    .dp_line        (dp_line),
    .dp_value       (dp_value),
    .dem_write      (dem_write),
    .dem_line       (dem_line),
    .dem_i          (dem_i),
    .dem_q          (dem_q)
  );

  // LINE DATA
  initial begin
    for (int line = 0; line < LINES_PER_PART; line++) begin
      line_err[line] = RESIDUAL_W'(37 * line - 250);
      samples[0][line] = DP_W'(91 * line - 700);
      samples[1][line] = DP_W'(500 - 53 * line);
    end
  end

  // SET EVENTS
  // One set with its context and its last line error at the given cycles, -1 for none
  task automatic run_set(int context_cycle, int error_cycle);
    for (int cycle = 0; cycle < SET_CYCLES; cycle++) begin
      @(negedge clk);
      context_en = cycle == context_cycle;
      err_done = cycle == error_cycle;
      if (cycle == 0) begin
        work_bank = !work_bank;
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

    run_set(CONTEXT_CYCLE, -1);
    run_set(CONTEXT_CYCLE, ERROR_CYCLE);
    case (name)
      "context_outside_mixing": begin
        // The context of the next set arrives while the mixing sweep of this one runs
        if (inject) begin
          fault("context_en 16 cycles after err_done");
          run_set(ERROR_CYCLE + 16 - SET_CYCLES, ERROR_CYCLE);
        end else begin
          run_set(CONTEXT_CYCLE, ERROR_CYCLE);
        end
      end
      "mixing_outside_pen_sweep": begin
        // The last line error arrives while the pen estimate sweep runs
        if (inject) begin
          fault("err_done 5 cycles after context_en");
          run_set(CONTEXT_CYCLE, CONTEXT_CYCLE + 5);
        end else begin
          run_set(CONTEXT_CYCLE, ERROR_CYCLE);
        end
      end
      default: $fatal(1, "unknown case %s", name);
    endcase
    repeat (100) @(negedge clk);
    $display("CASE END");
    $finish;
  end

endmodule
