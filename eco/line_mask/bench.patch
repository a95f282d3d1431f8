diff --git a/tb/pnc_tb.sv b/tb/pnc_tb.sv
index f9633a7..e62fe6a 100644
--- a/tb/pnc_tb.sv
+++ b/tb/pnc_tb.sv
@@ -23,6 +23,8 @@ module pnc_tb;
   localparam logic [11:0] ADDR_HOP_LINE = 12'h018;
   localparam logic [11:0] ADDR_SYMBOL = 12'h010;
   localparam logic [11:0] ADDR_THRESH = 12'h030;
+  localparam logic [11:0] ADDR_LINE_MASK0 = 12'h034;
+  localparam logic [11:0] ADDR_LINE_MASK1 = 12'h038;
   localparam logic [11:0] ADDR_CMD = 12'h040;
   localparam logic [11:0] ADDR_STATUS = 12'h044;
   localparam logic [11:0] ADDR_SETS = 12'h048;
@@ -31,8 +33,8 @@ module pnc_tb;
   localparam logic [11:0] ADDR_FRAME_DROPS = 12'h054;
   localparam logic [11:0] ADDR_TRUNCATIONS = 12'h058;
   localparam logic [11:0] ADDR_UNMAPPED = 12'h05C;
-  localparam logic [31:0] ID_VALUE = 32'h504E_4301;
-  localparam int CONFIG_REGS = 12;                  // CTRL to THRESH
+  localparam logic [31:0] ID_VALUE = 32'h504E_4302;
+  localparam int CONFIG_REGS = 14;                  // CTRL to LINE_MASK1
 
   // RESET MASKS
   localparam logic [2:0] RESET_DSP = 3'b001;
@@ -46,6 +48,7 @@ module pnc_tb;
   localparam int MAX_META = 256;
   localparam int MAX_ERRORS_SHOWN = 20;
   localparam int BUFFER_WORDS = 256;
+  localparam int MAX_MASK_WRITES = 64;
 
   // CLOCKS
   // Every delay in the bench is a constant, which lets the simulator leave
@@ -153,6 +156,11 @@ module pnc_tb;
   int spacing = 32;
   int setting_count = 0;
 
+  // MASK WRITES DURING A CASE
+  logic [31:0] mask_writes [1 + 4 * MAX_MASK_WRITES];  // count, then set, delay, address, data
+  logic [31:0] either_words [MAX_WORDS];            // word accepted instead, where the mask is open
+  int mask_write_count = 0;
+
   // DELIVERY POSITION
   int current_set = -1;
   int current_line = -1;
@@ -241,7 +249,8 @@ module pnc_tb;
       8: return 32'h2800;
       9: return 32'h3000;
       10: return 32'h3800;
-      default: return 32'h1000;
+      11: return 32'h1000;
+      default: return 32'h0;
     endcase
   endfunction
 
@@ -254,7 +263,8 @@ module pnc_tb;
       4: return 32'hFF;
       5, 6: return 32'hFFF;
       7, 8, 9, 10: return 32'hFFFF;
-      default: return 32'h1FF_FFFF;
+      11: return 32'h1FF_FFFF;
+      default: return 32'hFFFF_FFFF;
     endcase
   endfunction
 
@@ -629,9 +639,26 @@ module pnc_tb;
   endtask
 
   // CASE FILES
+  // Cases are read from the tests folder beside the bench's own tb folder, so that a patched copy of
+  // the bench elsewhere reads the cases patched with it.
+  function automatic string case_root();
+    string source;
+    int slashes;
+    source = `__FILE__;
+    slashes = 0;
+    for (int i = source.len() - 1; i >= 0; i--) begin
+      if (source.getc(i) == "/") begin
+        slashes++;
+        if (slashes == 2)
+          return {source.substr(0, i), "tests/cases/"};
+      end
+    end
+    return "tests/cases/";
+  endfunction
+
   task automatic load_case(input string name);
     string dir;
-    dir = {"tests/cases/", name, "/"};
+    dir = {case_root(), name, "/"};
     case_name = name;
     foreach (meta[i]) meta[i] = 32'hFFFF_FFFF;
     foreach (expect_words[i]) expect_words[i] = 32'hFFFF_FFFF;
@@ -820,6 +847,8 @@ module pnc_tb;
         drive_line(n, c, set_flags[FLAG_BAD_ORDER]);
       else
         drive_idle();
+      if (c == 0 && mask_write_count > 0)
+        start_mask_writes(n);
       if (c == 4 && set_flags[FLAG_LINE])
         fork pulse_line(); join_none
       if (c == 8 && set_flags[FLAG_FRAME])
@@ -842,6 +871,24 @@ module pnc_tb;
       expected_sets++;
   endtask
 
+  // MASK WRITES
+  // A write listed for set n starts its delay on the falling edge that drives line 0 of the set.
+  task automatic mask_write_after(input int delay, input logic [11:0] addr, input logic [31:0] data);
+    dsp_wait(delay);
+    apb_write(addr, data);
+  endtask
+
+  task automatic start_mask_writes(input int n);
+    for (int i = 0; i < mask_write_count; i++)
+      if (mask_writes[1 + 4 * i] == 32'(n))
+        fork
+          automatic int delay = int'(mask_writes[2 + 4 * i]);
+          automatic logic [11:0] addr = mask_writes[3 + 4 * i][11:0];
+          automatic logic [31:0] data = mask_writes[4 + 4 * i];
+          mask_write_after(delay, addr, data);
+        join_none
+  endtask
+
   // Sets at a spacing of 16 leave no idle cycle, so the buses are idled
   // after the last one to avoid sampling its line 15 again.
   task automatic play(input int first, input int count, input int set_spacing,
@@ -933,6 +980,78 @@ module pnc_tb;
     check_regs();
   endtask
 
+  // LINE MASK CASES
+  // The case writes LINE_MASK0 and LINE_MASK1 while it plays. expect.hex holds each report with the
+  // mask in force before the writes near its symbol end, either.hex with the mask after them. Where
+  // the two differ, the copy may meet the symbol's line arrival, and the report must match one of
+  // them whole. Over the stepped writes both must be seen, or the steps missed the arrival.
+  task automatic mask_error(input string text);
+    error(text);
+    $error("%s", text);
+  endtask
+
+  task automatic load_mask_writes();
+    string dir;
+    dir = {case_root(), case_name, "/"};
+    foreach (mask_writes[i]) mask_writes[i] = 32'h0;
+    foreach (either_words[i]) either_words[i] = 32'hFFFF_FFFF;
+    $readmemh({dir, "masks.hex"}, mask_writes);
+    $readmemh({dir, "either.hex"}, either_words);
+    mask_write_count = mask_writes[0];
+    if (mask_write_count == 0 || mask_write_count > MAX_MASK_WRITES)
+      mask_error($sformatf("case %s: %0d mask writes", case_name, mask_write_count));
+  endtask
+
+  task automatic check_mask_words();
+    int old_seen;
+    int new_seen;
+    if (word_count != report_count)
+      mask_error($sformatf("case %s: %0d report words received, %0d expected", case_name, word_count, report_count));
+    old_seen = 0;
+    new_seen = 0;
+    for (int i = 0; i < word_count && i < report_count; i++) begin
+      if (expect_words[i] === either_words[i]) begin
+        if (words[i] !== expect_words[i])
+          mask_error($sformatf("case %s report %0d: expected %s, got %s", case_name, i,
+                               word_text(expect_words[i]), word_text(words[i])));
+      end else if (words[i] === expect_words[i]) begin
+        old_seen++;
+        note($sformatf("case %s report %0d: old mask", case_name, i));
+      end else if (words[i] === either_words[i]) begin
+        new_seen++;
+        note($sformatf("case %s report %0d: new mask", case_name, i));
+      end else begin
+        mask_error($sformatf("case %s report %0d uses neither mask whole: got %s, old mask %s, new mask %s",
+                             case_name, i, word_text(words[i]), word_text(expect_words[i]),
+                             word_text(either_words[i])));
+      end
+    end
+    if (old_seen + new_seen > 0 && (old_seen == 0 || new_seen == 0))
+      mask_error($sformatf("case %s: the stepped mask writes did not straddle the line arrival (%0d old, %0d new)",
+                           case_name, old_seen, new_seen));
+    if (word_count > 0 && !word_last[word_count - 1])
+      mask_error("the last word received has no rpt_last");
+    note($sformatf("case %s: %0d report words compared, %0d with the old and %0d with the new mask at a meeting",
+                   case_name, (word_count < report_count) ? word_count : report_count, old_seen, new_seen));
+  endtask
+
+  // Played from a fresh start after the run's own steps
+  task automatic run_mask_case(input string name);
+    load_case(name);
+    if (set_count == 0)
+      return;
+    load_mask_writes();
+    word_count = 0;
+    expected_sets = 0;
+    ready_mode = 1;
+    start_up(1'b1);
+    play(0, set_count, spacing, 32'hFFFF_FFFF);
+    finish_case();
+    mask_write_count = 0;
+    check_mask_words();
+    check_regs();
+  endtask
+
   // RUN: WORKLOAD
   // The two reads of SETS are exactly 150 sets apart, a whole number of
   // periods of every clock, so both see the crossing in the same phase.
@@ -1003,6 +1122,8 @@ module pnc_tb;
                       count_sets + count_overruns + count_discards, offered));
     if (word_count > 0 && !word_last[word_count - 1])
       error("the last word received has no rpt_last");
+
+    run_mask_case("mask");
   endtask
 
   // RUN: STALL
@@ -1333,6 +1454,8 @@ module pnc_tb;
     if (o1 !== 0 || d1 > 6 || s1 + d1 < 32'(offered - 1) || s1 + d1 > 32'(offered))
       error($sformatf("after rst_dsp_n: %0d sets offered, SETS %0d OVERRUNS %0d DISCARDS %0d",
                       offered, s1, o1, d1));
+
+    run_mask_case("maskstep");
   endtask
 
   // RUN: MINIMUM RESETS
@@ -1530,6 +1653,14 @@ module pnc_tb;
       apb_write(config_addr(i), ~config_reset(i) & config_mask(i));
     for (int i = 0; i < CONFIG_REGS; i++)
       expect_reg(config_addr(i), ~config_reset(i) & config_mask(i), "written setting");
+
+    // LINE MASK READ-BACK
+    apb_write(ADDR_LINE_MASK0, 32'h8000_0001);
+    apb_write(ADDR_LINE_MASK1, 32'h7FFF_FFFE);
+    expect_reg(ADDR_LINE_MASK0, 32'h8000_0001, "LINE_MASK0 read-back");
+    expect_reg(ADDR_LINE_MASK1, 32'h7FFF_FFFE, "LINE_MASK1 read-back");
+    apb_write(ADDR_LINE_MASK0, 32'hFFFF_FFFF);
+    apb_write(ADDR_LINE_MASK1, 32'hFFFF_FFFF);
     repeat (40) @(negedge pclk);
 
     presetn = 1'b0;
@@ -1812,7 +1943,13 @@ module pnc_tb;
     start_clocks(afe_phase, pclk_phase);
 
     // WATCHDOG
-    watchdog_us = int'((overfull_run ? 2400.0 : 100.0) * period_ns) + 1;
+    // The overrun and rstmid runs end with a line-mask case of about 900 us.
+    if (overfull_run)
+      watchdog_us = int'(2400.0 * period_ns) + 1;
+    else if (test_name == "overrun" || test_name == "rstmid")
+      watchdog_us = int'(300.0 * period_ns) + 1;
+    else
+      watchdog_us = int'(100.0 * period_ns) + 1;
     fork
       begin
         repeat (watchdog_us) #1000.0;
