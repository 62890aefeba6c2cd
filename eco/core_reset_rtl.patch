# ==============================================================================
# core_reset_rtl.patch    Release 1.6, writes in flight at a core reset
# ==============================================================================
# The core applies no page table, state table or step table write once it
# sees the registered core reset. The slave answers a write in flight at a
# core reset OKAY where the core made it and SLVERR where it did not, from a
# toggle that the core changes at each such write and that the core reset
# leaves.
diff -ru a/rtl/poteau_qkv.sv b/rtl/poteau_qkv.sv
--- a/rtl/poteau_qkv.sv	2026-12-23 21:36:36.071661502 +0000
+++ b/rtl/poteau_qkv.sv	2026-12-23 21:36:57.235393064 +0000
@@ -191,6 +191,9 @@
   logic [7:0]             tab_addr;
   logic [27:0]            tab_wdata;
   logic                   tab_ack_tgl;
+  logic                   tab_made_tgl;
+  logic                   page_applied;
+  logic                   pos_applied;
   logic [27:0]            tab_rdata;
   logic                   page_req;
   logic                   page_we;
@@ -328,6 +331,7 @@
     .pos_we            (pos_we),
     .pos_wdata         (pos_wdata),
     .pos_done          (pos_done),
+    .pos_applied       (pos_applied),
     .pos_rdata         (pos_rdata),
     .state_valid       (state_valid),
     .q_wr_en           (q_wr_en),
@@ -384,17 +388,20 @@
     .tab_addr         (tab_addr),
     .tab_wdata        (tab_wdata),
     .tab_ack_tgl      (tab_ack_tgl),
+    .tab_made_tgl     (tab_made_tgl),
     .tab_rdata        (tab_rdata),
     .page_req         (page_req),
     .page_we          (page_we),
     .page_addr        (page_addr),
     .page_wdata       (page_wdata),
     .page_done        (page_done),
+    .page_applied     (page_applied),
     .page_rdata       (page_rdata),
     .pos_req          (pos_req),
     .pos_we           (pos_we),
     .pos_wdata        (pos_wdata),
     .pos_done         (pos_done),
+    .pos_applied      (pos_applied),
     .pos_rdata        (pos_rdata)
   );
 
@@ -451,6 +458,7 @@
     .page_addr         (page_addr),
     .page_wdata        (page_wdata),
     .page_done         (page_done),
+    .page_applied      (page_applied),
     .page_rdata        (page_rdata),
     .axi_err_tgl       (axi_err_tgl),
     .key_err_tgl       (key_err_tgl),
@@ -509,6 +517,7 @@
     .tab_addr       (tab_addr),
     .tab_wdata      (tab_wdata),
     .tab_ack_tgl    (tab_ack_tgl),
+    .tab_made_tgl   (tab_made_tgl),
     .tab_rdata      (tab_rdata),
     .frame_err_tgl  (frame_err_tgl),
     .axi_err_tgl    (axi_err_tgl),
diff -ru a/rtl/qkv_config.sv b/rtl/qkv_config.sv
--- a/rtl/qkv_config.sv	2026-12-23 21:36:36.070757507 +0000
+++ b/rtl/qkv_config.sv	2026-12-23 21:36:53.213943625 +0000
@@ -39,6 +39,7 @@
   output logic [7:0]  tab_addr,
   output logic [27:0] tab_wdata,
   input  logic        tab_ack_tgl,
+  input  logic        tab_made_tgl,
   input  logic [27:0] tab_rdata,
 
   input  logic        frame_err_tgl,
@@ -103,6 +104,8 @@
   logic        cfg_drop;
 
   logic        slave_error;
+  logic        made_seen;
+  logic        core_made;
   logic [27:0] read_data;
   logic [27:0] local_rdata;
   logic [27:0] core_rdata;
@@ -232,6 +235,20 @@
     end
   end
 
+  // The core's applied toggle is taken when the request is sent, and it
+  // differs from that copy once the core has written for the access. A core
+  // reset answers a write that the core made OKAY, and every other access in
+  // flight SLVERR.
+  always_ff @(posedge cfg_clk) begin
+    if (cfg_rst) begin
+      made_seen <= 1'b0;
+    end else if (state == DECODE && map_core) begin
+      made_seen <= tab_made_tgl;
+    end
+  end
+
+  assign core_made = access_write && (tab_made_tgl != made_seen);
+
   // response code, OKAY or SLVERR
   always_ff @(posedge cfg_clk) begin
     if (cfg_rst) begin
@@ -239,7 +256,7 @@
     end else if (state == DECODE && !(map_core && !core_rst)) begin
       slave_error <= !map_local;
     end else if (state == CORE_WAIT) begin
-      slave_error <= core_rst;
+      slave_error <= core_rst && !core_made;
     end
   end
 
diff -ru a/rtl/qkv_drain.sv b/rtl/qkv_drain.sv
--- a/rtl/qkv_drain.sv	2026-12-23 21:36:36.072479086 +0000
+++ b/rtl/qkv_drain.sv	2026-12-23 21:36:53.209899480 +0000
@@ -47,6 +47,7 @@
     input  logic                   pos_we,
     input  logic [15:0]            pos_wdata,
     output logic                   pos_done,
+    output logic                   pos_applied,
     output logic [15:0]            pos_rdata,
     output logic                   state_valid,
 
@@ -134,6 +135,9 @@
         end
     end
 
+    // The counter takes a position write only outside the core reset.
+    assign pos_applied = pos_req && pos_we && !rst;
+
     always_ff @(posedge clk) begin
         if (rst) begin
             pos_done <= 1'b0;
diff -ru a/rtl/qkv_kv_writer.sv b/rtl/qkv_kv_writer.sv
--- a/rtl/qkv_kv_writer.sv	2026-12-23 21:36:36.067689213 +0000
+++ b/rtl/qkv_kv_writer.sv	2026-12-23 21:36:53.210620503 +0000
@@ -32,6 +32,7 @@
   input  logic [7:0]   page_addr,
   input  logic [27:0]  page_wdata,
   output logic         page_done,
+  output logic         page_applied,
   output logic [27:0]  page_rdata,
 
   output logic         axi_err_tgl,
@@ -311,8 +312,10 @@
   assign config_go       = config_pending && !lookup_pending;
   assign page_ce         = lookup_pending || config_go;
   // A write is not applied once the core sees the registered configuration
-  // reset; the access still completes, so its acknowledge toggles as before.
-  assign page_we_macro   = config_go && config_we && !cfg_rst;
+  // reset or the core reset; after the configuration reset the access still
+  // completes, so its acknowledge toggles as before.
+  assign page_we_macro   = config_go && config_we && !cfg_rst && !rst;
+  assign page_applied    = page_we_macro;
   assign page_addr_macro = lookup_pending ? resolve_page_index : config_addr;
 
   qkv_sram_256x32 u_page (
diff -ru a/rtl/qkv_rope_tables.sv b/rtl/qkv_rope_tables.sv
--- a/rtl/qkv_rope_tables.sv	2026-12-23 21:36:36.069085030 +0000
+++ b/rtl/qkv_rope_tables.sv	2026-12-23 21:36:53.212420769 +0000
@@ -40,6 +40,7 @@
     input  logic [7:0]  tab_addr,
     input  logic [27:0] tab_wdata,
     output logic        tab_ack_tgl,
+    output logic        tab_made_tgl,
     output logic [27:0] tab_rdata,
 
     // Page table access
@@ -48,6 +49,7 @@
     output logic [7:0]  page_addr,
     output logic [27:0] page_wdata,
     input  logic        page_done,
+    input  logic        page_applied,
     input  logic [27:0] page_rdata,
 
     // Position access
@@ -55,6 +57,7 @@
     output logic        pos_we,
     output logic [15:0] pos_wdata,
     input  logic        pos_done,
+    input  logic        pos_applied,
     input  logic [15:0] pos_rdata
 );
 
@@ -137,9 +140,9 @@
     assign table_fire = access_busy && access_table && !table_fired && table_free;
 
     // A state or step table write is not applied once the core sees the
-    // registered configuration reset; the fire and its acknowledge run as
-    // before.
-    assign table_we = access_we && !cfg_rst;
+    // registered configuration reset or the core reset; after the
+    // configuration reset the fire and its acknowledge run as before.
+    assign table_we = access_we && !cfg_rst && !rst;
 
     always_ff @(posedge clk) begin
         if (handshake_rst) begin
@@ -224,6 +227,19 @@
         end
     end
 
+    // The applied toggle changes on each edge at which the core writes a
+    // table, the page table or the position for the slave. The core reset
+    // leaves it, so the slave can tell a write that the core made before the
+    // reset from one that it did not make.
+    always_ff @(posedge clk) begin
+        if (cfg_rst) begin
+            tab_made_tgl <= 1'b0;
+        end
+        else if ((table_fire && table_we) || page_applied || pos_applied) begin
+            tab_made_tgl <= !tab_made_tgl;
+        end
+    end
+
     always_ff @(posedge clk) begin
         if (access_done) begin
             case (access_sel)
