// Fires each assertion of pnc_ref_hist by forcing one broadcast or divider signal.
module pnc_ref_hist_assert_tb;
  import pnc_pkg::*;

  localparam int ASSEMBLY_CYCLES = 16;
  localparam int TRAINED_SETS = 20;    // past the 17 consecutive sets that enable updates
  localparam int FORCE_SINCE_START = 10;
  localparam int FORCE_SET_CYCLE = SLOTS - 10;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic set_begin = 1'b0;
  logic [2*REF_W-1:0] ref_word = '0;
  logic set_done = 1'b0;
  logic disp_frame = 1'b0;
  logic fill_full;
  logic clear_busy;
  logic [REF_W-1:0] ref_x;
  logic [GX_W-1:0] ref_gx;
  logic [4:0] ref_tap;
  logic [HOP_W-1:0] ref_hop;
  logic ref_update_en;
  logic ref_start;
  logic signed [CAR_W-1:0] car_cos;
  logic signed [CAR_W-1:0] car_sin;
  string name;
  bit inject;

  always #4 clk = ~clk;

  pnc_ref_hist dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .set_begin      (set_begin),
    .ref_word       (ref_word),
    .set_done       (set_done),
    .gap            (1'b0),
    .fill_full      (fill_full),
    .clear_block    (),
    .cfg_adapt_en   (1'b1),
    .cfg_pen_en     (1'b1),
    .cfg_mu_shift   (4'd3),
    .cfg_eps        (24'd1000),
    .cfg_gap_limit  (12'd400),
    .cfg_sym_sel    (2'd0),
    .cfg_hop_seq    (8'b11_10_01_00),
    .cfg_hop_line   (12'd0),
    .cfg_pinc0      (16'h0A00),
    .cfg_pinc1      (16'h1300),
    .cfg_pinc2      (16'h1D00),
    .cfg_pinc3      (16'h2600),
    .cmd_clear      (1'b0),
    .cmd_one_hop    (1'b0),
    .cmd_hop        (2'd0),
    .clear_busy     (clear_busy),
    .cur_hop        (),
    .inc_sets       (),
    .inc_clear_drop (),
    .disp_line      (1'b0),
    .disp_frame     (disp_frame),
    .frame_pulse    (),
    .ref_x          (ref_x),
    .ref_gx         (ref_gx),
    .ref_tap        (ref_tap),
    .ref_hop        (ref_hop),
    .ref_update_en  (ref_update_en),
    .ref_start      (ref_start),
    .ref_symbol_end (),
    .ref_clear      (),
    .ref_clear_sel  (),
    .car_cos        (car_cos),
    .car_sin        (car_sin),
    .sym_hop        (),
    .set_pen_en     (),
    .set_sym_sel    ()
  );

  // SET ASSEMBLY
  // Sets follow back to back, each begun once fill_full is low
  task automatic assemble_set(int index);
    @(negedge clk);
    while (fill_full) begin
      @(negedge clk);
    end
    set_begin = 1'b1;
    ref_word = {REF_W'(400 - 37 * index), REF_W'(113 * index - 900)};
    @(negedge clk);
    set_begin = 1'b0;
    repeat (ASSEMBLY_CYCLES - 1) @(negedge clk);
    set_done = 1'b1;
    @(negedge clk);
    set_done = 1'b0;
  endtask

  // FORCED SIGNALS
  // Each is forced to another value for one cycle between hold boundaries
  logic [REF_W-1:0] x_value;
  logic [GX_W-1:0] gx_value;
  logic [4:0] tap_value;
  logic [HOP_W-1:0] hop_value;
  logic update_en_value;
  logic [CAR_W-1:0] cos_value;
  logic [CAR_W-1:0] sin_value;

  task automatic mid_hold();
    wait (dut.since_start == FORCE_SINCE_START);
    @(negedge clk);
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

    // A frame strobe makes the first set change hop
    disp_frame = 1'b1;
    repeat (4) @(negedge clk);
    disp_frame = 1'b0;
    wait (!clear_busy);
    for (int index = 0; index < TRAINED_SETS; index++) begin
      assemble_set(index);
    end

    // One more set is done and waits for the lanes while the forced cycle comes
    assemble_set(TRAINED_SETS);
    case (name)
      "ref_x_hold": begin
        mid_hold();
        if (inject) begin
          fault("ref_x forced between hold boundaries");
          x_value = ~ref_x;
          force dut.ref_x = x_value;
          @(negedge clk);
          release dut.ref_x;
        end
      end
      "ref_gx_hold": begin
        mid_hold();
        if (inject) begin
          fault("ref_gx forced between hold boundaries");
          gx_value = ~ref_gx;
          force dut.ref_gx = gx_value;
          @(negedge clk);
          release dut.ref_gx;
        end
      end
      "ref_tap_hold": begin
        mid_hold();
        if (inject) begin
          fault("ref_tap forced between hold boundaries");
          tap_value = ref_tap ^ 5'd1;
          force dut.ref_tap = tap_value;
          @(negedge clk);
          release dut.ref_tap;
        end
      end
      "ref_hop_hold": begin
        mid_hold();
        if (inject) begin
          fault("ref_hop forced between hold boundaries");
          hop_value = ~ref_hop;
          force dut.ref_hop = hop_value;
          @(negedge clk);
          release dut.ref_hop;
        end
      end
      "ref_update_en_hold": begin
        mid_hold();
        if (inject) begin
          fault("ref_update_en forced between hold boundaries");
          update_en_value = !ref_update_en;
          force dut.ref_update_en = update_en_value;
          @(negedge clk);
          release dut.ref_update_en;
        end
      end
      "car_cos_at_start": begin
        // car_cos is a port net, so the release changes it back at once and the assertion fires twice
        mid_hold();
        if (inject) begin
          fault("car_cos forced away from ref_start");
          cos_value = ~car_cos;
          force dut.car_cos = cos_value;
          @(negedge clk);
          release dut.car_cos;
        end
      end
      "car_sin_at_start": begin
        mid_hold();
        if (inject) begin
          fault("car_sin forced away from ref_start");
          sin_value = ~car_sin;
          force dut.car_sin = sin_value;
          @(negedge clk);
          release dut.car_sin;
        end
      end
      "divider_idle_at_take": begin
        // A divider start 10 cycles before the next take keeps it busy at the take
        wait (dut.set_cycle == FORCE_SET_CYCLE);
        @(negedge clk);
        if (inject) begin
          fault("divider start forced before the next take");
          force dut.divider_start = 1'b1;
          @(negedge clk);
          release dut.divider_start;
        end
      end
      default: $fatal(1, "unknown case %s", name);
    endcase
    for (int index = TRAINED_SETS + 1; index < TRAINED_SETS + 4; index++) begin
      assemble_set(index);
    end
    repeat (200) @(negedge clk);
    $display("CASE END");
    $finish;
  end

endmodule
