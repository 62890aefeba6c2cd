# ==============================================================================
# sat_status_rtl.patch    RTL of the saturation status bit
# ==============================================================================
diff --git a/rtl/poteau_qkv.sv b/rtl/poteau_qkv.sv
index 273b550..fdd9e8f 100644
--- a/rtl/poteau_qkv.sv
+++ b/rtl/poteau_qkv.sv
@@ -135,6 +135,7 @@ module poteau_qkv #(
   logic                   layer_parity;
   logic                   frame_err_tgl;
   logic                   unframed;
+  logic                   sat_tgl;
 
   logic [2:0]             pair_sel;
   logic [GROUPS*56-1:0]   gather_pair;
@@ -294,6 +295,7 @@ module poteau_qkv #(
   ) u_drain (
     .clk               (clk),
     .rst               (rst),
+    .status_rst        (status_rst),
     .scan_en           (scan_en),
     .pass_start        (pass_start),
     .pass_end          (pass_end),
@@ -341,7 +343,8 @@ module poteau_qkv #(
     .kvpass_layer      (kvpass_layer),
     .kvpass_attr       (kvpass_attr),
     .layer_done        (layer_done),
-    .layer_done_parity (layer_done_parity)
+    .layer_done_parity (layer_done_parity),
+    .sat_tgl           (sat_tgl)
   );
 
   // ---------------------------------------------------------------------------
@@ -506,6 +509,7 @@ module poteau_qkv #(
     .frame_err_tgl  (frame_err_tgl),
     .axi_err_tgl    (axi_err_tgl),
     .key_err_tgl    (key_err_tgl),
+    .sat_tgl        (sat_tgl),
     .state_valid    (state_valid),
     .unframed       (unframed)
   );
diff --git a/rtl/qkv_config.sv b/rtl/qkv_config.sv
index 31def5e..deb4fdb 100644
--- a/rtl/qkv_config.sv
+++ b/rtl/qkv_config.sv
@@ -44,6 +44,7 @@ module qkv_config #(
   input  logic        frame_err_tgl,
   input  logic        axi_err_tgl,
   input  logic        key_err_tgl,
+  input  logic        sat_tgl,
   input  logic        state_valid,
   input  logic        unframed
 );
@@ -83,7 +84,7 @@ module qkv_config #(
   logic        register_write;
   logic        register_clk;
   logic        run;
-  logic [2:0]  irq_enable;
+  logic [3:0]  irq_enable;
   logic [3:0]  kv_cache;
   logic [2:0]  kv_prot;
   logic [4:0]  layer_shift;
@@ -91,11 +92,13 @@ module qkv_config #(
   logic        frame_seen;
   logic        axi_seen;
   logic        key_seen;
+  logic        sat_seen;
   logic        frame_event;
   logic        axi_event;
   logic        key_event;
+  logic        sat_event;
   logic        status_clear;
-  logic [2:0]  status_error;
+  logic [3:0]  status_error;
 
   logic        slave_error;
   logic [27:0] read_data;
@@ -251,11 +254,12 @@ module qkv_config #(
       local_rdata[0] = run;
     end
     if (map_status) begin
-      local_rdata[5:0] = {unframed, status_error[2], core_rst, state_valid, status_error[1:0]};
+      local_rdata[6:0] = {status_error[3], unframed, status_error[2], core_rst, state_valid, status_error[1:0]};
     end
     if (map_irq_enable) begin
       local_rdata[1:0] = irq_enable[1:0];
       local_rdata[4]   = irq_enable[2];
+      local_rdata[6]   = irq_enable[3];
     end
     if (map_kv_attr) begin
       local_rdata[3:0]   = kv_cache;
@@ -335,7 +339,7 @@ module qkv_config #(
         run <= access_data[0];
       end
       if (map_irq_enable) begin
-        irq_enable <= {access_data[4], access_data[1:0]};
+        irq_enable <= {access_data[6], access_data[4], access_data[1:0]};
       end
       if (map_kv_attr) begin
         kv_cache    <= access_data[3:0];
@@ -358,16 +362,19 @@ module qkv_config #(
       frame_seen <= 1'b0;
       axi_seen   <= 1'b0;
       key_seen   <= 1'b0;
+      sat_seen   <= 1'b0;
     end else begin
       frame_seen <= frame_err_tgl;
       axi_seen   <= axi_err_tgl;
       key_seen   <= key_err_tgl;
+      sat_seen   <= sat_tgl;
     end
   end
 
   assign frame_event  = (frame_err_tgl != frame_seen) && !core_rst;
   assign axi_event    = (axi_err_tgl != axi_seen) && !core_rst;
   assign key_event    = (key_err_tgl != key_seen) && !core_rst;
+  assign sat_event    = (sat_tgl != sat_seen) && !core_rst;
   assign status_clear = (state == DECODE) && access_write && map_status;
 
   // A status event wins over a clear in the same cycle.
@@ -390,6 +397,11 @@ module qkv_config #(
       end else if (status_clear && access_data[4]) begin
         status_error[2] <= 1'b0;
       end
+      if (sat_event) begin
+        status_error[3] <= 1'b1;
+      end else if (status_clear && access_data[6]) begin
+        status_error[3] <= 1'b0;
+      end
     end
   end
 
diff --git a/rtl/qkv_drain.sv b/rtl/qkv_drain.sv
index a25c5f8..347d70c 100644
--- a/rtl/qkv_drain.sv
+++ b/rtl/qkv_drain.sv
@@ -7,6 +7,7 @@ module qkv_drain #(
 ) (
     input  logic                   clk,
     input  logic                   rst,
+    input  logic                   status_rst,
     input  logic                   scan_en,
 
     // Pass information
@@ -67,7 +68,10 @@ module qkv_drain #(
     output logic [11:0]            kvpass_attr,
 
     output logic                   layer_done,
-    output logic                   layer_done_parity
+    output logic                   layer_done_parity,
+
+    // Saturation status
+    output logic                   sat_tgl
 );
 
     localparam int GROUPS     = LANES / 16;
@@ -414,6 +418,21 @@ module qkv_drain #(
         end
     end
 
+    // The clamp acts when a product bit at or above 17 + shift differs from
+    // the sign. The sticky bit only reaches bit 0, so it never decides it.
+    logic [43:0] requant_high_bits;
+    logic        requant_clamped;
+    logic        requant_x_clamped;
+
+    assign requant_high_bits = {44{1'b1}} << (6'd17 + 6'(requant_shift_2));
+    assign requant_clamped   = |((requant_product ^ {44{requant_product[43]}}) & requant_high_bits);
+
+    always_ff @(posedge datapath_clk) begin
+        if (!stage_count[4][0]) begin
+            requant_x_clamped <= requant_clamped;
+        end
+    end
+
     // ==========================================================================
     // Rotator operands
     // ==========================================================================
@@ -431,6 +450,24 @@ module qkv_drain #(
     assign operand_load = stage_valid[5] && !stage_count[5][0];
     assign operand_swap = stage_valid[5] && stage_count[5][0];
 
+    logic operand_1_clamped;
+    logic operand_2_clamped;
+
+    always_ff @(posedge datapath_clk) begin
+        if (operand_load && stage_advance[5]) begin
+            operand_1_clamped <= 1'b0;
+            operand_2_clamped <= 1'b0;
+        end
+        else if (operand_load) begin
+            operand_1_clamped <= requant_x_clamped;
+            operand_2_clamped <= requant_clamped;
+        end
+        else if (operand_swap) begin
+            operand_1_clamped <= operand_2_clamped;
+            operand_2_clamped <= operand_1_clamped;
+        end
+    end
+
     always_ff @(posedge datapath_clk) begin
         if (operand_load && stage_advance[5]) begin
             operand_1 <= step_cos_rd_data;
@@ -480,6 +517,20 @@ module qkv_drain #(
         rotate_add    <= stage_count[6][0];
     end
 
+    // A clamped operand counts only where its coefficient is not zero, so a
+    // value row's y never marks byte a.
+    logic rotate_clamped;
+    logic sum_clamped;
+
+    always_ff @(posedge datapath_clk) begin
+        rotate_clamped <= (operand_1_clamped && |coefficient_cos)
+                       || (operand_2_clamped && |coefficient_sin);
+    end
+
+    always_ff @(posedge datapath_clk) begin
+        sum_clamped <= rotate_clamped;
+    end
+
     // A subtracted term is inverted part by part, so -(l + h) = ~l + ~h + 2.
     logic        [42:0] rotate_invert;
     logic signed [42:0] rotate_sum;
@@ -519,6 +570,10 @@ module qkv_drain #(
         end
     end
 
+    logic output_clamped;
+
+    assign output_clamped = sum_clamped || output_rounded > 21'sd127 || output_rounded < -21'sd128;
+
     logic signed [23:0] state_quotient;
     logic               state_increment;
     logic signed [24:0] state_rounded;
@@ -568,6 +623,22 @@ module qkv_drain #(
         end
     end
 
+    // Each word's flag restarts with byte 0
+    logic word_a_clamped;
+    logic word_b_clamped;
+
+    always_ff @(posedge datapath_clk) begin
+        if (round_slot && !round_second) begin
+            word_a_clamped <= output_clamped || (round_pair != 3'd0 && word_a_clamped);
+        end
+    end
+
+    always_ff @(posedge datapath_clk) begin
+        if (round_slot && round_second) begin
+            word_b_clamped <= output_clamped || (round_pair != 3'd0 && word_b_clamped);
+        end
+    end
+
     // ==========================================================================
     // Word writes
     // ==========================================================================
@@ -631,6 +702,27 @@ module qkv_drain #(
     assign kv_wr_addr = kv_address;
     assign kv_wr_data = q_wr_data;
 
+    // Saturation toggle. It changes at the edge at which a flagged word is
+    // written, at most every other edge, so that cfg_clk sees every change.
+    // Either reset clears it, as it clears the configuration side.
+    logic word_clamped;
+    logic sat_recent;
+
+    assign word_clamped = (q_wr_en || kv_wr_en) && (write_second ? word_b_clamped : word_a_clamped);
+
+    always_ff @(posedge clk) begin
+        if (status_rst) begin
+            sat_tgl    <= 1'b0;
+            sat_recent <= 1'b0;
+        end
+        else begin
+            sat_recent <= word_clamped && !sat_recent;
+            if (word_clamped && !sat_recent) begin
+                sat_tgl <= !sat_tgl;
+            end
+        end
+    end
+
     always_ff @(posedge clk) begin
         if (rst) begin
             layer_done <= 1'b0;
