// Partition input registers, sample double buffer and broadcast capture.
module pnc_part_in
  import pnc_pkg::*;
#(
  localparam int DP_W = SMP_W + 1
) (
  input  logic                                            clk,
  input  logic                                            rst_n,
  input  logic                                            scan_en,

  // PINS
  input  logic                                            smp_valid,
  input  logic [LINE_W-1:0]                               smp_line,
  input  logic [SMP_W-1:0]                                smp_data,
  input  logic                                            smp_set_done,
  input  logic [REF_W-1:0]                                ref_x,
  input  logic [GX_W-1:0]                                 ref_gx,
  input  logic [4:0]                                      ref_tap,
  input  logic [HOP_W-1:0]                                ref_hop,
  input  logic                                            ref_update_en,
  input  logic                                            ref_start,
  input  logic                                            ref_symbol_end,
  input  logic                                            ref_clear,
  input  logic [2:0]                                      ref_clear_sel,
  input  logic [CAR_W-1:0]                                car_cos,
  input  logic [CAR_W-1:0]                                car_sin,
  input  logic                                            cfg_pen_en,
  input  logic [1:0]                                      cfg_sym_sel,

  // SEQUENCER
  input  logic                                            capture_en,
  input  logic                                            context_en,
  output logic                                            ref_start_q,
  output logic                                            ref_clear_q,
  output logic [2:0]                                      ref_clear_sel_q,
  output logic [HOP_W-1:0]                                hop_q,
  output logic [4:0]                                      tap_q,
  output logic                                            update_en_q,

  // LANE OPERANDS
  output logic [REF_W-1:0]                                filter_x_next,
  output logic [GX_W-1:0]                                 update_gx_next,

  // SAMPLE BUFFER
  input  logic                                            dp_write,
  input  logic [LINE_W-1:0]                               dp_line,
  input  logic [DP_W-1:0]                                 dp_value,
  output logic                                            work_bank,
  output logic [1:0][LINES_PER_PART-1:0][DP_W-1:0]        samples,

  // SET CONTEXT
  output logic [CAR_W-1:0]                                set_cos,
  output logic [CAR_W-1:0]                                set_sin,
  output logic                                            set_pen_en,
  output logic [1:0]                                      set_sym_sel,
  output logic                                            set_symbol_end
);

  // A sample of set n+2 can reach the pins in the cycle after the start of set n+1, while
  // the lanes still read set n from the same bank for LINES_PER_LANE more cycles. Samples
  // are delayed by that many cycles before they are written.
  localparam int SAMPLE_DELAY = LINES_PER_LANE + 1;

  // PIN REGISTERS
  logic                smp_valid_q;
  logic [LINE_W-1:0]   smp_line_q;
  logic [SMP_W-1:0]    smp_data_q;
  logic                smp_set_done_q;
  logic                ref_symbol_end_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_valid_q <= 1'b0;
      smp_line_q <= '0;
      smp_set_done_q <= 1'b0;
      ref_start_q <= 1'b0;
      ref_symbol_end_q <= 1'b0;
      ref_clear_q <= 1'b0;
      ref_clear_sel_q <= '0;
    end else begin
      smp_valid_q <= smp_valid;
      smp_line_q <= smp_line;
      smp_set_done_q <= smp_set_done;
      ref_start_q <= ref_start;
      ref_symbol_end_q <= ref_symbol_end;
      ref_clear_q <= ref_clear;
      ref_clear_sel_q <= ref_clear_sel;
    end
  end

  always_ff @(posedge clk) begin
    smp_data_q <= smp_data;
  end

  // BROADCAST CAPTURE
  // These multicycle inputs are captured only in the last cycle of their hold
  logic [REF_W-1:0] x_q;
  logic [GX_W-1:0]  gx_q;
  logic [REF_W-1:0] x_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_q <= '0;
      hop_q <= '0;
      update_en_q <= 1'b0;
    end else if (capture_en) begin
      tap_q <= ref_tap;
      hop_q <= ref_hop;
      update_en_q <= ref_update_en;
    end
  end

  always_ff @(posedge clk) begin
    if (capture_en) begin
      x_q <= ref_x;
      gx_q <= ref_gx;
    end
  end

  // The update multiplies one cycle after the read, the filter two. The last register of each operand stands
  // in every lane, so that the wires from the spine to the lane bands get a whole cycle.
  always_ff @(posedge clk) begin
    x_delay <= x_q;
  end

  assign filter_x_next = x_delay;
  assign update_gx_next = gx_q;

  // BANK SELECTION
  logic fill_bank;
  logic set_full;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_bank <= 1'b0;
      work_bank <= 1'b1;
      set_full <= 1'b0;
    end else begin
      if (ref_start_q) begin
        fill_bank <= !fill_bank;
        work_bank <= fill_bank;
      end
      set_full <= smp_set_done_q || (set_full && !ref_start_q);
    end
  end

  // SAMPLE DELAY
  logic [SAMPLE_DELAY-1:0]              delay_valid;
  logic [SAMPLE_DELAY-1:0]              delay_bank;
  logic [SAMPLE_DELAY-1:0][LINE_W-1:0]  delay_line;
  logic [SAMPLE_DELAY-1:0][SMP_W-1:0]   delay_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_valid <= '0;
    end else begin
      delay_valid <= {delay_valid[SAMPLE_DELAY-2:0], smp_valid_q};
    end
  end

  always_ff @(posedge clk) begin
    delay_bank <= {delay_bank[SAMPLE_DELAY-2:0], fill_bank};
    delay_line <= {delay_line[SAMPLE_DELAY-2:0], smp_line_q};
    delay_data <= {delay_data[SAMPLE_DELAY-2:0], smp_data_q};
  end

  // SAMPLE BANKS
  // Each entry holds the sample until the pen estimate sweep replaces it with d - p
  logic                   sample_write;
  logic                   sample_bank;
  logic [LINE_W-1:0]      sample_line;
  logic [DP_W-1:0]        sample_value;

  assign sample_write = delay_valid[SAMPLE_DELAY-1];
  assign sample_bank = delay_bank[SAMPLE_DELAY-1];
  assign sample_line = delay_line[SAMPLE_DELAY-1];
  assign sample_value = DP_W'($signed(delay_data[SAMPLE_DELAY-1]));

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic            dp_here;
    logic [DP_W-1:0] entry_value;

    assign dp_here = dp_write && work_bank == 1'(bank);
    assign entry_value = dp_here ? dp_value : sample_value;

    for (genvar line = 0; line < LINES_PER_PART; line++) begin : g_entry
      logic            entry_write;
      logic            entry_clk;
      logic [DP_W-1:0] entry;

      assign entry_write = (dp_here && dp_line == LINE_W'(line))
                        || (sample_write && sample_bank == 1'(bank) && sample_line == LINE_W'(line));

      pnc_clk_gate u_gate (
        .clk     (clk),
        .enable  (entry_write),
        .test_en (scan_en),
        .gclk    (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry <= entry_value;
      end

      assign samples[bank][line] = entry;
    end
  end

  // SET CONTEXT
  // The carrier is stable for the whole set, so it is taken halfway through the set and
  // held until the same point of the next one, past the residuals of the set
  logic symbol_end_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_end_pending <= 1'b0;
      set_cos <= '0;
      set_sin <= '0;
      set_pen_en <= 1'b0;
      set_sym_sel <= '0;
      set_symbol_end <= 1'b0;
    end else begin
      if (ref_start_q) begin
        symbol_end_pending <= ref_symbol_end_q;
      end
      if (context_en) begin
        set_cos <= car_cos;
        set_sin <= car_sin;
        set_pen_en <= cfg_pen_en;
        set_sym_sel <= cfg_sym_sel;
        set_symbol_end <= symbol_end_pending;
      end
    end
  end

  // ASSERTIONS
  // Cycles since ref_start was at the pins, counted apart from the sequencer
  localparam int SINCE_W = $clog2(SLOTS) + 1;

  logic [SINCE_W-1:0] since_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      since_start <= '1;
    end else if (ref_start_q) begin
      since_start <= SINCE_W'(2);
    end else if (since_start != '1) begin
      since_start <= since_start + 1'b1;
    end
  end

  capture_in_last_hold_cycle: assert property (@(posedge clk) disable iff (!rst_n)
    capture_en |-> (since_start < SINCE_W'(SLOTS) && since_start % SINCE_W'(HOLD) == SINCE_W'(HOLD - 1)));

  capture_in_every_hold: assert property (@(posedge clk) disable iff (!rst_n)
    (since_start < SINCE_W'(SLOTS) && since_start % SINCE_W'(HOLD) == SINCE_W'(HOLD - 1)) |-> capture_en);

  start_after_full_set: assert property (@(posedge clk) disable iff (!rst_n)
    ref_start_q |-> set_full);

  no_sample_collision: assert property (@(posedge clk) disable iff (!rst_n)
    (dp_write && sample_write) |-> sample_bank != work_bank);

endmodule
