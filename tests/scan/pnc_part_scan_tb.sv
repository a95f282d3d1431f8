// Shift check of every scan chain of the partition netlist.
module pnc_part_scan_tb;
  int lengths [4];  // flops in each chain, as stitched, from +lengthN=
  localparam int CYCLES = 2000;
  logic clk = 0;
  logic [3:0] scan_in = 0;
  wire [3:0] scan_out;
  logic [3:0] pattern [CYCLES];
  int errors = 0;
  pnc_part dut (.clk(clk), .rst_n(1'b1), .scan_en(1'b1), .scan_mode(1'b1), .scan_in(scan_in), .scan_out(scan_out),
    .cfg_pen_en(1'b0), .ref_clear(1'b0), .ref_start(1'b0), .ref_symbol_end(1'b0), .ref_update_en(1'b0),
    .smp_set_done(1'b0), .smp_valid(1'b0), .car_cos('0), .car_sin('0), .cfg_sym_sel('0), .ref_clear_sel('0),
    .ref_gx('0), .ref_hop('0), .ref_tap('0), .ref_x('0), .smp_data('0), .smp_line('0),
    .dem_valid(), .dem_i(), .dem_line(), .dem_q());
  initial begin
    foreach (lengths[c]) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", c), lengths[c])) begin
        $display("BENCH FAIL: no length given for chain %0d", c);
        $finish;
      end
    end
    foreach (pattern[t]) pattern[t] = 4'($urandom);
    for (int t = 0; t < CYCLES; t++) begin
      scan_in = pattern[t];
      #10 clk = 1;
      #10 clk = 0;
      for (int c = 0; c < 4; c++) begin
        if (t >= lengths[c] && scan_out[c] !== pattern[t - lengths[c] + 1][c]) errors++;
      end
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d shift cycles where a chain output missed the pattern", errors);
    end
    $finish;
  end
endmodule
