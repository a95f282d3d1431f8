// Shift check of every scan chain of the block, top and partition netlists together.
module pnc_top_scan_tb;
  localparam int CHAINS = 21;
  int lengths [CHAINS];  // flops in each chain, as stitched, from +lengthN=
  localparam int CYCLES = 2000;
  logic scan_clk = 0;
  logic [CHAINS-1:0] scan_in = 0;
  wire [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] pattern [CYCLES];
  int errors [CHAINS];

  pnc_top dut (.clk_dsp(1'b0), .clk_afe(1'b0), .pclk(1'b0), .scan_clk(scan_clk),
    .rst_dsp_n(1'b1), .rst_afe_n(1'b1), .presetn(1'b1),
    .scan_en(1'b1), .scan_mode(1'b1), .scan_in(scan_in), .scan_out(scan_out));

  initial begin
    foreach (lengths[c]) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", c), lengths[c])) begin
        $display("BENCH FAIL: no length given for chain %0d", c);
        $finish;
      end
    end
    foreach (pattern[t]) pattern[t] = CHAINS'({$urandom, $urandom});
    foreach (errors[c]) errors[c] = 0;
    for (int t = 0; t < CYCLES; t++) begin
      scan_in = pattern[t];
      #10 scan_clk = 1;
      #10 scan_clk = 0;
      for (int c = 0; c < CHAINS; c++) begin
        if (t >= lengths[c] && scan_out[c] !== pattern[t - lengths[c] + 1][c]) errors[c]++;
      end
    end
    if (errors.sum() == 0) begin
      $display("BENCH PASS");
    end else begin
      foreach (errors[c]) if (errors[c] != 0) $display("chain %0d: %0d shift cycles missed the pattern", c, errors[c]);
      $display("BENCH FAIL: %0d shift cycles where a chain output missed the pattern", errors.sum());
    end
    $finish;
  end
endmodule
