# ==============================================================================
# cfg_drop_rtl.patch    RTL of ECO 2, the dropped-write status (on top of ECO 1)
# ==============================================================================
diff -u a/rtl/qkv_config.sv b/rtl/qkv_config.sv
--- a/rtl/qkv_config.sv
+++ b/rtl/qkv_config.sv
@@ -99,6 +99,8 @@
   logic        sat_event;
   logic        status_clear;
   logic [3:0]  status_error;
+  logic        drop_set;
+  logic        cfg_drop;
 
   logic        slave_error;
   logic [27:0] read_data;
@@ -254,7 +256,7 @@
       local_rdata[0] = run;
     end
     if (map_status) begin
-      local_rdata[6:0] = {status_error[3], unframed, status_error[2], core_rst, state_valid, status_error[1:0]};
+      local_rdata[7:0] = {cfg_drop, status_error[3], unframed, status_error[2], core_rst, state_valid, status_error[1:0]};
     end
     if (map_irq_enable) begin
       local_rdata[1:0] = irq_enable[1:0];
@@ -405,6 +407,21 @@
     end
   end
 
+  // CFG_DROP: the configuration reset is seen while a write to a core
+  // resource is accepted and unanswered, in the decode or the core-wait
+  // state, or while the core reset is high. Neither reset clears it, so it
+  // reads 1 after power-on; only a W1C write of bit 7 does, and a set wins
+  // over a clear in the same cycle. It raises no interrupt.
+  assign drop_set = cfg_rst && (core_rst || (access_write && ((state == DECODE && map_core) || state == CORE_WAIT)));
+
+  always_ff @(posedge cfg_clk) begin
+    if (drop_set) begin
+      cfg_drop <= 1'b1;
+    end else if (status_clear && access_data[7]) begin
+      cfg_drop <= 1'b0;
+    end
+  end
+
   always_ff @(posedge cfg_clk) begin
     if (cfg_rst) begin
       irq <= 1'b0;
diff -u a/rtl/qkv_kv_writer.sv b/rtl/qkv_kv_writer.sv
--- a/rtl/qkv_kv_writer.sv
+++ b/rtl/qkv_kv_writer.sv
@@ -309,7 +309,9 @@
 
   assign config_go       = config_pending && !lookup_pending;
   assign page_ce         = lookup_pending || config_go;
-  assign page_we_macro   = config_go && config_we;
+  // A write is not applied once the core sees the registered configuration
+  // reset; the access still completes, so its acknowledge toggles as before.
+  assign page_we_macro   = config_go && config_we && !cfg_rst;
   assign page_addr_macro = lookup_pending ? resolve_page_index : config_addr;
 
   qkv_sram_256x32 u_page (
diff -u a/rtl/qkv_rope_tables.sv b/rtl/qkv_rope_tables.sv
--- a/rtl/qkv_rope_tables.sv
+++ b/rtl/qkv_rope_tables.sv
@@ -86,6 +86,7 @@
     logic        forward_fire;
     logic        forward_complete;
     logic        access_done;
+    logic        table_we;
 
     assign handshake_rst = rst || cfg_rst;
     assign request_new   = tab_req_tgl != request_seen && !access_busy;
@@ -134,6 +135,11 @@
 
     assign table_fire = access_busy && access_table && !table_fired && table_free;
 
+    // A state or step table write is not applied once the core sees the
+    // registered configuration reset; the fire and its acknowledge run as
+    // before.
+    assign table_we = access_we && !cfg_rst;
+
     always_ff @(posedge clk) begin
         if (handshake_rst) begin
             table_fired <= 1'b0;
@@ -195,7 +201,9 @@
         end
     end
 
-    assign pos_we    = page_we;
+    // A position write is not loaded once the core sees the registered
+    // configuration reset; pos_req and its pos_done run as before.
+    assign pos_we    = page_we && !cfg_rst;
     assign pos_wdata = page_wdata[15:0];
 
     assign forward_complete = forward_sent && (page_done || pos_done);
@@ -292,8 +300,8 @@
 
     assign state_cos_ce    = cs_rd_en || cs_wr_en || state_cos_fire;
     assign state_sin_ce    = cs_rd_en || cs_wr_en || state_sin_fire;
-    assign state_cos_we    = cs_wr_en || (state_cos_fire && access_we);
-    assign state_sin_we    = cs_wr_en || (state_sin_fire && access_we);
+    assign state_cos_we    = cs_wr_en || (state_cos_fire && table_we);
+    assign state_sin_we    = cs_wr_en || (state_sin_fire && table_we);
     assign state_cos_wdata = cs_wr_en ? cos_wr_data : access_wdata[20:0];
     assign state_sin_wdata = cs_wr_en ? sin_wr_data : access_wdata[20:0];
 
@@ -342,7 +350,7 @@
     qkv_sram_64x21 u_step_cos (
         .clk   (clk),
         .ce    (step_rd_en || step_cos_fire),
-        .we    (step_cos_fire && access_we),
+        .we    (step_cos_fire && table_we),
         .addr  (step_addr),
         .wdata (access_wdata[20:0]),
         .rdata (step_cos_rd_data)
@@ -351,7 +359,7 @@
     qkv_sram_64x21 u_step_sin (
         .clk   (clk),
         .ce    (step_rd_en || step_sin_fire),
-        .we    (step_sin_fire && access_we),
+        .we    (step_sin_fire && table_we),
         .addr  (step_addr),
         .wdata (access_wdata[20:0]),
         .rdata (step_sin_rd_data)
