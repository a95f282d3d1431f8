// Fires each assertion of pnc_set_ctrl from set assembly and clear commands.
module pnc_set_ctrl_assert_tb;
  import pnc_pkg::*;

  localparam int ASSEMBLY_CYCLES = 16;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic set_begin = 1'b0;
  logic set_done = 1'b0;
  logic cmd_clear = 1'b0;
  logic fill_full;
  logic clear_block;
  logic clear_busy;
  logic set_take;
  logic [$clog2(2*SLOTS)-1:0] set_cycle;
  logic ref_start;
  logic ref_clear;
  string name;
  bit inject;

  always #4 clk = ~clk;

  pnc_set_ctrl dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .set_begin      (set_begin),
    .set_done       (set_done),
    .gap            (1'b0),
    .fill_full      (fill_full),
    .clear_block    (clear_block),
    .cfg_adapt_en   (1'b1),
    .cfg_gap_limit  (12'd400),
    .cmd_clear      (cmd_clear),
    .cmd_one_hop    (1'b1),
    .cmd_hop        (2'd2),
    .clear_busy     (clear_busy),
    .inc_sets       (),
    .inc_clear_drop (),
    .set_symbol_end (1'b0),
    .set_take       (set_take),
    .set_cycle      (set_cycle),
    .set_trained    (),
    .ref_start      (ref_start),
    .ref_symbol_end (),
    .ref_clear      (ref_clear),
    .ref_clear_sel  ()
  );

  // SET ASSEMBLY
  // A set begins once fill_full is low, unless ignore_full, and is done ASSEMBLY_CYCLES later
  task automatic assemble_set(bit ignore_full = 1'b0);
    @(negedge clk);
    while (fill_full && !ignore_full) begin
      @(negedge clk);
    end
    set_begin = 1'b1;
    @(negedge clk);
    set_begin = 1'b0;
    repeat (ASSEMBLY_CYCLES - 1) @(negedge clk);
    set_done = 1'b1;
    @(negedge clk);
    set_done = 1'b0;
  endtask

  task automatic clear_command();
    @(negedge clk);
    cmd_clear = 1'b1;
    @(negedge clk);
    cmd_clear = 1'b0;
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

    // The clear after reset, then sets back to back with a hop clear between them
    wait (!clear_busy);
    repeat (3) assemble_set();
    clear_command();
    wait (!clear_busy);
    repeat (3) assemble_set();
    case (name)
      "begin_while_full": begin
        // A set is done and waits for the lanes, and the next begins without waiting for fill_full
        if (inject) begin
          fault("set_begin while the fill buffer is full");
        end
        assemble_set(inject);
      end
      "clear_after_drain": begin
        // No command can launch a clear before the set drains, so the clear strobe itself is forced
        @(negedge clk);
        wait (set_cycle == 40);
        @(negedge clk);
        if (inject) begin
          fault("ref_clear forced at set cycle 41");
          force dut.ref_clear = 1'b1;
        end
        @(negedge clk);
        release dut.ref_clear;
      end
      default: $fatal(1, "unknown case %s", name);
    endcase
    repeat (3) assemble_set();
    repeat (200) @(negedge clk);
    $display("CASE END");
    $finish;
  end

endmodule
