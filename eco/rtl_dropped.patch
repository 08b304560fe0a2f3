--- a/rtl/mlse_top.sv
+++ b/rtl/mlse_top.sv
@@ -107,6 +107,7 @@
   logic [30:0]       seed;
   logic [TILES-1:0]  seed_valid;
   logic [3:0]        drop_count;
+  logic              dropped;
 
   // Column stage towards the tiles
   logic [127:0]      tile_levels          [TILES];
@@ -192,7 +193,8 @@
     .alpha_status       (alpha_status),
     .alpha_status_round (alpha_status_round),
     .snapshot_word      (snapshot_word),
-    .snapshot_data      (snapshot_data)
+    .snapshot_data      (snapshot_data),
+    .dropped            (dropped)
   );
 
   // ==========================================================================
@@ -265,6 +267,7 @@
     .result_decided  (result_decided),
     .segment_done    (segment_done),
     .drop_count      (drop_count),
+    .dropped         (dropped),
     .snapshot_word   (snapshot_word),
     .snapshot_data   (snapshot_data)
   );
--- a/rtl/top_count.sv
+++ b/rtl/top_count.sv
@@ -26,6 +26,8 @@
 
   // Events dropped in the last cycle
   input  logic [3:0]       drop_count,
+  // DROPPED: the live DROPS counter is not 0 (ECO 2 of release 1.4)
+  output logic             dropped,
 
   // Snapshot read, clk domain
   input  logic [5:0]       snapshot_word,
@@ -165,6 +167,14 @@
     end
   end
 
+  // DROPPED follows the DROPS counter: it is set on the edge on which the
+  // counter first counts and cleared on the edges that clear it. It samples
+  // the per-cycle drop count as the counter does, on the free-running clock,
+  // so it needs no wide OR of the counter (ECO 2 of release 1.4).
+  always_ff @(posedge clk) begin
+    dropped <= ~(reset | counter_clear) & (dropped | (drop_count != 4'd0));
+  end
+
   // ==========================================================================
   // Record end
   // ==========================================================================
--- a/rtl/top_regs.sv
+++ b/rtl/top_regs.sv
@@ -54,7 +54,8 @@
   input  logic [5:0]  alpha_status,
   input  logic [15:0] alpha_status_round,
   output logic [5:0]  snapshot_word,
-  input  logic [31:0] snapshot_data
+  input  logic [31:0] snapshot_data,
+  input  logic        dropped
 );
 
   // ==========================================================================
@@ -112,6 +113,7 @@
   logic [COMMANDS-1:0] echo_capture;
 
   logic                irq_enable;
+  logic                irq_enable_dropped;
   logic                setting_pattern;
   logic [30:0]         setting_seed;
   logic [11:0]         setting_seg_beats;
@@ -188,6 +190,7 @@
     if (axi_reset) begin
       command_toggle     <= '0;
       irq_enable         <= 1'b0;
+      irq_enable_dropped <= 1'b0;
       setting_pattern    <= 1'b0;
       setting_seed       <= 31'h7FFF_FFFF;
       setting_seg_beats  <= 12'd1024;
@@ -203,7 +206,8 @@
       command_toggle <= command_toggle ^ command_set;
 
       if ((write_word == WORD_IRQ_ENABLE) & s_axi_wstrb[0]) begin
-        irq_enable <= s_axi_wdata[0];
+        irq_enable         <= s_axi_wdata[0];
+        irq_enable_dropped <= s_axi_wdata[1];
       end
 
       if ((write_word == WORD_PATTERN) & s_axi_wstrb[0]) begin
@@ -266,8 +270,8 @@
     read_value = '0;
     case (read_word)
       WORD_CONFIG       : read_value[3:0]   = 4'(TILES);
-      WORD_STATUS       : read_value[1:0]   = {status_done, status_busy};
-      WORD_IRQ_ENABLE   : read_value[0]     = irq_enable;
+      WORD_STATUS       : read_value[2:0]   = {dropped, status_done, status_busy};
+      WORD_IRQ_ENABLE   : read_value[1:0]   = {irq_enable_dropped, irq_enable};
       WORD_PATTERN      : read_value[0]     = setting_pattern;
       WORD_SEED         : read_value[30:0]  = setting_seed;
       WORD_SEG_BEATS    : read_value[11:0]  = setting_seg_beats;
@@ -323,7 +327,7 @@
     if (axi_reset) begin
       irq <= 1'b0;
     end else begin
-      irq <= status_done & irq_enable;
+      irq <= (status_done & irq_enable) | (dropped & irq_enable_dropped);
     end
   end
 
