// Top-level testbench of the canceller, checked against the reference model's cases.
`timescale 1ns/1ps

module pnc_tb;

  // CASE FLAGS
  localparam int FLAG_FRAME = 0;
  localparam int FLAG_LINE = 1;
  localparam int FLAG_RST_AFE = 2;
  localparam int FLAG_BAD_ORDER = 3;
  localparam int FLAG_RST_DSP_BEFORE = 4;
  localparam int FLAG_IDLE_BEFORE = 5;
  localparam int FLAG_CLEAR_BEFORE = 6;
  localparam int FLAG_CLEAR_HOP_BEFORE = 7;
  localparam int FLAG_AFE_IDLE_BEFORE = 10;

  // REGISTER MAP
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_MU_SHIFT = 12'h008;
  localparam logic [11:0] ADDR_EPS = 12'h00C;
  localparam logic [11:0] ADDR_HOP_SEQ = 12'h014;
  localparam logic [11:0] ADDR_HOP_LINE = 12'h018;
  localparam logic [11:0] ADDR_SYMBOL = 12'h010;
  localparam logic [11:0] ADDR_THRESH = 12'h030;
  localparam logic [11:0] ADDR_LINE_MASK0 = 12'h034;
  localparam logic [11:0] ADDR_LINE_MASK1 = 12'h038;
  localparam logic [11:0] ADDR_CMD = 12'h040;
  localparam logic [11:0] ADDR_STATUS = 12'h044;
  localparam logic [11:0] ADDR_SETS = 12'h048;
  localparam logic [11:0] ADDR_OVERRUNS = 12'h04C;
  localparam logic [11:0] ADDR_DISCARDS = 12'h050;
  localparam logic [11:0] ADDR_FRAME_DROPS = 12'h054;
  localparam logic [11:0] ADDR_TRUNCATIONS = 12'h058;
  localparam logic [11:0] ADDR_UNMAPPED = 12'h05C;
  localparam logic [31:0] ID_VALUE = 32'h504E_4302;
  localparam int CONFIG_REGS = 14;                  // CTRL to LINE_MASK1

  // RESET MASKS
  localparam logic [2:0] RESET_DSP = 3'b001;
  localparam logic [2:0] RESET_AFE = 3'b010;
  localparam logic [2:0] RESET_APB = 3'b100;
  localparam logic [2:0] RESET_ALL = 3'b111;

  // SIZES
  localparam int MAX_SETS = 1024;
  localparam int MAX_WORDS = 4096;
  localparam int MAX_META = 256;
  localparam int MAX_ERRORS_SHOWN = 20;
  localparam int BUFFER_WORDS = 256;
  localparam int MAX_CASE_WRITES = 64;

  // CLOCKS
  // Every delay in the bench is a constant, which lets the simulator leave
  // out zero-delay scheduling. clk_afe is exactly four clk_dsp periods.
  real period_ns = 8.0;                             // clk_dsp, from +period_ns
  int period_eighths = 64;                          // clk_dsp period in 1/8 ns
  real pclk_period_ns = 20.0;

  logic clk_dsp = 1'b0;
  logic pclk = 1'b0;
  logic scan_clk = 1'b0;
  logic afe_free = 1'b0;                            // free-running front-end clock
  logic afe_enable = 1'b1;                          // changed only while afe_free is low
  wire  clk_afe = afe_free & afe_enable;

  // DESIGN INPUTS
  logic rst_dsp_n = 1'b0;
  logic rst_afe_n = 1'b0;
  logic presetn = 1'b0;
  logic [11:0] afe_data [4];
  logic [3:0] afe_line [4];
  logic afe_valid [4];
  logic [23:0] afe_ref_data = '0;
  logic afe_ref_valid = 1'b0;
  logic rpt_ready = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  logic disp_line = 1'b0;
  logic disp_frame = 1'b0;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [pnc_pkg::SCAN_CHAINS-1:0] scan_in = '0;

  // DESIGN OUTPUTS
  logic [31:0] rpt_data;
  logic rpt_valid;
  logic rpt_last;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic [pnc_pkg::SCAN_CHAINS-1:0] scan_out;

  pnc_top dut (
    .clk_dsp      (clk_dsp),
    .clk_afe      (clk_afe),
    .pclk         (pclk),
    .scan_clk     (scan_clk),
    .rst_dsp_n    (rst_dsp_n),
    .rst_afe_n    (rst_afe_n),
    .presetn      (presetn),
    .afe_s0_data  (afe_data[0]),
    .afe_s0_line  (afe_line[0]),
    .afe_s0_valid (afe_valid[0]),
    .afe_s1_data  (afe_data[1]),
    .afe_s1_line  (afe_line[1]),
    .afe_s1_valid (afe_valid[1]),
    .afe_s2_data  (afe_data[2]),
    .afe_s2_line  (afe_line[2]),
    .afe_s2_valid (afe_valid[2]),
    .afe_s3_data  (afe_data[3]),
    .afe_s3_line  (afe_line[3]),
    .afe_s3_valid (afe_valid[3]),
    .afe_ref_data (afe_ref_data),
    .afe_ref_valid(afe_ref_valid),
    .rpt_data     (rpt_data),
    .rpt_valid    (rpt_valid),
    .rpt_last     (rpt_last),
    .rpt_ready    (rpt_ready),
    .apb_paddr    (apb_paddr),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .disp_line    (disp_line),
    .disp_frame   (disp_frame),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // RUN STATE
  string test_name = "";
  int seed = 1;
  logic [31:0] random_state = 32'h1;
  int errors = 0;
  bit init_done = 1'b0;
  longint dsp_cycles = 0;

  // CASE DATA
  string case_name = "";
  logic [31:0] meta [MAX_META];
  logic [23:0] sets [MAX_SETS * 65];
  logic [31:0] flags [MAX_SETS];
  logic [31:0] expect_words [MAX_WORDS];
  logic [31:0] expect_regs [5];
  int set_count = 0;
  int report_count = 0;
  int spacing = 32;
  int setting_count = 0;

  // WRITES DURING A CASE
  logic [31:0] case_writes [1 + 4 * MAX_CASE_WRITES];  // count, then set, delay, address, data
  logic [31:0] either_words [MAX_WORDS];            // word accepted instead, where the mask is open
  int case_write_count = 0;

  // DELIVERY POSITION
  int current_set = -1;
  int current_line = -1;
  int expected_sets = 0;                            // processed since rst_dsp_n
  bit afe_stop_run = 1'b0;
  bit afe_stopped = 1'b0;
  int afe_stops = 0;
  bit overfull_run = 1'b0;
  bit short_strobes = 1'b0;
  int strobe_count = 0;
  bit shift_active = 1'b0;                          // report stream runs on scan_clk

  // REPORT STREAM
  logic [31:0] words [MAX_WORDS];
  bit word_last [MAX_WORDS];
  int word_count = 0;
  int ready_mode = 0;                               // 0 always, 1 random, 2 held low
  bit pending = 1'b0;
  logic [31:0] pending_data = '0;
  logic pending_last = 1'b0;
  bit dsp_reset_event = 1'b0;
  bit dsp_reset_low = 1'b0;

  // APB MASTER STATE
  bit apb_lock = 1'b0;
  bit apb_in_access = 1'b0;
  longint apb_done_cycle = 0;
  realtime apb_ready_time = 0;
  int dsp_resets = 0;
  realtime dsp_release_time = 0;
  realtime apb_release_time = 0;
  realtime pclk_rise_time = 0;
  int apb_release_waits = 0;                        // added by the presetn release, last access
  int apb_release_waits_high = 0;
  int apb_cycles = 0;                               // from the access phase, last access
  bit presetn_low = 1'b0;

  // HELPERS
  function automatic logic [31:0] rand32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic string word_text(input logic [31:0] w);
    return $sformatf("%08h (present %0d bit %0d hop %0d pos %0d mag %0d)",
                     w, w[31], w[30], w[29:28], w[27:14], w[13:0]);
  endfunction

  task automatic error(input string text);
    errors++;
    if (errors <= MAX_ERRORS_SHOWN)
      $display("ERROR %0.1f ns: %s", $realtime, text);
  endtask

  task automatic note(input string text);
    $display("NOTE %0.1f ns: %s", $realtime, text);
  endtask

  task automatic dsp_wait(input int cycles);
    repeat (cycles) @(posedge clk_dsp);
  endtask

  // Reads of STATUS and the counters and writes of CMD cross to clk_dsp.
  function automatic bit is_dsp_access(input bit write, input logic [11:0] addr);
    if (write)
      return addr == ADDR_CMD;
    return addr >= ADDR_STATUS && addr <= ADDR_TRUNCATIONS;
  endfunction

  function automatic logic [11:0] config_addr(input int index);
    return 12'h004 + 12'(4 * index);
  endfunction

  function automatic logic [31:0] config_reset(input int index);
    case (index)
      0: return 32'h7;
      1: return 32'h6;
      2: return 32'h400;
      3: return 32'h0;
      4: return 32'hE4;
      5: return 32'h0;
      6: return 32'h200;
      7: return 32'h2000;
      8: return 32'h2800;
      9: return 32'h3000;
      10: return 32'h3800;
      11: return 32'h1000;
      default: return 32'h0;
    endcase
  endfunction

  function automatic logic [31:0] config_mask(input int index);
    case (index)
      0: return 32'h7;
      1: return 32'hF;
      2: return 32'hFF_FFFF;
      3: return 32'h3;
      4: return 32'hFF;
      5, 6: return 32'hFFF;
      7, 8, 9, 10: return 32'hFFFF;
      11: return 32'h1FF_FFFF;
      default: return 32'hFFFF_FFFF;
    endcase
  endfunction

  // CLOCK GENERATORS
  task automatic eighths_delay(input int count);
    repeat (count) #0.125;
  endtask

  task automatic phase_delay(input logic [1:0] select);
    case (select)
      2'd0: #0.25;
      2'd1: #1.25;
      2'd2: #2.25;
      default: #3.25;
    endcase
  endtask

  task automatic start_clocks(input logic [1:0] afe_phase, input logic [1:0] pclk_phase);
    fork
      if (period_eighths == 64) begin
        forever #4.0 clk_dsp = ~clk_dsp;
      end else begin
        forever begin
          eighths_delay(period_eighths / 2);
          clk_dsp = ~clk_dsp;
        end
      end
      begin
        phase_delay(afe_phase);
        if (period_eighths == 64) begin
          forever #16.0 afe_free = ~afe_free;
        end else begin
          forever begin
            eighths_delay(2 * period_eighths);
            afe_free = ~afe_free;
          end
        end
      end
      begin
        phase_delay(pclk_phase);
        #0.35;
        forever #10.0 pclk = ~pclk;
      end
      forever #10.0 scan_clk = ~scan_clk;
    join_none
  endtask

  always @(posedge clk_dsp)
    dsp_cycles <= dsp_cycles + 1;

  // REPORT STREAM MONITOR
  // Outputs are sampled and rpt_ready is driven on the falling edge, so the
  // values seen here are those at the next rising edge.
  always @(negedge rst_dsp_n) begin
    dsp_reset_event = 1'b1;
    dsp_resets++;
  end

  always @(negedge clk_dsp) begin
    bit ready_next;
    bit reset_seen;

    // The stream runs on scan_clk in shift mode and is not judged there.
    if (shift_active) begin
      pending = 1'b0;
    end else begin
      reset_seen = dsp_reset_event || !rst_dsp_n;
      dsp_reset_event = 1'b0;

      if (init_done && $isunknown(rpt_valid))
        error("rpt_valid is unknown");
      if (init_done && rpt_valid === 1'b1 && ($isunknown(rpt_data) || $isunknown(rpt_last)))
        error("rpt_data or rpt_last unknown while rpt_valid is high");
      if (dsp_reset_low && !rst_dsp_n && rpt_valid !== 1'b0)
        error("rpt_valid high while rst_dsp_n is low");
      dsp_reset_low = !rst_dsp_n;

      if (pending && !reset_seen) begin
        if (rpt_valid !== 1'b1)
          error("rpt_valid fell before the word was taken");
        else if (rpt_data !== pending_data || rpt_last !== pending_last)
          error($sformatf("report word changed while stalled: %08h/%0d became %08h/%0d",
                          pending_data, pending_last, rpt_data, rpt_last));
      end

      case (ready_mode)
        0: ready_next = 1'b1;
        1: ready_next = (rand32() & 32'h3) != 0;
        default: ready_next = 1'b0;
      endcase
      rpt_ready = ready_next;

      pending = 1'b0;
      if (rpt_valid === 1'b1 && rst_dsp_n) begin
        if (ready_next) begin
          if (word_count < MAX_WORDS) begin
            words[word_count] = rpt_data;
            word_last[word_count] = rpt_last;
          end
          word_count++;
        end else begin
          pending = 1'b1;
          pending_data = rpt_data;
          pending_last = rpt_last;
        end
      end
    end
  end

  // APB MONITOR
  always @(posedge pclk)
    pclk_rise_time = $realtime;

  always @(negedge pclk) begin
    if (presetn_low && !presetn && apb_pready !== 1'b0)
      error("apb_pready not low while presetn is low");
    presetn_low = !presetn;
    if (init_done && ($isunknown(apb_pready) || $isunknown(apb_pslverr)))
      error("apb_pready or apb_pslverr is unknown");
  end

  // WAIT STATES AFTER PRESETN
  // The release reaches the registers on the second rising pclk edge after
  // presetn rises, or on the third when presetn rises less than the
  // synchronizer's recovery time ahead of the first. An access whose setup
  // phase ends k edges ahead of that edge takes k more wait states. The bench
  // takes 1 ns as the recovery window, above the flop's recovery time at the
  // slow corner.
  localparam int PCLK_ACCESS_CYCLES = 2;            // access phase and the completing cycle
  localparam real RECOVERY_NS = 1.0;

  task automatic release_wait_states(input realtime setup_end, output int low, output int high,
                                     output bit before_release);
    longint lead_ps, period_ps, ahead_ps;
    int edge_index;
    lead_ps = longint'((setup_end - apb_release_time) * 1000.0);
    period_ps = longint'(pclk_period_ns * 1000.0);
    before_release = lead_ps < 0;
    low = 0;
    high = 0;
    if (before_release)
      return;
    edge_index = int'(lead_ps / period_ps) + 1;           // 1 for the first edge at or after the release
    ahead_ps = lead_ps % period_ps;
    low = (edge_index < 2) ? 2 - edge_index : 0;
    high = low;
    if (real'(ahead_ps) < RECOVERY_NS * 1000.0)
      high = (edge_index < 3) ? 3 - edge_index : 0;
  endtask

  // APB MASTER
  // Signals change on the falling edge of pclk. With now set the caller is
  // already on a falling edge and the setup phase starts at once. cycles
  // counts falling edges from the one that raises apb_penable.
  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit slverr, output bit aborted,
                            input bit now = 1'b0);
    int cycles;
    int resets_before;
    bit reset_during;
    bit dsp_settled;
    int waits_low;
    int waits_high;
    bit before_release;
    realtime start;

    if (!now)
      @(negedge pclk);
    while (apb_lock)
      @(negedge pclk);
    apb_lock = 1'b1;
    start = $realtime;
    resets_before = dsp_resets;
    reset_during = !rst_dsp_n;
    // both synchronizers have passed the release of rst_dsp_n
    dsp_settled = rst_dsp_n && start > dsp_release_time + 3.0 * pclk_period_ns + 2.0 * period_ns;
    rdata = '0;
    slverr = 1'b0;
    aborted = 1'b0;

    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = write ? wdata : 32'h0;
    @(negedge pclk);
    release_wait_states(pclk_rise_time, waits_low, waits_high, before_release);
    apb_release_waits = waits_low;
    apb_release_waits_high = waits_high;
    apb_penable = 1'b1;
    apb_in_access = 1'b1;
    cycles = 1;

    forever begin
      if (!presetn) begin
        aborted = 1'b1;
        break;
      end
      if (apb_pready === 1'b1) begin
        rdata = apb_prdata;
        slverr = apb_pslverr;
        break;
      end
      if (cycles >= 64) begin
        error($sformatf("APB access to %03h not completed in 64 cycles", addr));
        aborted = 1'b1;
        break;
      end
      @(negedge pclk);
      if (!rst_dsp_n)
        reset_during = 1'b1;
      cycles++;
    end
    apb_in_access = 1'b0;
    apb_cycles = cycles;
    apb_done_cycle = dsp_cycles;
    apb_ready_time = $realtime - pclk_period_ns / 2.0;
    if (dsp_resets != resets_before)
      reset_during = 1'b1;

    if (!aborted) begin
      if ($isunknown(slverr) || (!write && !slverr && $isunknown(rdata)))
        error($sformatf("APB %s of %03h returned unknown bits", write ? "write" : "read", addr));
      if (before_release)
        error($sformatf("APB access to %03h completed after a setup phase in presetn", addr));
      if (!is_dsp_access(write, addr) &&
          (cycles < PCLK_ACCESS_CYCLES + waits_low || cycles > PCLK_ACCESS_CYCLES + waits_high))
        error($sformatf("APB access to %03h took %0d cycles from the access phase, expected %0d to %0d",
                        addr, cycles, PCLK_ACCESS_CYCLES + waits_low, PCLK_ACCESS_CYCLES + waits_high));
      if (is_dsp_access(write, addr) && !reset_during && cycles > 16 + waits_high)
        error($sformatf("APB access to %03h took %0d cycles from the access phase", addr, cycles));
      if (waits_high > 0)
        note($sformatf("APB access to %03h %0.1f ns after presetn rose: %0d cycles", addr,
                       start - apb_release_time, cycles));
      if (is_dsp_access(write, addr) && !write && dsp_settled && !reset_during && slverr)
        error($sformatf("read of %03h ended with PSLVERR with clk_dsp out of reset", addr));
      @(negedge pclk);
    end
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_lock = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    bit slverr, aborted;
    apb_access(1'b1, addr, data, unused, slverr, aborted);
    if (slverr || aborted)
      error($sformatf("APB write of %03h ended with %s", addr, aborted ? "abort" : "PSLVERR"));
  endtask

  task automatic apb_read(input logic [11:0] addr, output logic [31:0] data);
    bit slverr, aborted;
    apb_access(1'b0, addr, 32'h0, data, slverr, aborted);
    if (slverr || aborted)
      error($sformatf("APB read of %03h ended with %s", addr, aborted ? "abort" : "PSLVERR"));
  endtask

  task automatic expect_reg(input logic [11:0] addr, input logic [31:0] value, input string what);
    logic [31:0] data;
    apb_read(addr, data);
    if (data !== value)
      error($sformatf("%s: register %03h reads %08h, expected %08h", what, addr, data, value));
  endtask

  // Reads a clk_dsp register, retrying while clk_dsp is still in reset.
  task automatic apb_read_settled(input logic [11:0] addr, output logic [31:0] data);
    bit slverr, aborted;
    int tries;
    tries = 0;
    do begin
      apb_access(1'b0, addr, 32'h0, data, slverr, aborted);
      tries++;
    end while ((slverr || aborted) && tries < 32);
    if (slverr || aborted)
      error($sformatf("register %03h still ends with PSLVERR after %0d reads", addr, tries));
  endtask

  task automatic read_counters(output logic [31:0] count_sets, output logic [31:0] count_overruns,
                               output logic [31:0] count_discards);
    apb_read_settled(ADDR_SETS, count_sets);
    apb_read_settled(ADDR_OVERRUNS, count_overruns);
    apb_read_settled(ADDR_DISCARDS, count_discards);
  endtask

  // STROBES AND RESETS
  // Strobes start between clk_dsp edges and stay high over four rising edges.
  task automatic pulse_frame();
    if (short_strobes) begin
      pulse_short(1'b1);
    end else begin
      disp_frame = 1'b1;
      repeat (5) @(posedge clk_dsp);
      disp_frame = 1'b0;
    end
  endtask

  task automatic pulse_line();
    if (short_strobes) begin
      pulse_short(1'b0);
    end else begin
      disp_line = 1'b1;
      repeat (5) @(posedge clk_dsp);
      disp_line = 1'b0;
    end
  endtask

  // Short strobes are high for exactly three clk_dsp periods. Their start
  // steps through the cycle after a rising edge, the edge itself included,
  // where the synchronizer may or may not take the first and last sample.
  localparam int STROBE_PHASES = 6;

  function automatic int strobe_phase(input int index);
    case (index % STROBE_PHASES)
      0: return 0;
      1: return period_eighths / 16;
      2: return 5 * period_eighths / 16;
      3: return period_eighths / 2;
      4: return 13 * period_eighths / 16;
      default: return period_eighths - 1;
    endcase
  endfunction

  task automatic pulse_short(input bit frame);
    int phase;
    phase = strobe_phase(strobe_count);
    strobe_count++;
    @(posedge clk_dsp);
    eighths_delay(phase);
    if (frame)
      disp_frame = 1'b1;
    else
      disp_line = 1'b1;
    eighths_delay(3 * period_eighths);
    if (frame)
      disp_frame = 1'b0;
    else
      disp_line = 1'b0;
  endtask

  // Releases note their time at once, because an access may start in the
  // same time step.
  task automatic release_dsp();
    rst_dsp_n = 1'b1;
    dsp_release_time = $realtime;
  endtask

  task automatic release_apb();
    presetn = 1'b1;
    apb_release_time = $realtime;
  endtask

  // Each selected reset is held for exactly its minimum low time.
  task automatic pulse_resets_min(input logic [2:0] mask);
    fork
      if (mask[0]) begin
        rst_dsp_n = 1'b0;
        #48.0;
        release_dsp();
      end
      if (mask[1]) begin
        rst_afe_n = 1'b0;
        #64.0;
        rst_afe_n = 1'b1;
      end
      if (mask[2]) begin
        presetn = 1'b0;
        #40.0;
        release_apb();
      end
    join
  endtask

  // CASE FILES
  // Cases are read from the tests folder beside the bench's own tb folder, so that a patched copy of
  // the bench elsewhere reads the cases patched with it.
  function automatic string case_root();
    string source;
    int slashes;
    source = `__FILE__;
    slashes = 0;
    for (int i = source.len() - 1; i >= 0; i--) begin
      if (source.getc(i) == "/") begin
        slashes++;
        if (slashes == 2)
          return {source.substr(0, i), "tests/cases/"};
      end
    end
    return "tests/cases/";
  endfunction

  task automatic load_case(input string name);
    string dir;
    dir = {case_root(), name, "/"};
    case_name = name;
    foreach (meta[i]) meta[i] = 32'hFFFF_FFFF;
    foreach (expect_words[i]) expect_words[i] = 32'hFFFF_FFFF;
    foreach (flags[i]) flags[i] = 32'h0;
    foreach (expect_regs[i]) expect_regs[i] = 32'hFFFF_FFFF;
    $readmemh({dir, "meta.hex"}, meta);
    $readmemh({dir, "sets.hex"}, sets);
    $readmemh({dir, "flags.hex"}, flags);
    $readmemh({dir, "expect.hex"}, expect_words);
    $readmemh({dir, "regs.hex"}, expect_regs);
    if (meta[0] === 32'hFFFF_FFFF || $isunknown(meta[0])) begin
      error($sformatf("case %s could not be read", name));
      set_count = 0;
      return;
    end
    set_count = meta[0];
    report_count = meta[1];
    spacing = meta[2];
    setting_count = meta[3];
    if (set_count > MAX_SETS || report_count > MAX_WORDS || 4 + 2 * setting_count > MAX_META || spacing < 16)
      error($sformatf("case %s is outside the bench's sizes", name));
    note($sformatf("case %s: %0d sets, %0d reports, spacing %0d, %0d settings",
                   name, set_count, report_count, spacing, setting_count));
  endtask

  task automatic apply_config();
    for (int i = 0; i < setting_count; i++)
      apb_write(meta[4 + 2 * i][11:0], meta[5 + 2 * i]);
  endtask

  // FRONT-END BUSES
  task automatic drive_idle();
    for (int k = 0; k < 4; k++) begin
      afe_valid[k] = 1'b0;
      afe_line[k] = 4'h0;
      afe_data[k] = 12'h0;
    end
    afe_ref_valid = 1'b0;
    afe_ref_data = 24'h0;
  endtask

  // Line c of set n on all four buses. BAD_ORDER swaps lines 6 and 7 on s2.
  task automatic drive_line(input int n, input int c, input bit bad_order);
    int base;
    int index;
    base = (n % set_count) * 65;
    for (int k = 0; k < 4; k++) begin
      index = c;
      if (bad_order && k == 2 && c == 6)
        index = 7;
      if (bad_order && k == 2 && c == 7)
        index = 6;
      afe_valid[k] = 1'b1;
      afe_line[k] = 4'(index);
      afe_data[k] = sets[base + 16 * k + index][11:0];
    end
    afe_ref_valid = (c == 0);
    afe_ref_data = (c == 0) ? sets[base + 64] : 24'h0;
  endtask

  // CLEAR_BUSY must stay high for the clear's 512 or 128 cycles, less the
  // latency of the write's acknowledge, and fall soon after.
  task automatic clear_taps(input logic [31:0] command);
    logic [31:0] status;
    longint accepted;
    longint busy;
    int length;
    int polls;
    length = command[1] ? 128 : 512;
    dsp_wait(400);
    apb_write(ADDR_CMD, command);
    accepted = apb_done_cycle;
    polls = 0;
    do begin
      apb_read(ADDR_STATUS, status);
      polls++;
    end while (status[0] && polls < 400);
    busy = apb_done_cycle - accepted;
    if (status[0])
      error("STATUS.CLEAR_BUSY did not fall");
    else if (busy < length - 16 || busy > length + 200)
      error($sformatf("CMD %0h: CLEAR_BUSY fell %0d cycles after the write, clear of %0d",
                      command, busy, length));
    else
      note($sformatf("CMD %0h: CLEAR_BUSY fell %0d cycles after the write", command, busy));
  endtask

  task automatic stop_afe_clock();
    @(negedge afe_free);
    afe_enable = 1'b0;
    afe_stopped = 1'b1;
    afe_stops++;
    drive_idle();
  endtask

  task automatic restart_afe_clock();
    @(negedge afe_free);
    afe_enable = 1'b1;
    afe_stopped = 1'b0;
  endtask

  task automatic rst_dsp_before(input int n);
    logic [31:0] count;
    dsp_wait(3000);
    if (afe_stopped) begin
      apb_read(ADDR_SETS, count);
      if (count !== 32'(expected_sets))
        error($sformatf("after clk_afe stopped, SETS is %0d, expected %0d (the last set must be processed)",
                        count, expected_sets));
      else
        note($sformatf("clk_afe stopped after set %0d: SETS %0d", n - 1, count));
    end
    pulse_frame();
    dsp_wait(1000);
    rst_dsp_n = 1'b0;
    #100.0;
    release_dsp();
    expected_sets = 0;
    if (afe_stopped) begin
      dsp_wait(1500 - 128);
      restart_afe_clock();
      dsp_wait(128 - 4);
    end else begin
      dsp_wait(1500);
    end
  endtask

  // The front end goes idle after a set that ends a symbol, with clk_afe
  // stopped in the clock-stop run. The first frame strobe must send that
  // report at once, and the second, with nothing filled, must send nothing.
  task automatic idle_front_end(input int n);
    logic [31:0] count;
    int words_before;
    int words_after;
    words_before = word_count;
    dsp_wait(1000);
    if (afe_stopped) begin
      apb_read(ADDR_SETS, count);
      if (count !== 32'(expected_sets))
        error($sformatf("clk_afe stopped after set %0d: SETS is %0d, expected %0d", n - 1, count, expected_sets));
    end
    pulse_frame();
    dsp_wait(1000);
    words_after = word_count;
    if (words_after == words_before)
      error($sformatf("front end idle after set %0d: no report sent at the next disp_frame", n - 1));
    else if (!word_last[words_after - 1])
      error("front end idle: the last word sent has no rpt_last");
    pulse_frame();
    dsp_wait(1000);
    if (word_count != words_after)
      error($sformatf("front end idle: a disp_frame with nothing filled sent %0d words", word_count - words_after));
    expect_reg(ADDR_FRAME_DROPS, 32'h0, "FRAME_DROPS with the front end idle");
    note($sformatf("front end idle after set %0d: %0d words sent, clk_afe %s", n - 1,
                   words_after - words_before, afe_stopped ? "stopped" : "running"));
    if (afe_stopped)
      restart_afe_clock();
  endtask

  // One set of the case: the actions before it, 16 lines, then idle cycles
  // up to its spacing. Line c is driven on the falling edge before the
  // rising edge that samples it.
  task automatic deliver_set(input int n, input logic [31:0] set_flags, input int set_spacing,
                             input int first_line = 0);
    bit stop_after;
    if (first_line == 0) begin
      if (set_flags[FLAG_RST_DSP_BEFORE])
        rst_dsp_before(n);
      if (set_flags[FLAG_IDLE_BEFORE])
        dsp_wait(2000);
      if (set_flags[FLAG_AFE_IDLE_BEFORE])
        idle_front_end(n);
      if (set_flags[FLAG_CLEAR_BEFORE])
        clear_taps(32'h1);
      if (set_flags[FLAG_CLEAR_HOP_BEFORE])
        clear_taps(32'h3 | (32'(set_flags[9:8]) << 4));
    end
    stop_after = afe_stop_run && n + 1 < set_count &&
                 (flags[n + 1][FLAG_RST_DSP_BEFORE] || flags[n + 1][FLAG_AFE_IDLE_BEFORE]);

    for (int c = first_line; c < set_spacing; c++) begin
      @(negedge afe_free);
      current_set = n;
      current_line = c;
      if (c < 16)
        drive_line(n, c, set_flags[FLAG_BAD_ORDER]);
      else
        drive_idle();
      if (c == 0 && case_write_count > 0)
        start_case_writes(n);
      if (c == 4 && set_flags[FLAG_LINE])
        fork pulse_line(); join_none
      if (c == 8 && set_flags[FLAG_FRAME])
        fork pulse_frame(); join_none
      if (c == 9 && set_flags[FLAG_RST_AFE])
        fork
          begin
            rst_afe_n = 1'b0;
            #100.0;
            rst_afe_n = 1'b1;
          end
        join_none
      if (c == 15 && stop_after) begin
        // the rising edge that samples line 15 is the last one
        stop_afe_clock();
        c++;
      end
    end
    if (!set_flags[FLAG_RST_AFE] && !set_flags[FLAG_BAD_ORDER])
      expected_sets++;
  endtask

  // WRITES DURING A CASE
  // A write listed for set n starts its delay on the falling edge that drives line 0 of the set.
  task automatic case_write_after(input int delay, input logic [11:0] addr, input logic [31:0] data);
    dsp_wait(delay);
    apb_write(addr, data);
  endtask

  task automatic start_case_writes(input int n);
    for (int i = 0; i < case_write_count; i++)
      if (case_writes[1 + 4 * i] == 32'(n))
        fork
          automatic int delay = int'(case_writes[2 + 4 * i]);
          automatic logic [11:0] addr = case_writes[3 + 4 * i][11:0];
          automatic logic [31:0] data = case_writes[4 + 4 * i];
          case_write_after(delay, addr, data);
        join_none
  endtask

  task automatic load_case_writes(input string file_name);
    foreach (case_writes[i]) case_writes[i] = 32'h0;
    $readmemh({case_root(), case_name, "/", file_name}, case_writes);
    case_write_count = case_writes[0];
  endtask

  // Sets at a spacing of 16 leave no idle cycle, so the buses are idled
  // after the last one to avoid sampling its line 15 again.
  task automatic play(input int first, input int count, input int set_spacing,
                      input logic [31:0] flag_mask);
    for (int n = first; n < first + count; n++)
      deliver_set(n, flags[n % set_count] & flag_mask, set_spacing);
    if (set_spacing == 16) begin
      @(negedge afe_free);
      drive_idle();
    end
  endtask

  // START-UP
  // Resets are released one after another, the case settings are written,
  // and traffic starts 1500 cycles after rst_dsp_n, after the tap clear.
  task automatic start_up(input bit write_config);
    longint release_cycle;
    drive_idle();
    rst_dsp_n = 1'b0;
    rst_afe_n = 1'b0;
    presetn = 1'b0;
    #200.0;
    rst_afe_n = 1'b1;
    #7.0;
    release_apb();
    #11.0;
    release_dsp();
    release_cycle = dsp_cycles;
    init_done = 1'b1;
    if (write_config)
      apply_config();
    while (dsp_cycles < release_cycle + 1500)
      @(posedge clk_dsp);
  endtask

  task automatic finish_case();
    dsp_wait(3000);
    pulse_frame();
    dsp_wait(600);
  endtask

  // CHECKS
  // The first count words received against the first count of the case.
  task automatic check_words(input int count);
    int shown;
    shown = 0;
    for (int i = 0; i < count; i++) begin
      if (words[i] !== expect_words[i]) begin
        error($sformatf("case %s report word %0d: expected %s, got %s", case_name, i,
                        word_text(expect_words[i]), word_text(words[i])));
        shown++;
        if (shown >= 4)
          break;
      end
    end
  endtask

  task automatic check_all_words();
    if (word_count != report_count)
      error($sformatf("case %s: %0d report words received, %0d expected",
                      case_name, word_count, report_count));
    check_words((word_count < report_count) ? word_count : report_count);
    if (word_count > 0 && !word_last[word_count - 1])
      error("the last word received has no rpt_last");
    note($sformatf("%0d report words compared", (word_count < report_count) ? word_count : report_count));
  endtask

  task automatic check_regs();
    logic [31:0] data;
    string names [5];
    names = '{"SETS", "OVERRUNS", "DISCARDS", "FRAME_DROPS", "TRUNCATIONS"};
    for (int i = 0; i < 5; i++) begin
      apb_read(ADDR_SETS + 12'(4 * i), data);
      if (expect_regs[i] !== 32'hFFFF_FFFF && data !== expect_regs[i])
        error($sformatf("case %s: %s is %0d, expected %0d", case_name, names[i], data, expect_regs[i]));
    end
  endtask

  // RUN: CASE PLAYBACK
  task automatic run_case(input string name);
    load_case(name);
    if (set_count == 0)
      return;
    ready_mode = 1;
    start_up(1'b1);
    play(0, set_count, spacing, 32'hFFFF_FFFF);
    finish_case();
    check_all_words();
    check_regs();
  endtask

  // LINE MASK CASES
  // The case writes LINE_MASK0 and LINE_MASK1 while it plays. expect.hex holds each report with the
  // mask in force before the writes near its symbol end, either.hex with the mask after them. Where
  // the two differ, the copy may meet the symbol's line arrival, and the report must match one of
  // them whole. Over the stepped writes both must be seen, or the steps missed the arrival.
  task automatic mask_error(input string text);
    error(text);
    $error("%s", text);
  endtask

  task automatic load_mask_writes();
    load_case_writes("masks.hex");
    foreach (either_words[i]) either_words[i] = 32'hFFFF_FFFF;
    $readmemh({case_root(), case_name, "/either.hex"}, either_words);
    if (case_write_count == 0 || case_write_count > MAX_CASE_WRITES)
      mask_error($sformatf("case %s: %0d mask writes", case_name, case_write_count));
  endtask

  task automatic check_mask_words();
    int old_seen;
    int new_seen;
    if (word_count != report_count)
      mask_error($sformatf("case %s: %0d report words received, %0d expected", case_name, word_count, report_count));
    old_seen = 0;
    new_seen = 0;
    for (int i = 0; i < word_count && i < report_count; i++) begin
      if (expect_words[i] === either_words[i]) begin
        if (words[i] !== expect_words[i])
          mask_error($sformatf("case %s report %0d: expected %s, got %s", case_name, i,
                               word_text(expect_words[i]), word_text(words[i])));
      end else if (words[i] === expect_words[i]) begin
        old_seen++;
        note($sformatf("case %s report %0d: old mask", case_name, i));
      end else if (words[i] === either_words[i]) begin
        new_seen++;
        note($sformatf("case %s report %0d: new mask", case_name, i));
      end else begin
        mask_error($sformatf("case %s report %0d uses neither mask whole: got %s, old mask %s, new mask %s",
                             case_name, i, word_text(words[i]), word_text(expect_words[i]),
                             word_text(either_words[i])));
      end
    end
    if (old_seen + new_seen > 0 && (old_seen == 0 || new_seen == 0))
      mask_error($sformatf("case %s: the stepped mask writes did not straddle the line arrival (%0d old, %0d new)",
                           case_name, old_seen, new_seen));
    if (word_count > 0 && !word_last[word_count - 1])
      mask_error("the last word received has no rpt_last");
    note($sformatf("case %s: %0d report words compared, %0d with the old and %0d with the new mask at a meeting",
                   case_name, (word_count < report_count) ? word_count : report_count, old_seen, new_seen));
  endtask

  // Played from a fresh start after the run's own steps
  task automatic run_mask_case(input string name);
    load_case(name);
    if (set_count == 0)
      return;
    load_mask_writes();
    word_count = 0;
    expected_sets = 0;
    ready_mode = 1;
    start_up(1'b1);
    play(0, set_count, spacing, 32'hFFFF_FFFF);
    finish_case();
    case_write_count = 0;
    check_mask_words();
    check_regs();
  endtask

  // CONFIGURATION STEP CASES
  // The case writes CTRL and SYMBOL while it plays, each write 30 to 58 cycles after the lanes take a
  // set, so that its copy lands inside that set. A set keeps the values held at its take, so every
  // report has one expected word. Both registers must read back their last written value.
  task automatic run_step_case(input string name);
    logic [31:0] last_ctrl;
    logic [31:0] last_symbol;
    load_case(name);
    if (set_count == 0)
      return;
    load_case_writes("steps.hex");
    if (case_write_count == 0 || case_write_count > MAX_CASE_WRITES)
      error($sformatf("case %s: %0d configuration steps", case_name, case_write_count));
    last_ctrl = config_reset(0);
    last_symbol = config_reset(3);
    for (int i = 0; i < setting_count; i++) begin
      if (meta[4 + 2 * i][11:0] == ADDR_CTRL)
        last_ctrl = meta[5 + 2 * i];
      if (meta[4 + 2 * i][11:0] == ADDR_SYMBOL)
        last_symbol = meta[5 + 2 * i];
    end
    for (int i = 0; i < case_write_count && i < MAX_CASE_WRITES; i++) begin
      if (case_writes[3 + 4 * i][11:0] == ADDR_CTRL)
        last_ctrl = case_writes[4 + 4 * i];
      if (case_writes[3 + 4 * i][11:0] == ADDR_SYMBOL)
        last_symbol = case_writes[4 + 4 * i];
    end

    word_count = 0;
    expected_sets = 0;
    ready_mode = 1;
    start_up(1'b1);
    play(0, set_count, spacing, 32'hFFFF_FFFF);
    finish_case();
    case_write_count = 0;
    check_all_words();
    check_regs();
    expect_reg(ADDR_CTRL, last_ctrl & config_mask(0), "CTRL after the steps");
    expect_reg(ADDR_SYMBOL, last_symbol & config_mask(3), "SYMBOL after the steps");
  endtask

  // RUN: WORKLOAD
  // The two reads of SETS are exactly 150 sets apart, a whole number of
  // periods of every clock, so both see the crossing in the same phase.
  task automatic run_workload();
    logic [31:0] first_sets, second_sets, overruns;
    longint first_cycle, second_cycle;
    bit measured;
    load_case("workload");
    if (set_count == 0)
      return;
    if (set_count < 260)
      error("workload case too short for the throughput figure");
    ready_mode = 1;
    start_up(1'b1);
    measured = 1'b0;
    fork
      begin
        wait (current_set == 100 && current_line == 8);
        apb_read(ADDR_SETS, first_sets);
        first_cycle = apb_done_cycle;
        wait (current_set == 250 && current_line == 8);
        apb_read(ADDR_SETS, second_sets);
        second_cycle = apb_done_cycle;
        measured = 1'b1;
      end
    join_none
    play(0, set_count, spacing, 32'hFFFF_FFFF);
    finish_case();
    check_all_words();
    check_regs();

    apb_read(ADDR_OVERRUNS, overruns);
    if (overruns !== 0)
      error($sformatf("workload: %0d overruns", overruns));
    if (!measured || second_sets <= first_sets) begin
      error("workload: SETS did not advance between the two reads");
    end else begin
      longint elapsed, processed, interval;
      elapsed = second_cycle - first_cycle;
      processed = longint'(second_sets - first_sets);
      interval = (elapsed + processed - 1) / processed;
      note($sformatf("%0d sets in %0d clk_dsp cycles", processed, elapsed));
      $display("FIGURE sample_interval_cycles %0d", interval);
      if (interval > 128)
        error($sformatf("workload: sample interval %0d cycles exceeds 128", interval));
    end
  endtask

  // RUN: OVERRUN
  task automatic run_overrun();
    logic [31:0] count_sets, count_overruns, count_discards;
    int offered;
    load_case("workload");
    if (set_count == 0)
      return;
    ready_mode = 1;
    start_up(1'b1);
    offered = (set_count < 200) ? set_count : 200;
    play(0, offered, 16, (32'h1 << FLAG_FRAME) | (32'h1 << FLAG_LINE));
    finish_case();
    read_counters(count_sets, count_overruns, count_discards);
    note($sformatf("offered %0d: SETS %0d OVERRUNS %0d DISCARDS %0d",
                   offered, count_sets, count_overruns, count_discards));
    if (count_overruns == 0)
      error("no overrun counted with sets offered every 16 clk_afe cycles");
    if (count_sets + count_overruns + count_discards != 32'(offered))
      error($sformatf("SETS + OVERRUNS + DISCARDS = %0d, offered %0d",
                      count_sets + count_overruns + count_discards, offered));
    if (word_count > 0 && !word_last[word_count - 1])
      error("the last word received has no rpt_last");

    run_mask_case("mask");
  endtask

  // RUN: STALL
  // Symbols of the workload end at sets 63, 127 and so on. The host holds
  // rpt_ready low from set 125 to 270, over the case's frame strobe at 130
  // and extra strobes at 200, 230 and 262:
  //   130: words 0 and 1 swap and the host holds word 0
  //   200: word 2 fills while the read side is busy, dropped
  //   230: nothing filled, nothing happens
  //   262: word 3 fills while the read side is busy, dropped
  // The extra strobes move the hops, so no later word is compared.
  task automatic strobe_at(input int n);
    wait (current_set == n && current_line == 8);
    pulse_frame();
  endtask

  task automatic drops_at(input int n, input logic [31:0] expected);
    logic [31:0] drops;
    wait (current_set == n);
    apb_read(ADDR_FRAME_DROPS, drops);
    if (drops !== expected)
      error($sformatf("FRAME_DROPS is %0d at set %0d, expected %0d", drops, n, expected));
  endtask

  task automatic run_stall();
    load_case("workload");
    if (set_count == 0)
      return;
    if (set_count < 276 || report_count < 2 || !flags[130][FLAG_FRAME])
      error("stall run: the workload case is not as the run assumes");
    ready_mode = 1;
    start_up(1'b1);
    fork
      begin
        wait (current_set == 125);
        ready_mode = 2;
        wait (current_set == 270);
        ready_mode = 1;
      end
      strobe_at(200);
      strobe_at(230);
      strobe_at(262);
      drops_at(210, 32'd1);
      drops_at(268, 32'd2);
    join_none
    play(0, 276, spacing, 32'hFFFF_FFFF);
    dsp_wait(600);

    if (word_count != 2)
      error($sformatf("stall run: %0d words received, expected case words 0 and 1", word_count));
    for (int i = 0; i < 2 && i < word_count; i++) begin
      if (words[i] !== expect_words[i])
        error($sformatf("stall run: word %0d is %s, expected %s", i, word_text(words[i]),
                        word_text(expect_words[i])));
      if (word_last[i] != (i == 1))
        error($sformatf("stall run: word %0d has rpt_last %0d", i, word_last[i]));
    end
    expect_reg(ADDR_FRAME_DROPS, 32'd2, "FRAME_DROPS after the stall");
    expect_reg(ADDR_OVERRUNS, 32'd0, "OVERRUNS after the stall");
    expect_reg(ADDR_TRUNCATIONS, 32'd0, "TRUNCATIONS after the stall");
    if (overfull_run)
      overfull_frame(276);
  endtask

  // OVERFULL FRAME
  // With no frame strobe for 258 symbols of 64 sets, the fill buffer must
  // stop at 256 words, count one truncation, and send exactly those words
  // at the next strobe, with rpt_last on the last. The words follow from no
  // case, so only their count and framing are checked. The fill takes about
  // 17 ms of simulated time, so it is left out once the run has failed.
  task automatic overfull_frame(input int first);
    int words_before;
    int sent;
    int offered;
    if (errors != 0) begin
      note("overfull frame left out, the run has already failed");
      return;
    end
    expect_reg(ADDR_SYMBOL, 32'h0, "SYMBOL before the overfull frame");
    words_before = word_count;
    offered = (BUFFER_WORDS + 3) * 64;
    play(first, offered, spacing, 32'h0);
    dsp_wait(600);
    if (word_count != words_before)
      error($sformatf("%0d report words sent with no frame strobe", word_count - words_before));
    expect_reg(ADDR_TRUNCATIONS, 32'd1, "TRUNCATIONS after an overfull buffer");
    expect_reg(ADDR_FRAME_DROPS, 32'd2, "FRAME_DROPS after an overfull buffer");

    pulse_frame();
    dsp_wait(2000);
    sent = word_count - words_before;
    if (sent != BUFFER_WORDS)
      error($sformatf("overfull buffer sent %0d words, expected %0d", sent, BUFFER_WORDS));
    for (int i = words_before; i < word_count && i < MAX_WORDS; i++)
      if (word_last[i] != (i == word_count - 1))
        error($sformatf("overfull buffer: word %0d of %0d has rpt_last %0d", i - words_before, sent, word_last[i]));
    expect_reg(ADDR_TRUNCATIONS, 32'd1, "TRUNCATIONS after the overfull buffer was sent");
    note($sformatf("overfull buffer: %0d sets offered, %0d words sent", offered, sent));
  endtask

  // RUN: CLOCK STOP
  // The resets case is played with clk_afe stopped twice, each time from the
  // edge that samples line 15 of a set: before the clk_dsp reset, until
  // shortly before the next set, and while the front end is idle after a
  // report, over two frame strobes. The model does not see the stops, so the
  // reports still compare.
  task automatic run_afestop();
    int expected_stops;
    load_case("resets");
    if (set_count == 0)
      return;
    expected_stops = 0;
    for (int n = 1; n < set_count; n++)
      if (flags[n][FLAG_RST_DSP_BEFORE] || flags[n][FLAG_AFE_IDLE_BEFORE])
        expected_stops++;
    if (expected_stops != 2)
      error("afestop: the resets case is not as the run assumes");
    afe_stop_run = 1'b1;
    ready_mode = 1;
    start_up(1'b1);
    play(0, set_count, spacing, 32'hFFFF_FFFF);
    finish_case();
    if (afe_stops != expected_stops)
      error($sformatf("clk_afe was stopped %0d times, expected %0d", afe_stops, expected_stops));
    check_all_words();
    check_regs();
  endtask

  // RUN: RESETS IN MID-TRAFFIC
  bit phase_done = 1'b0;
  int release_set = 0;

  task automatic presetn_mid_traffic(input int at_set);
    logic [31:0] data, sets_before;
    bit slverr, aborted;
    apb_read(ADDR_SETS, sets_before);
    wait (current_set == at_set && current_line == 3);
    @(negedge pclk);
    presetn = 1'b0;

    // an access attempted in reset sees apb_pready low (monitor)
    apb_paddr = ADDR_CTRL;
    apb_pwrite = 1'b0;
    apb_psel = 1'b1;
    @(negedge pclk);
    apb_penable = 1'b1;
    repeat (8) @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    @(negedge pclk);

    // access in the first cycle after release, one wait state longer
    release_apb();
    apb_access(1'b0, ADDR_CTRL, 32'h0, data, slverr, aborted, 1'b1);
    if (slverr || aborted || data !== 32'h7)
      error($sformatf("first access after presetn: CTRL %08h, PSLVERR %0d", data, slverr));
    if (apb_release_waits != 1)
      error("first access after presetn: its setup phase did not end on the first pclk edge");
    expect_reg(ADDR_THRESH, 32'h1000, "THRESH after presetn");
    expect_reg(ADDR_MU_SHIFT, 32'h6, "MU_SHIFT after presetn");
    apb_read(ADDR_SETS, data);
    if (data < sets_before)
      error($sformatf("SETS went from %0d to %0d over presetn", sets_before, data));
    phase_done = 1'b1;
  endtask

  task automatic rst_dsp_mid_traffic(input int at_set);
    logic [31:0] data;
    bit slverr, aborted, normal_seen;
    int reads;

    wait (current_set == at_set && current_line == 2);
    fork
      begin
        apb_access(1'b0, ADDR_SETS, 32'h0, data, slverr, aborted);
        if (!slverr)
          error("a read of SETS pending at rst_dsp_n did not end with PSLVERR");
      end
      begin
        wait (apb_in_access);
        if (apb_pready !== 1'b0)
          error("read of SETS completed without a wait state");
        rst_dsp_n = 1'b0;
      end
    join

    // clk_dsp state fails, configuration stays writable
    apb_access(1'b0, ADDR_OVERRUNS, 32'h0, data, slverr, aborted);
    if (!slverr)
      error("read of OVERRUNS during rst_dsp_n did not end with PSLVERR");
    apb_write(ADDR_CTRL, 32'h3);
    apb_write(ADDR_HOP_LINE, 32'h2);
    expect_reg(ADDR_CTRL, 32'h3, "CTRL written during rst_dsp_n");
    repeat (6) @(negedge pclk);
    if (rst_dsp_n !== 1'b0)
      error("rst_dsp_n released early");

    // reads from the first cycle after release: PSLVERR, then normal ones
    @(negedge pclk);
    release_dsp();
    release_set = current_set;
    normal_seen = 1'b0;
    reads = 0;
    apb_access(1'b0, ADDR_SETS, 32'h0, data, slverr, aborted, 1'b1);
    forever begin
      reads++;
      if (!slverr && !aborted) begin
        if (!normal_seen && data !== 32'h0)
          error($sformatf("first SETS after rst_dsp_n reads %0d", data));
        normal_seen = 1'b1;
      end else if (normal_seen) begin
        error("PSLVERR after a normal completion following rst_dsp_n");
      end
      if (reads >= 20 || (normal_seen && reads >= 4))
        break;
      apb_access(1'b0, ADDR_SETS, 32'h0, data, slverr, aborted);
    end
    if (!normal_seen)
      error("no normal completion after rst_dsp_n released");
    note($sformatf("%0d reads of SETS after rst_dsp_n release", reads));
    expect_reg(ADDR_OVERRUNS, 32'h0, "OVERRUNS after rst_dsp_n");
    phase_done = 1'b1;
  endtask

  task automatic run_rstmid();
    logic [31:0] s0, o0, d0, s1, o1, d1, count;
    int words_before;
    int offered;

    load_case("workload");
    if (set_count == 0)
      return;
    ready_mode = 1;
    start_up(1'b1);
    apb_write(ADDR_THRESH, 32'h1234);
    apb_write(ADDR_MU_SHIFT, 32'h5);
    expect_reg(ADDR_THRESH, 32'h1234, "THRESH");
    play(0, 10, 32, 32'h0);
    dsp_wait(300);
    read_counters(s0, o0, d0);
    if (s0 !== 32'd10 || o0 !== 0 || d0 !== 0)
      error($sformatf("warm-up: SETS %0d OVERRUNS %0d DISCARDS %0d, expected 10 0 0", s0, o0, d0));

    // PRESETN ALONE
    phase_done = 1'b0;
    fork presetn_mid_traffic(15); join_none
    play(10, 20, 32, 32'h0);
    wait (phase_done);
    dsp_wait(300);
    read_counters(s1, o1, d1);
    if (s1 - s0 != 20 || o1 != o0 || d1 != d0)
      error($sformatf("presetn: 20 sets offered, SETS +%0d OVERRUNS +%0d DISCARDS +%0d",
                      s1 - s0, o1 - o0, d1 - d0));

    // RST_AFE_N ALONE
    // The set at 35 is cut at line 9 by four cycles of reset, and line 0 of
    // set 36 is sampled in the first clk_afe cycle after release.
    s0 = s1;
    o0 = o1;
    d0 = d1;
    play(30, 5, 32, 32'h0);
    for (int c = 0; c < 13; c++) begin
      @(negedge afe_free);
      current_set = 35;
      current_line = c;
      if (c < 9) begin
        drive_line(35, c, 1'b0);
      end else begin
        rst_afe_n = 1'b0;
        drive_idle();
      end
    end
    @(negedge afe_free);
    rst_afe_n = 1'b1;
    current_set = 36;
    current_line = 0;
    drive_line(36, 0, 1'b0);
    deliver_set(36, 32'h0, 32, 1);
    play(37, 13, 32, 32'h0);
    dsp_wait(300);
    read_counters(s1, o1, d1);
    note($sformatf("rst_afe_n: 20 sets offered, SETS +%0d DISCARDS +%0d", s1 - s0, d1 - d0));
    if (s1 - s0 < 18 || s1 - s0 > 19 || d1 - d0 < 1 || d1 - d0 > 2 || o1 != o0 ||
        (s1 - s0) + (d1 - d0) < 19 || (s1 - s0) + (d1 - d0) > 20)
      error($sformatf("rst_afe_n: 20 sets offered, SETS +%0d OVERRUNS +%0d DISCARDS +%0d",
                      s1 - s0, o1 - o0, d1 - d0));
    s0 = s1;
    d0 = d1;
    play(50, 10, 32, 32'h0);
    dsp_wait(300);
    read_counters(s1, o1, d1);
    if (s1 - s0 != 10 || d1 != d0 || o1 != o0)
      error($sformatf("after rst_afe_n: 10 sets offered, SETS +%0d OVERRUNS +%0d DISCARDS +%0d",
                      s1 - s0, o1 - o0, d1 - d0));

    // RST_DSP_N ALONE
    // CTRL is written with RPT_EN = 0 and HOP_LINE with 2 while clk_dsp is
    // in reset. The first symbol after it must give no report, and a frame
    // strobe followed by one line strobe must not change the hop.
    phase_done = 1'b0;
    fork rst_dsp_mid_traffic(65); join_none
    play(60, 10, 32, 32'h0);
    wait (phase_done);
    fork
      strobe_at(75);
      begin
        wait (current_set == 78 && current_line == 4);
        pulse_line();
      end
    join_none
    play(70, 76, 32, 32'h0);
    apb_read(ADDR_SETS, count);
    if (count < 72)
      error($sformatf("only %0d sets processed after rst_dsp_n, the first symbol has not ended", count));
    apb_read(ADDR_STATUS, count);
    if (count[2:1] !== 2'd0)
      error($sformatf("hop %0d after one line strobe with HOP_LINE = 2", count[2:1]));
    words_before = word_count;
    fork pulse_frame(); join_none
    play(146, 8, 32, 32'h0);
    if (word_count != words_before)
      error($sformatf("%0d report words with CTRL.RPT_EN = 0 written during rst_dsp_n",
                      word_count - words_before));

    // every set whose line 0 came after the release is processed or discarded
    read_counters(s1, o1, d1);
    offered = current_set - release_set;
    if (o1 !== 0 || d1 > 6 || s1 + d1 < 32'(offered - 1) || s1 + d1 > 32'(offered))
      error($sformatf("after rst_dsp_n: %0d sets offered, SETS %0d OVERRUNS %0d DISCARDS %0d",
                      offered, s1, o1, d1));

    run_mask_case("maskstep");
  endtask

  // RUN: MINIMUM RESETS
  // Each reset at its minimum length, alone and all together, started in
  // every pclk cycle of a configuration write and of a counter read, and in
  // every clk_afe cycle of a set. The delay inside the cycle is drawn from
  // the seed.
  task automatic fraction_delay(input int period_ns_whole);
    repeat ((rand32() % (period_ns_whole - 1)) + 1) #1.0;
  endtask

  function automatic string mask_name(input logic [2:0] mask);
    case (mask)
      RESET_DSP: return "rst_dsp_n";
      RESET_AFE: return "rst_afe_n";
      RESET_APB: return "presetn";
      default: return "all resets";
    endcase
  endfunction

  task automatic config_write_under_reset(input logic [2:0] mask, input int offset);
    logic [31:0] value, data;
    bit slverr, aborted;
    value = rand32() & 32'hFF_FFFF;
    fork
      begin
        apb_access(1'b1, ADDR_EPS, value, data, slverr, aborted);
        if (mask == RESET_DSP && (slverr || aborted))
          error($sformatf("EPS write under rst_dsp_n (offset %0d) ended with an error", offset));
      end
      begin
        @(negedge pclk);
        repeat (offset) @(negedge pclk);
        fraction_delay(20);
        pulse_resets_min(mask);
      end
    join
    repeat (4) @(negedge pclk);
    expect_reg(ADDR_EPS, mask[2] ? 32'h400 : value,
               $sformatf("EPS after %s at offset %0d", mask_name(mask), offset));
    value = rand32() & 32'hFF_FFFF;
    apb_write(ADDR_EPS, value);
    expect_reg(ADDR_EPS, value, "EPS written after the reset");
  endtask

  task automatic counter_read_under_reset(input logic [2:0] mask, input int offset,
                                          input logic [31:0] count_before);
    logic [31:0] data;
    bit slverr, aborted;
    realtime asserted;
    fork
      apb_access(1'b0, ADDR_SETS, 32'h0, data, slverr, aborted);
      begin
        @(negedge pclk);
        repeat (offset) @(negedge pclk);
        fraction_delay(20);
        asserted = $realtime;
        pulse_resets_min(mask);
      end
    join
    if (!aborted) begin
      if (slverr && !mask[0])
        error($sformatf("SETS read under %s at offset %0d ended with PSLVERR", mask_name(mask), offset));
      if (!slverr && data !== count_before && !(mask[0] && data === 32'h0))
        error($sformatf("SETS read under %s at offset %0d returned %08h, expected %08h",
                        mask_name(mask), offset, data, count_before));
      // the pclk side knows of rst_dsp_n within three of its cycles
      if (mask[0] && !slverr && apb_ready_time > asserted + 3.0 * pclk_period_ns)
        error($sformatf("SETS read pending at rst_dsp_n (offset %0d) completed without PSLVERR", offset));
    end
    repeat (2) @(negedge pclk);
    apb_read_settled(ADDR_SETS, data);
    if (data !== (mask[0] ? 32'h0 : count_before))
      error($sformatf("SETS after %s at offset %0d reads %0d", mask_name(mask), offset, data));
  endtask

  task automatic set_under_reset(input logic [2:0] mask, input int offset, input int n);
    logic [31:0] s0, o0, d0, s1, o1, d1;
    if (!mask[0])
      read_counters(s0, o0, d0);
    fork
      deliver_set(n, 32'h0, 17);
      begin
        @(negedge afe_free);
        repeat (offset) @(negedge afe_free);
        fraction_delay(4 * int'(period_ns));
        pulse_resets_min(mask);
      end
    join
    if (mask[0])
      dsp_wait(560);
    else
      dsp_wait(40);
    deliver_set(n + 1, 32'h0, 32);
    dsp_wait(100);
    read_counters(s1, o1, d1);
    if (mask[0]) begin
      if (s1 !== 32'd1 || o1 !== 0 || d1 > 1)
        error($sformatf("set under %s at offset %0d: SETS %0d OVERRUNS %0d DISCARDS %0d, expected 1 0 0..1",
                        mask_name(mask), offset, s1, o1, d1));
    end else begin
      if (s1 - s0 < 1 || s1 - s0 > 2 || d1 - d0 > 1 || (s1 - s0) + (d1 - d0) > 2 || o1 != o0)
        error($sformatf("set under %s at offset %0d: SETS +%0d OVERRUNS +%0d DISCARDS +%0d",
                        mask_name(mask), offset, s1 - s0, o1 - o0, d1 - d0));
    end
  endtask

  task automatic run_rstmin();
    logic [2:0] masks [3];
    logic [31:0] count;
    int n;

    load_case("workload");
    if (set_count == 0)
      return;
    ready_mode = 1;
    start_up(1'b0);

    // CONFIGURATION WRITE
    masks = '{RESET_APB, RESET_DSP, RESET_ALL};
    foreach (masks[m])
      for (int offset = 0; offset < 18; offset++)
        config_write_under_reset(masks[m], offset);
    dsp_wait(600);

    // COUNTER READ
    play(0, 7, 32, 32'h0);
    dsp_wait(300);
    apb_read(ADDR_SETS, count);
    if (count !== 32'd7)
      error($sformatf("SETS is %0d after 7 sets", count));
    foreach (masks[m])
      for (int offset = 0; offset < 18; offset++) begin
        counter_read_under_reset(masks[m], offset, count);
        if (masks[m][0])
          count = 0;
      end
    dsp_wait(600);

    // SET TRANSFER
    masks = '{RESET_AFE, RESET_DSP, RESET_ALL};
    n = 7;
    foreach (masks[m])
      for (int offset = 0; offset < 18; offset++) begin
        set_under_reset(masks[m], offset, n);
        n += 2;
      end

    // RECOVERY
    // All resets together at minimum length, then the start of the clear
    // case with its own settings: the first report must match the model.
    load_case("clear");
    if (set_count == 0)
      return;
    word_count = 0;
    expected_sets = 0;
    pulse_resets_min(RESET_ALL);
    apply_config();
    dsp_wait(1500);
    play(0, 68, spacing, 32'hFFFF_FFFF);
    dsp_wait(300);
    pulse_frame();
    dsp_wait(600);
    if (word_count < 1)
      error("no report word after the final reset");
    check_words((word_count < report_count) ? word_count : report_count);
    note($sformatf("%0d report words compared after the final reset", word_count));
  endtask

  // RUN: CONFIGURATION RESET
  // The first report of the workload case depends on no setting that differs
  // from the reset values (HOP_SEQ first acts at set 192). A frame strobe at
  // set 67 releases it. The configuration step case follows from a fresh
  // start, because the sign-off's bench has no room for a run of its own.
  task automatic run_cfgreset();
    logic [31:0] data;
    bit slverr, aborted;

    load_case("workload");
    if (set_count == 0)
      return;
    for (int i = 0; i < setting_count; i++) begin
      int index;
      index = (meta[4 + 2 * i] - 4) / 4;
      if (meta[4 + 2 * i] != ADDR_HOP_SEQ && (index < 0 || index >= CONFIG_REGS ||
          meta[5 + 2 * i] != config_reset(index)))
        error($sformatf("workload case sets register %03h away from its reset value", meta[4 + 2 * i]));
    end
    if (report_count < 1)
      error("cfgreset: the workload case is not as the run assumes");
    ready_mode = 1;
    start_up(1'b0);

    // SETTINGS AWAY FROM RESET
    for (int i = 0; i < CONFIG_REGS; i++)
      apb_write(config_addr(i), ~config_reset(i) & config_mask(i));
    for (int i = 0; i < CONFIG_REGS; i++)
      expect_reg(config_addr(i), ~config_reset(i) & config_mask(i), "written setting");

    // LINE MASK READ-BACK
    apb_write(ADDR_LINE_MASK0, 32'h8000_0001);
    apb_write(ADDR_LINE_MASK1, 32'h7FFF_FFFE);
    expect_reg(ADDR_LINE_MASK0, 32'h8000_0001, "LINE_MASK0 read-back");
    expect_reg(ADDR_LINE_MASK1, 32'h7FFF_FFFE, "LINE_MASK1 read-back");
    apb_write(ADDR_LINE_MASK0, 32'hFFFF_FFFF);
    apb_write(ADDR_LINE_MASK1, 32'hFFFF_FFFF);
    repeat (40) @(negedge pclk);

    presetn = 1'b0;
    #100.0;
    release_apb();

    // RESET VALUES
    expect_reg(ADDR_ID, ID_VALUE, "ID");
    for (int i = 0; i < CONFIG_REGS; i++)
      expect_reg(config_addr(i), config_reset(i), "setting after presetn");
    expect_reg(ADDR_STATUS, 32'h0, "STATUS after presetn");
    expect_reg(ADDR_SETS, 32'h0, "SETS after presetn");
    apb_access(1'b0, ADDR_CMD, 32'h0, data, slverr, aborted);
    if (slverr || data !== 32'h0)
      error($sformatf("read of CMD: %08h, PSLVERR %0d", data, slverr));
    apb_access(1'b1, ADDR_ID, 32'h0, data, slverr, aborted);
    if (slverr)
      error("write to ID ended with PSLVERR");
    expect_reg(ADDR_ID, ID_VALUE, "ID after a write");
    apb_access(1'b1, ADDR_SETS, 32'h5A5A_5A5A, data, slverr, aborted);
    if (slverr)
      error("write to SETS ended with PSLVERR");
    expect_reg(ADDR_SETS, 32'h0, "SETS after a write");
    apb_access(1'b0, ADDR_UNMAPPED, 32'h0, data, slverr, aborted);
    if (!slverr || data !== 32'h0)
      error($sformatf("read of an unmapped address: %08h, PSLVERR %0d", data, slverr));
    apb_access(1'b1, ADDR_UNMAPPED, 32'hFFFF_FFFF, data, slverr, aborted);
    if (!slverr)
      error("write to an unmapped address did not end with PSLVERR");
    repeat (40) @(negedge pclk);

    // REPORTS WITH THE RESET SETTINGS
    fork strobe_at(67); join_none
    play(0, 70, spacing, 32'hFFFF_FFFF);
    dsp_wait(300);
    if (word_count != 1)
      error($sformatf("%0d report words after presetn, expected 1", word_count));
    check_words((word_count < report_count) ? word_count : report_count);
    if (word_count > 0 && !word_last[0])
      error("the word after presetn has no rpt_last");

    // STEPS WHILE SETS PLAY
    run_step_case("cfgstep");

    check_scan_clock();
  endtask

  // RUN END: SCAN CLOCK
  // With scan_mode high and scan_en low every domain runs on scan_clk, and
  // scan_mode holds the synchronized resets inactive. clk_afe is stopped and
  // the muxes switch while clk_dsp, pclk and scan_clk are all low, so no
  // domain sees a short pulse. pclk keeps its period, so the APB master
  // stays in step with the scan clock.
  task automatic clocks_low(output bit found);
    int tries;
    tries = 0;
    do begin
      @(negedge clk_dsp);
      #0.5;
      tries++;
    end while ((scan_clk || pclk) && tries < 1000);
    found = !scan_clk && !pclk;
    if (!found)
      error("no instant found with every clock low");
  endtask

  task automatic check_scan_clock();
    logic [31:0] count;
    bit found;

    apb_read(ADDR_SETS, count);
    stop_afe_clock();
    clocks_low(found);
    if (!found)
      return;
    scan_mode = 1'b1;

    repeat (8) @(negedge pclk);
    expect_reg(ADDR_ID, ID_VALUE, "ID on scan_clk");
    expect_reg(ADDR_SETS, count, "SETS on scan_clk");
    apb_write(ADDR_MU_SHIFT, 32'h3);
    expect_reg(ADDR_MU_SHIFT, 32'h3, "MU_SHIFT written on scan_clk");
    expect_reg(ADDR_STATUS, 32'h0, "STATUS on scan_clk");
    if (rpt_valid !== 1'b0)
      error("rpt_valid high on scan_clk with no frame filled");
  endtask

  // RUN: SHORT STROBES
  // The hop case with every strobe at the three-cycle minimum. Each
  // strobe takes the next start phase, so both strobes meet several phases.
  // A lost line strobe of the second group shows only in word 3, and a lost
  // frame strobe at set 200 only in the frame ends. The strobes at sets 120
  // and 200 and the final one send words 0, 1 to 2, and 3.
  task automatic run_strobe3();
    short_strobes = 1'b1;
    run_case("hop");
    for (int i = 0; i < word_count && i < 4; i++)
      if (word_last[i] != (i != 1))
        error($sformatf("short strobes: word %0d has rpt_last %0d", i, word_last[i]));
    note($sformatf("%0d strobes of %0.1f ns over %0d start phases", strobe_count,
                   3.0 * period_ns, STROBE_PHASES));
    if (strobe_count < 2 * STROBE_PHASES)
      error($sformatf("only %0d short strobes driven", strobe_count));
  endtask

  // RUN: SHIFT TO FUNCTIONAL USE
  // The workload case trains the taps, shift mode then runs with random
  // scan inputs and random sets on scan_clk, and the case is played again
  // from a reset. Its report must not depend on anything left by the shift.
  // A strobe at set 67 releases the first report each time. It also asks for
  // a hop change at set 128, which neither part reaches.
  localparam int SHIFT_SETS = 70;
  localparam int SHIFT_CYCLES = 3000;               // longest chain 1,218 flops
  localparam int SHIFT_SET_SPACING = 136;           // sets at least 128 cycles apart, so taps update

  task automatic check_case_words(input int count, input string what);
    if (word_count != count)
      error($sformatf("%s: %0d report words, expected %0d", what, word_count, count));
    check_words((word_count < count) ? word_count : count);
    if (word_count > 0 && !word_last[word_count - 1])
      error($sformatf("%s: the last word has no rpt_last", what));
  endtask

  task automatic shift_random(input int cycles);
    logic [63:0] bits;
    int position;
    for (int i = 0; i < cycles; i++) begin
      @(negedge scan_clk);
      bits = {rand32(), rand32()};
      scan_in = bits[pnc_pkg::SCAN_CHAINS-1:0];
      rpt_ready = (rand32() & 32'h1) != 0;
      if ((rand32() & 32'h3F) == 0)
        disp_line = !disp_line;
      if ((rand32() & 32'hFF) == 0)
        disp_frame = !disp_frame;

      // in-order lines with random samples, so the lanes process and update
      position = i % SHIFT_SET_SPACING;
      for (int k = 0; k < 4; k++) begin
        afe_valid[k] = position < 16;
        afe_line[k] = 4'(position);
        afe_data[k] = 12'(rand32());
      end
      afe_ref_valid = position == 0;
      afe_ref_data = 24'(rand32());
    end
  endtask

  task automatic run_shiftfunc();
    bit found;
    logic [31:0] count_sets, count_overruns, count_discards;

    load_case("workload");
    if (set_count == 0)
      return;
    if (report_count < 1)
      error("shiftfunc: the workload case is not as the run assumes");
    for (int n = 0; n < SHIFT_SETS; n++)
      if (flags[n] != 0)
        error("shiftfunc: the workload case is not as the run assumes");
    ready_mode = 1;

    // TRAINED TAPS
    start_up(1'b1);
    fork strobe_at(67); join_none
    play(0, SHIFT_SETS, spacing, 32'hFFFF_FFFF);
    dsp_wait(300);
    check_case_words(1, "before shift");

    // SHIFT
    stop_afe_clock();
    clocks_low(found);
    if (!found)
      return;
    shift_active = 1'b1;
    scan_mode = 1'b1;
    scan_en = 1'b1;
    shift_random(SHIFT_CYCLES);

    // FUNCTIONAL START
    // The resets fall in the step that scan_mode falls, with every clock
    // low, so no functional cycle runs from the shifted state.
    @(negedge scan_clk);
    scan_en = 1'b0;
    scan_in = '0;
    disp_line = 1'b0;
    disp_frame = 1'b0;
    drive_idle();
    clocks_low(found);
    if (!found)
      return;
    scan_mode = 1'b0;
    rst_dsp_n = 1'b0;
    rst_afe_n = 1'b0;
    presetn = 1'b0;
    shift_active = 1'b0;
    word_count = 0;
    expected_sets = 0;
    restart_afe_clock();
    start_up(1'b1);

    // SAME CASE AGAIN
    fork strobe_at(67); join_none
    play(0, SHIFT_SETS, spacing, 32'hFFFF_FFFF);
    dsp_wait(300);
    check_case_words(1, "after shift");
    read_counters(count_sets, count_overruns, count_discards);
    if (count_sets !== 32'(SHIFT_SETS) || count_overruns !== 0 || count_discards !== 0)
      error($sformatf("after shift: SETS %0d OVERRUNS %0d DISCARDS %0d, expected %0d 0 0",
                      count_sets, count_overruns, count_discards, SHIFT_SETS));
  endtask

  // RUN: PRESETN RELEASE NEAR A PCLK EDGE
  // presetn rises 1.0, 0.7, 0.4, 0.1 and 0 ns ahead of a rising pclk edge.
  // The first access after it is a write or a read of a pclk register whose
  // setup phase ends on the first, second or third edge from that one, and
  // its wait states are checked against the release (apb_access).
  task automatic window_access(input int ahead_tenths, input int setup_edge, input bit write);
    logic [31:0] value, data;
    bit slverr, aborted;

    @(negedge pclk);
    presetn = 1'b0;
    repeat (3) @(negedge pclk);
    value = rand32() & 32'h7;
    fork
      begin
        #9.0;
        repeat (10 - ahead_tenths) #0.1;
        release_apb();
      end
      begin
        repeat (setup_edge - 1) @(negedge pclk);
        apb_access(write, write ? ADDR_CTRL : ADDR_THRESH, value, data, slverr, aborted, 1'b1);
      end
    join

    if (slverr || aborted)
      error($sformatf("first access %0d.%0d ns after presetn: %s", ahead_tenths / 10, ahead_tenths % 10,
                      aborted ? "aborted" : "PSLVERR"));
    if (apb_release_waits != ((setup_edge == 1) ? 1 : 0))
      error($sformatf("first access %0d.%0d ns after presetn: setup phase did not end on edge %0d",
                      ahead_tenths / 10, ahead_tenths % 10, setup_edge));
    if (!write && data !== 32'h1000)
      error($sformatf("THRESH reads %08h in the first access after presetn", data));
    note($sformatf("presetn %0d.%0d ns ahead, setup on edge %0d, %s: %0d cycles, %0d to %0d allowed",
                   ahead_tenths / 10, ahead_tenths % 10, setup_edge, write ? "write" : "read", apb_cycles,
                   PCLK_ACCESS_CYCLES + apb_release_waits, PCLK_ACCESS_CYCLES + apb_release_waits_high));
    if (write)
      expect_reg(ADDR_CTRL, value, "CTRL written in the first access after presetn");
  endtask

  task automatic run_presetnwin();
    int aheads [5];
    aheads = '{10, 7, 4, 1, 0};
    start_up(1'b0);
    foreach (aheads[i])
      for (int setup_edge = 1; setup_edge <= 3; setup_edge++) begin
        window_access(aheads[i], setup_edge, 1'b1);
        window_access(aheads[i], setup_edge, 1'b0);
      end
    expect_reg(ADDR_ID, ID_VALUE, "ID after the releases");
  endtask

  // MAIN
  initial begin
    int watchdog_us;
    logic [1:0] afe_phase, pclk_phase;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if ($value$plusargs("seed=%d", seed))
      random_state = 32'(seed) * 32'h9E37_79B9 + 32'h1;
    if (!$value$plusargs("period_ns=%f", period_ns) || period_ns < 1.0)
      period_ns = 8.0;
    overfull_run = $test$plusargs("overfull");
    period_eighths = int'(period_ns * 8.0);
    period_ns = real'(period_eighths) / 8.0;
    void'(rand32());
    afe_phase = 2'(rand32());
    pclk_phase = 2'(rand32());
    drive_idle();
    start_clocks(afe_phase, pclk_phase);

    // WATCHDOG
    // The overrun and rstmid runs end with a line-mask case of about 900 us,
    // and cfgreset with the configuration step case, which takes about 610 us.
    if (overfull_run)
      watchdog_us = int'(2400.0 * period_ns) + 1;
    else if (test_name == "overrun" || test_name == "rstmid" || test_name == "cfgreset")
      watchdog_us = int'(300.0 * period_ns) + 1;
    else
      watchdog_us = int'(100.0 * period_ns) + 1;
    fork
      begin
        repeat (watchdog_us) #1000.0;
        $display("BENCH FAIL: watchdog after %0d us in run %s", watchdog_us, test_name);
        $finish;
      end
    join_none

    case (test_name)
      "workload": run_workload();
      "hop", "resets", "clear", "symbol", "stress": run_case(test_name);
      "overrun": run_overrun();
      "stall": run_stall();
      "afestop": run_afestop();
      "rstmid": run_rstmid();
      "rstmin": run_rstmin();
      "cfgreset": run_cfgreset();
      "strobe3": run_strobe3();
      "shiftfunc": run_shiftfunc();
      "presetnwin": run_presetnwin();
      "cfgstep": run_step_case("cfgstep");
      default: error($sformatf("unknown run %s", test_name));
    endcase

    $display("run %s: %0d clk_dsp cycles, %0d report words, %0d errors",
             test_name, dsp_cycles, word_count, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
