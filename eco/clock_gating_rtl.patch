# ==============================================================================
# clock_gating_rtl.patch    RTL of release 1.5, clock gating (on top of ECO 2)
# ==============================================================================
# Each SRAM wrapper gates its macro's clock with the clock-gate wrapper,
# enabled by the macro's own chip enable, which stays on ce_in, and opened by
# the scan enable. The KV writer's pair offsets take a gated clock that runs
# in the cycles in which they load. Every port and register value is that of
# release 1.4, cycle for cycle, in both modes.
diff -u a/rtl/poteau_qkv.sv b/rtl/poteau_qkv.sv
--- a/rtl/poteau_qkv.sv
+++ b/rtl/poteau_qkv.sv
@@ -250,6 +250,7 @@
 
   qkv_act_buffer u_act_buffer (
     .clk             (clk),
+    .scan_en         (scan_en),
     .rst             (rst),
     .rst_raw         (rst_raw),
     .act_valid       (act_valid),
@@ -353,6 +354,7 @@
 
   qkv_rope_tables u_rope_tables (
     .clk              (clk),
+    .scan_en          (scan_en),
     .rst              (rst),
     .cfg_rst          (cfg_rst),
     .scale_wr_en      (scale_wr_en),
@@ -402,6 +404,7 @@
 
   qkv_query_out u_query_out (
     .clk               (clk),
+    .scan_en           (scan_en),
     .rst               (rst),
     .rst_raw           (rst_raw),
     .q_wr_en           (q_wr_en),
@@ -425,6 +428,7 @@
 
   qkv_kv_writer u_kv_writer (
     .clk               (clk),
+    .scan_en           (scan_en),
     .rst               (rst),
     .rst_raw           (rst_raw),
     .cfg_rst           (cfg_rst),
diff -u a/rtl/qkv_act_buffer.sv b/rtl/qkv_act_buffer.sv
--- a/rtl/qkv_act_buffer.sv
+++ b/rtl/qkv_act_buffer.sv
@@ -7,6 +7,7 @@
   input  logic         clk,
   input  logic         rst,
   input  logic         rst_raw,
+  input  logic         scan_en,
 
   // Activation stream
   input  logic         act_valid,
@@ -273,6 +274,7 @@
 
     qkv_sram_256x64 u_sram (
       .clk   (clk),
+      .test_enable (scan_en),
       .ce    (write_here | read_here),
       .we    (write_here),
       .addr  (addr),
diff -u a/rtl/qkv_kv_writer.sv b/rtl/qkv_kv_writer.sv
--- a/rtl/qkv_kv_writer.sv
+++ b/rtl/qkv_kv_writer.sv
@@ -8,6 +8,7 @@
   input  logic         rst,
   input  logic         rst_raw,
   input  logic         cfg_rst,
+  input  logic         scan_en,
 
   input  logic         kv_wr_en,
   input  logic         kv_wr_half,
@@ -316,6 +317,7 @@
 
   qkv_sram_256x32 u_page (
     .clk   (clk),
+    .test_enable (scan_en),
     .ce    (page_ce),
     .we    (page_we_macro),
     .addr  (page_addr_macro),
@@ -345,10 +347,22 @@
   // KV staging
   // ==========================================================================
 
-  always_ff @(posedge clk) begin
-    if (kv_wr_en && !kv_wr_addr[0]) begin
-      pair_offset[kv_wr_half][kv_wr_addr[6:1]] <= {kv_wr_offset[9:7], kv_wr_offset[5:3]};
-    end
+  // The pair offsets load in one cycle of two of a KV write, 64 times a
+  // layer, so their 768 registers take a gated clock that runs only then.
+  logic pair_write;
+  logic pair_clk;
+
+  assign pair_write = kv_wr_en && !kv_wr_addr[0];
+
+  qkv_clock_gate u_pair_gate (
+    .clk         (clk),
+    .enable      (pair_write),
+    .test_enable (scan_en),
+    .gated_clk   (pair_clk)
+  );
+
+  always_ff @(posedge pair_clk) begin
+    pair_offset[kv_wr_half][kv_wr_addr[6:1]] <= {kv_wr_offset[9:7], kv_wr_offset[5:3]};
   end
 
   for (genvar h = 0; h < 2; h++) begin : g_half
@@ -361,6 +375,7 @@
 
     qkv_sram_128x64 u_staging (
       .clk   (clk),
+      .test_enable (scan_en),
       .ce    (staging_ce[h]),
       .we    (staging_we[h]),
       .addr  (staging_addr[h]),
diff -u a/rtl/qkv_query_out.sv b/rtl/qkv_query_out.sv
--- a/rtl/qkv_query_out.sv
+++ b/rtl/qkv_query_out.sv
@@ -7,6 +7,7 @@
   input  logic        clk,
   input  logic        rst,
   input  logic        rst_raw,
+  input  logic        scan_en,
 
   input  logic        q_wr_en,
   input  logic        q_wr_half,
@@ -84,6 +85,7 @@
 
     qkv_sram_256x64 u_query (
       .clk   (clk),
+      .test_enable (scan_en),
       .ce    (sram_ce[h]),
       .we    (sram_we[h]),
       .addr  (sram_addr[h]),
diff -u a/rtl/qkv_rope_tables.sv b/rtl/qkv_rope_tables.sv
--- a/rtl/qkv_rope_tables.sv
+++ b/rtl/qkv_rope_tables.sv
@@ -6,6 +6,7 @@
     input  logic        clk,
     input  logic        rst,
     input  logic        cfg_rst,
+    input  logic        scan_en,
 
     // Header capture
     input  logic        scale_wr_en,
@@ -257,6 +258,7 @@
 
     qkv_sram_64x21 u_scale_0 (
         .clk   (clk),
+        .test_enable (scan_en),
         .ce    (scale_ce[0]),
         .we    (scale_we[0]),
         .addr  (scale_addr[0]),
@@ -266,6 +268,7 @@
 
     qkv_sram_64x21 u_scale_1 (
         .clk   (clk),
+        .test_enable (scan_en),
         .ce    (scale_ce[1]),
         .we    (scale_we[1]),
         .addr  (scale_addr[1]),
@@ -319,6 +322,7 @@
 
     qkv_sram_64x21 u_state_cos (
         .clk   (clk),
+        .test_enable (scan_en),
         .ce    (state_cos_ce),
         .we    (state_cos_we),
         .addr  (state_addr),
@@ -328,6 +332,7 @@
 
     qkv_sram_64x21 u_state_sin (
         .clk   (clk),
+        .test_enable (scan_en),
         .ce    (state_sin_ce),
         .we    (state_sin_we),
         .addr  (state_addr),
@@ -349,6 +354,7 @@
 
     qkv_sram_64x21 u_step_cos (
         .clk   (clk),
+        .test_enable (scan_en),
         .ce    (step_rd_en || step_cos_fire),
         .we    (step_cos_fire && table_we),
         .addr  (step_addr),
@@ -358,6 +364,7 @@
 
     qkv_sram_64x21 u_step_sin (
         .clk   (clk),
+        .test_enable (scan_en),
         .ce    (step_rd_en || step_sin_fire),
         .we    (step_sin_fire && table_we),
         .addr  (step_addr),
diff -u a/rtl/qkv_sram_128x64.sv b/rtl/qkv_sram_128x64.sv
--- a/rtl/qkv_sram_128x64.sv
+++ b/rtl/qkv_sram_128x64.sv
@@ -5,6 +5,7 @@
 
 module qkv_sram_128x64 (
   input  logic        clk,
+  input  logic        test_enable,
   input  logic        ce,
   input  logic        we,
   input  logic [6:0]  addr,
@@ -12,8 +13,20 @@
   output logic [63:0] rdata
 );
 
+  // The macro's clock runs only in the cycles of its chip enable, the same
+  // net as its ce_in, and in every cycle of scan shift. The macro ignores an
+  // edge while ce_in is low, so its function does not change.
+  logic macro_clk;
+
+  qkv_clock_gate u_macro_clock_gate (
+    .clk         (clk),
+    .enable      (ce),
+    .test_enable (test_enable),
+    .gated_clk   (macro_clk)
+  );
+
   fakeram7_128x64 u_macro (
-    .clk     (clk),
+    .clk     (macro_clk),
     .ce_in   (ce),
     .we_in   (we),
     .addr_in (addr),
diff -u a/rtl/qkv_sram_256x32.sv b/rtl/qkv_sram_256x32.sv
--- a/rtl/qkv_sram_256x32.sv
+++ b/rtl/qkv_sram_256x32.sv
@@ -5,6 +5,7 @@
 
 module qkv_sram_256x32 (
   input  logic        clk,
+  input  logic        test_enable,
   input  logic        ce,
   input  logic        we,
   input  logic [7:0]  addr,
@@ -12,8 +13,20 @@
   output logic [31:0] rdata
 );
 
+  // The macro's clock runs only in the cycles of its chip enable, the same
+  // net as its ce_in, and in every cycle of scan shift. The macro ignores an
+  // edge while ce_in is low, so its function does not change.
+  logic macro_clk;
+
+  qkv_clock_gate u_macro_clock_gate (
+    .clk         (clk),
+    .enable      (ce),
+    .test_enable (test_enable),
+    .gated_clk   (macro_clk)
+  );
+
   fakeram7_256x32 u_macro (
-    .clk     (clk),
+    .clk     (macro_clk),
     .ce_in   (ce),
     .we_in   (we),
     .addr_in (addr),
diff -u a/rtl/qkv_sram_256x64.sv b/rtl/qkv_sram_256x64.sv
--- a/rtl/qkv_sram_256x64.sv
+++ b/rtl/qkv_sram_256x64.sv
@@ -5,6 +5,7 @@
 
 module qkv_sram_256x64 (
   input  logic        clk,
+  input  logic        test_enable,
   input  logic        ce,
   input  logic        we,
   input  logic [7:0]  addr,
@@ -12,8 +13,20 @@
   output logic [63:0] rdata
 );
 
+  // The macro's clock runs only in the cycles of its chip enable, the same
+  // net as its ce_in, and in every cycle of scan shift. The macro ignores an
+  // edge while ce_in is low, so its function does not change.
+  logic macro_clk;
+
+  qkv_clock_gate u_macro_clock_gate (
+    .clk         (clk),
+    .enable      (ce),
+    .test_enable (test_enable),
+    .gated_clk   (macro_clk)
+  );
+
   fakeram_256x64 u_macro (
-    .clk     (clk),
+    .clk     (macro_clk),
     .ce_in   (ce),
     .we_in   (we),
     .addr_in (addr),
diff -u a/rtl/qkv_sram_64x21.sv b/rtl/qkv_sram_64x21.sv
--- a/rtl/qkv_sram_64x21.sv
+++ b/rtl/qkv_sram_64x21.sv
@@ -5,6 +5,7 @@
 
 module qkv_sram_64x21 (
   input  logic        clk,
+  input  logic        test_enable,
   input  logic        ce,
   input  logic        we,
   input  logic [5:0]  addr,
@@ -12,8 +13,20 @@
   output logic [20:0] rdata
 );
 
+  // The macro's clock runs only in the cycles of its chip enable, the same
+  // net as its ce_in, and in every cycle of scan shift. The macro ignores an
+  // edge while ce_in is low, so its function does not change.
+  logic macro_clk;
+
+  qkv_clock_gate u_macro_clock_gate (
+    .clk         (clk),
+    .enable      (ce),
+    .test_enable (test_enable),
+    .gated_clk   (macro_clk)
+  );
+
   fakeram7_64x21 u_macro (
-    .clk     (clk),
+    .clk     (macro_clk),
     .ce_in   (ce),
     .we_in   (we),
     .addr_in (addr),
diff -u a/rtl/qkv_sram_64x256.sv b/rtl/qkv_sram_64x256.sv
--- a/rtl/qkv_sram_64x256.sv
+++ b/rtl/qkv_sram_64x256.sv
@@ -5,6 +5,7 @@
 
 module qkv_sram_64x256 (
   input  logic         clk,
+  input  logic         test_enable,
   input  logic         ce,
   input  logic         we,
   input  logic [5:0]   addr,
@@ -12,8 +13,20 @@
   output logic [255:0] rdata
 );
 
+  // The macro's clock runs only in the cycles of its chip enable, the same
+  // net as its ce_in, and in every cycle of scan shift. The macro ignores an
+  // edge while ce_in is low, so its function does not change.
+  logic macro_clk;
+
+  qkv_clock_gate u_macro_clock_gate (
+    .clk         (clk),
+    .enable      (ce),
+    .test_enable (test_enable),
+    .gated_clk   (macro_clk)
+  );
+
   fakeram7_64x256 u_macro (
-    .clk     (clk),
+    .clk     (macro_clk),
     .ce_in   (ce),
     .we_in   (we),
     .addr_in (addr),
diff -u a/rtl/qkv_weight_intake.sv b/rtl/qkv_weight_intake.sv
--- a/rtl/qkv_weight_intake.sv
+++ b/rtl/qkv_weight_intake.sv
@@ -318,6 +318,7 @@
   for (genvar half = 0; half < 2; half++) begin : g_fifo
     qkv_sram_64x256 u_sram (
       .clk   (clk),
+      .test_enable (scan_en),
       .ce    (fifo_write | fifo_read),
       .we    (fifo_write),
       .addr  (fifo_write ? write_ptr : read_ptr),
