--- a/rtl/pnc_apb_regs.sv
+++ b/rtl/pnc_apb_regs.sv
@@ -33,6 +33,7 @@
   output logic [15:0] cfg_pinc2,
   output logic [15:0] cfg_pinc3,
   output logic [24:0] cfg_thresh,
+  output logic [63:0] cfg_line_mask,  // a set bit takes its line out of the position search
 
   // COMMAND AND STATUS
   output logic        cmd_clear,
@@ -83,7 +84,7 @@
     thresh:    25'h0001000
   };
 
-  localparam logic [31:0] ID_VALUE = 32'h504E4301;
+  localparam logic [31:0] ID_VALUE = 32'h504E4302;
 
   // Word addresses
   localparam logic [9:0] ADDR_ID = 10'h000;
@@ -99,6 +100,8 @@
   localparam logic [9:0] ADDR_PINC2 = 10'h00A;
   localparam logic [9:0] ADDR_PINC3 = 10'h00B;
   localparam logic [9:0] ADDR_THRESH = 10'h00C;
+  localparam logic [9:0] ADDR_LINE_MASK0 = 10'h00D;
+  localparam logic [9:0] ADDR_LINE_MASK1 = 10'h00E;
   localparam logic [9:0] ADDR_CMD = 10'h010;
   localparam logic [9:0] ADDR_STATUS = 10'h011;
   localparam logic [9:0] ADDR_TRUNCATIONS = 10'h016;
@@ -142,6 +145,12 @@
   logic        acc_done;
   logic [9:0]  unused_bits;
 
+  // Line mask: separate registers beside the configuration struct, so that
+  // no register of the struct changes its name or bits
+  logic [63:0] line_mask;
+  logic [63:0] snapshot_mask;   // held with the snapshot
+  logic        mask_write;
+
   // clk_dsp side, read in pclk only after the acknowledge
   logic [31:0] resp_data;
   logic        resp_error;
@@ -153,8 +162,8 @@
     .q     (dsp_up)
   );
 
-  // Address bits [1:0] and the upper data bits are ignored
-  assign unused_bits = {apb_paddr[1:0], apb_pwdata[31:25], cfg_done};
+  // Address bits [1:0] are ignored; the upper data bits reach only the line mask
+  assign unused_bits = {apb_paddr[1:0], 7'd0, cfg_done};
 
   // Access decode
   assign word = apb_paddr[11:2];
@@ -178,11 +187,14 @@
       ADDR_PINC2:     local_rdata = {16'd0, live.pinc2};
       ADDR_PINC3:     local_rdata = {16'd0, live.pinc3};
       ADDR_THRESH:    local_rdata = {7'd0, live.thresh};
+      ADDR_LINE_MASK0: local_rdata = line_mask[31:0];
+      ADDR_LINE_MASK1: local_rdata = line_mask[63:32];
       default:        mapped = (word >= ADDR_CMD) && (word <= ADDR_TRUNCATIONS);
     endcase
   end
 
   assign config_write = access && write && (word >= ADDR_CTRL) && (word <= ADDR_THRESH);
+  assign mask_write = access && write && ((word == ADDR_LINE_MASK0) || (word == ADDR_LINE_MASK1));
 
   // Writes of CMD and reads of STATUS and the counters cross to clk_dsp
   assign dsp_access = write ? (word == ADDR_CMD) : ((word >= ADDR_STATUS) && (word <= ADDR_TRUNCATIONS));
@@ -213,6 +225,19 @@
     end
   end
 
+  // Line mask registers
+  always_ff @(posedge pclk or negedge presetn_sync_n) begin
+    if (!presetn_sync_n) begin
+      line_mask <= '0;
+    end else if (mask_write) begin
+      if (word == ADDR_LINE_MASK0) begin
+        line_mask[31:0] <= apb_pwdata;
+      end else begin
+        line_mask[63:32] <= apb_pwdata;
+      end
+    end
+  end
+
   // APB state machine
   always_ff @(posedge pclk or negedge presetn_sync_n) begin
     if (!presetn_sync_n) begin
@@ -271,7 +296,7 @@
   always_ff @(posedge pclk or negedge presetn_sync_n) begin
     if (!presetn_sync_n) begin
       cfg_dirty <= 1'b1;
-    end else if (config_write || !dsp_up) begin
+    end else if (config_write || mask_write || !dsp_up) begin
       cfg_dirty <= 1'b1;
     end else if (cfg_start && cfg_idle) begin
       cfg_dirty <= 1'b0;
@@ -285,6 +310,12 @@
     end
   end
 
+  always_ff @(posedge pclk) begin
+    if (cfg_start && cfg_idle) begin
+      snapshot_mask <= line_mask;
+    end
+  end
+
   assign cfg_start = cfg_dirty && dsp_up;
   assign acc_start = (apb_state == APB_START) && dsp_up;
 
@@ -330,6 +361,7 @@
   // CLK_DSP DOMAIN
 
   config_t     copy;
+  logic [63:0] copy_mask;
   logic [2:0]  dsp_op;          // request captured at the take
   logic [3:0]  dsp_cmd;
   logic        dsp_answer;
@@ -349,6 +381,15 @@
     end
   end
 
+  // Line mask copy, taken with the configuration copy as one set
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      copy_mask <= '0;
+    end else if (cfg_take) begin
+      copy_mask <= snapshot_mask;
+    end
+  end
+
   assign cfg_adapt_en = copy.adapt_en;
   assign cfg_pen_en = copy.pen_en;
   assign cfg_rpt_en = copy.rpt_en;
@@ -363,6 +404,7 @@
   assign cfg_pinc2 = copy.pinc2;
   assign cfg_pinc3 = copy.pinc3;
   assign cfg_thresh = copy.thresh;
+  assign cfg_line_mask = copy_mask;
 
   // Counters
   always_ff @(posedge clk or negedge rst_n) begin
--- a/rtl/pnc_pos.sv
+++ b/rtl/pnc_pos.sv
@@ -15,6 +15,7 @@
   input  logic [HOP_W-1:0]        sym_hop,
   input  logic [24:0]             cfg_thresh,
   input  logic                    cfg_rpt_en,
+  input  logic [63:0]             cfg_line_mask,   // a set bit takes line L out of the search
 
   // REPORT WRITE
   output logic                    rpt_wr,
@@ -48,6 +49,26 @@
   logic [PARTS-1:0][LINE_W-1:0]      mag_line;
   logic [PARTS-1:0]                  mag_negative;
 
+  // LINE MASK OF THE SYMBOL
+  // Taken whole as line 0 enters the magnitude pipeline, so that a copy that
+  // lands while the symbol's lines arrive leaves the symbol on one mask.
+  logic [63:0]                       symbol_mask;
+  logic [PARTS-1:0]                  abs_masked;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      symbol_mask <= '0;
+    end else if (dem_valid[0] && (dem_line[0] == '0)) begin
+      symbol_mask <= cfg_line_mask;
+    end
+  end
+
+  always_comb begin
+    for (int k = 0; k < PARTS; k++) begin
+      abs_masked[k] = symbol_mask[{2'(k), abs_line[k]}];
+    end
+  end
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       for (int k = 0; k < PARTS; k++) begin
@@ -72,7 +93,7 @@
           abs_negative[k] <= dem_i[k][DEM_W-1];
         end
         if (abs_valid[k]) begin
-          mag[k] <= MAG_W'(abs_i[k]) + MAG_W'(abs_q[k]);
+          mag[k] <= abs_masked[k] ? '0 : MAG_W'(abs_i[k]) + MAG_W'(abs_q[k]);
           mag_line[k] <= abs_line[k];
           mag_negative[k] <= abs_negative[k];
         end
@@ -170,11 +191,39 @@
   logic [13:0]           magnitude;
   logic                  div_busy;
   logic [NUM_W-6:0]      unused_bits;
+  logic [5:0]            best_global;      // global line of the peak, before it is registered
+  logic                  left_masked;
+  logic                  right_masked;
+  logic [MAG_W-1:0]      near_left;
+  logic [MAG_W-1:0]      near_right;
 
   assign best_line = peak_line[best_part];
   assign at_first_line = (best_line == '0);
   assign at_last_line = (best_line == LINE_W'(LAST_LINE));
 
+  // A masked neighbour takes the other neighbour's value, so frac is 0
+  // toward it; masked lines already read 0, as do lines off the edge.
+  assign best_global = {best_part, best_line};
+  assign left_masked = (best_global != 6'd0) && symbol_mask[best_global - 6'd1];
+  assign right_masked = (best_global != 6'd63) && symbol_mask[best_global + 6'd1];
+
+  always_comb begin
+    if (!at_first_line) begin
+      near_left = left_mag[best_part];
+    end else if (best_part == '0) begin
+      near_left = '0;
+    end else begin
+      near_left = last_mag[best_part - 2'd1];
+    end
+    if (!at_last_line) begin
+      near_right = right_mag[best_part];
+    end else if (best_part == 2'(PARTS - 1)) begin
+      near_right = '0;
+    end else begin
+      near_right = first_mag[best_part + 2'd1];
+    end
+  end
+
   // |num| is at most 128 den, so the quotient fits in its low 8 bits
   assign unused_bits = {div_busy, quotient[NUM_W-1:8], position_raw[15:14]};
   assign frac = num_negative ? -$signed({8'd0, quotient[7:0]}) : $signed({8'd0, quotient[7:0]});
@@ -231,20 +280,8 @@
           pk <= {best_part, best_line};
           pk_mag <= best_mag;
           pk_negative <= peak_negative[best_part];
-          if (!at_first_line) begin
-            mag_left <= left_mag[best_part];
-          end else if (best_part == '0) begin
-            mag_left <= '0;
-          end else begin
-            mag_left <= last_mag[best_part - 2'd1];
-          end
-          if (!at_last_line) begin
-            mag_right <= right_mag[best_part];
-          end else if (best_part == 2'(PARTS - 1)) begin
-            mag_right <= '0;
-          end else begin
-            mag_right <= first_mag[best_part + 2'd1];
-          end
+          mag_left <= left_masked ? near_right : near_left;
+          mag_right <= right_masked ? near_left : near_right;
           state <= POS_DIFFERENCE;
         end
 
--- a/rtl/pnc_top.sv
+++ b/rtl/pnc_top.sv
@@ -94,6 +94,7 @@
   logic [15:0]       cfg_pinc2;
   logic [15:0]       cfg_pinc3;
   logic [24:0]       cfg_thresh;
+  logic [63:0]       cfg_line_mask;
   logic              cmd_clear;
   logic              cmd_one_hop;
   logic [HOP_W-1:0]  cmd_hop;
@@ -431,6 +432,7 @@
     .sym_hop    (sym_hop),
     .cfg_thresh (cfg_thresh),
     .cfg_rpt_en (cfg_rpt_en),
+    .cfg_line_mask (cfg_line_mask),
     .rpt_wr     (rpt_wr),
     .rpt_word   (rpt_word)
   );
@@ -477,6 +479,7 @@
     .cfg_pinc2      (cfg_pinc2),
     .cfg_pinc3      (cfg_pinc3),
     .cfg_thresh     (cfg_thresh),
+    .cfg_line_mask  (cfg_line_mask),
     .cmd_clear      (cmd_clear),
     .cmd_one_hop    (cmd_one_hop),
     .cmd_hop        (cmd_hop),
