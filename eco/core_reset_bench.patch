# ==============================================================================
# core_reset_bench.patch    Testbench of writes in flight at a core reset
# ==============================================================================
diff -u a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -132,8 +132,22 @@
                               the Interface's table of dropped writes (section 8.6), each followed
                               by the repeated write, its read-back and the local registers. A
                               configuration reset during a core reset meets a W1C clear of
-                              ``CFG_DROP`` taken at its first edge, and the set must win. Then the
-                              whole case from freshly seeded tables.
+                              ``CFG_DROP`` taken at its first edge, and the set must win.
+
+                              With no pass running, a core reset alone is then first sampled at
+                              every ``clk`` edge from the transfer (edge 0) to the response of a
+                              ``PAGE``, ``STATE_COS`` and ``STEP_SIN`` write and a ``PAGE`` read,
+                              each driven on the slave's ports into an entry that holds a known
+                              value. Every write must be answered, with OKAY when the entry read
+                              in the first cycle after the reset holds the new value and SLVERR
+                              when it holds the old one (Block Specification, section 10). A write
+                              must be applied exactly when the core makes it before it sees the
+                              registered reset, and with the macro free the core writes a table at
+                              edge 4 and ``PAGE`` at edge 6 (Interface, section 8.6). A read must
+                              return OKAY with the entry or SLVERR with 0. One line a row gives
+                              the kind, the edge, the response and whether the write was applied,
+                              and the step entry is restored. Then the whole case from freshly
+                              seeded tables.
 ``cfg_reset``     short3      ``cfg_rst_n`` in mid-layer after a table write: the layer ends with
                               its own ``KV_ATTR`` copy, the next layer waits for ``RUN``, a core
                               access in the first cycle after the reset, tables unchanged and no
diff -u a/tb/poteau_qkv_tb.sv b/tb/poteau_qkv_tb.sv
--- a/tb/poteau_qkv_tb.sv
+++ b/tb/poteau_qkv_tb.sv
@@ -2443,6 +2443,179 @@
   endtask
 
   // ==========================================================================
+  // Core reset over the life of an access
+  // ==========================================================================
+  // Rows of a core reset alone first sampled at each clk edge of an access,
+  // counted from the cfg_clk edge that takes it (0). They run while no pass
+  // runs, so the macro is free and the core writes a table at edge 4 and
+  // PAGE at edge 6 (Interface, section 8.6).
+  function automatic logic [31:0] core_row_value(input int kind);
+    case (kind)
+      DROP_STATE: return 32'h0012_3456;
+      DROP_STEP:  return 32'h0009_8765;
+      default:    return 32'h0123_4567;
+    endcase
+  endfunction
+
+  function automatic string response_name(input logic [1:0] resp);
+    case (resp)
+      RESP_OKAY:   return "OKAY";
+      RESP_SLVERR: return "SLVERR";
+      default:     return $sformatf("%b", resp);
+    endcase
+  endfunction
+
+  // An access driven straight on the slave, with rst_n first sampled low at
+  // the given edge. The reset lasts at least four clk cycles and until the
+  // response, and the task returns in the first cfg_clk cycle after it. The
+  // access engine must be idle.
+  task automatic core_reset_access(input bit write, input logic [11:0] addr, input logic [31:0] data,
+                                   input int offset, output longint accept_edge, output longint taken_edge,
+                                   output longint answer_edge, output logic [1:0] resp, output logic [31:0] rdata);
+    longint reset_edge;
+    bit     presented;
+
+    cfg_edge();
+    accept_edge = cycle + 3;
+    reset_edge  = accept_edge + offset;
+    taken_edge  = -1;
+    answer_edge = -1;
+    resp        = 2'bxx;
+    rdata       = 'x;
+    if (write) begin
+      s_axil_awvalid = 1'b1;
+      s_axil_awaddr  = addr;
+      s_axil_wvalid  = 1'b1;
+      s_axil_wdata   = data;
+      s_axil_wstrb   = 4'hF;
+      s_axil_bready  = 1'b1;
+    end else begin
+      s_axil_arvalid = 1'b1;
+      s_axil_araddr  = addr;
+      s_axil_rready  = 1'b1;
+    end
+    presented = 1'b1;
+
+    forever begin
+      if (cycle == reset_edge - 1)
+        rst_n = 1'b0;
+
+      // levels seen before a cfg_clk edge decide its transfers
+      if (cfg_clk === 1'b0 && presented &&
+          (write ? (s_axil_awready === 1'b1 && s_axil_wready === 1'b1) : (s_axil_arready === 1'b1)))
+        taken_edge = cycle + 1;
+      if (cfg_clk === 1'b0 && taken_edge >= 0 && !presented && answer_edge < 0 &&
+          (write ? s_axil_bvalid : s_axil_rvalid) === 1'b1) begin
+        answer_edge = cycle + 1;
+        resp        = write ? s_axil_bresp : s_axil_rresp;
+        rdata       = s_axil_rdata;
+      end
+      @(negedge clk);
+
+      if (presented && taken_edge == cycle) begin
+        s_axil_awvalid = 1'b0;
+        s_axil_wvalid  = 1'b0;
+        s_axil_arvalid = 1'b0;
+        presented      = 1'b0;
+      end
+      if (cycle >= reset_edge + 3 && answer_edge >= 0)
+        break;
+      if (cycle > reset_edge + 200) begin
+        fail($sformatf("%s of %h met by a core reset: no response 200 edges after it", write ? "write" : "read",
+                       addr));
+        s_axil_awvalid = 1'b0;
+        s_axil_wvalid  = 1'b0;
+        s_axil_arvalid = 1'b0;
+        break;
+      end
+    end
+    core_reset_release();
+  endtask
+
+  // One row: a known value in the entry, the access and the reset, then the
+  // entry read in the first cfg_clk cycle after the reset. A write answered
+  // OKAY must read back new and one answered SLVERR old. The core sees the
+  // registered reset from edge E+1, so a write is applied exactly when the
+  // core writes it at edge E or earlier. A read gives OKAY with the entry or
+  // SLVERR with data 0.
+  task automatic core_reset_row(input int kind, input int offset);
+    string       what;
+    string       outcome;
+    bit          write;
+    logic [11:0] addr;
+    logic [31:0] previous;
+    logic [31:0] written;
+    logic [31:0] data;
+    logic [31:0] status;
+    logic [1:0]  resp;
+    logic [1:0]  read_resp;
+    longint      accept_edge;
+    longint      taken_edge;
+    longint      answer_edge;
+    bit          applied;
+    bit          applied_expected;
+
+    what     = $sformatf("%s with the core reset first seen at edge %0d", drop_kind_name(kind), offset);
+    write    = (kind != DROP_READ);
+    addr     = drop_address(kind);
+    previous = core_row_value(kind);
+    written  = write ? previous ^ drop_change(kind) : previous;
+    applied_expected = offset >= drop_write_edge(kind);
+
+    write_expect(addr, previous, RESP_OKAY, $sformatf("%s: old value", what));
+    read_expect(addr, previous, RESP_OKAY, $sformatf("%s: old value read back", what));
+
+    core_reset_access(write, addr, written, offset, accept_edge, taken_edge, answer_edge, resp, data);
+    if (taken_edge != accept_edge)
+      fail($sformatf("%s: taken at edge %0d, expected 0", what, taken_edge - accept_edge));
+
+    // response against the read-back
+    if (write) begin
+      axil_read(addr, data, read_resp);
+      applied = (data === written);
+      if (read_resp !== RESP_OKAY || (data !== written && data !== previous))
+        fail($sformatf("%s: read after the reset answered %b with %h, expected OKAY with %h or %h", what, read_resp,
+                       data, previous, written));
+      else if (answer_edge >= 0 && resp === RESP_OKAY && !applied)
+        fail($sformatf("%s: answered OKAY, but the entry still reads %h", what, data));
+      else if (answer_edge >= 0 && resp === RESP_SLVERR && applied)
+        fail($sformatf("%s: answered SLVERR, but the entry reads the new value %h", what, data));
+      else if (answer_edge >= 0 && resp !== RESP_OKAY && resp !== RESP_SLVERR)
+        fail($sformatf("%s: answered %b, expected OKAY or SLVERR", what, resp));
+      else if (applied != applied_expected)
+        fail($sformatf("%s: %s, expected %s as the core writes at edge %0d", what,
+                       applied ? "applied" : "not applied", applied_expected ? "applied" : "not applied",
+                       drop_write_edge(kind)));
+      outcome = applied ? "applied" : "not applied";
+    end else begin
+      if (answer_edge >= 0 && !((resp === RESP_OKAY && data === previous) || (resp === RESP_SLVERR && data === 32'h0)))
+        fail($sformatf("%s: answered %b with %h, expected OKAY with %h or SLVERR with 0", what, resp, data,
+                       previous));
+      outcome = $sformatf("data %h", data);
+    end
+    note($sformatf("core reset row: %s, E %0d, %s at edge %0d, %s", drop_kind_name(kind), offset,
+                   answer_edge < 0 ? "no response" : response_name(resp),
+                   answer_edge < 0 ? -1 : answer_edge - accept_edge, outcome));
+
+    // a core reset alone leaves CFG_DROP clear
+    read_status(status);
+    if ((status & ~32'h40) !== 32'h0)
+      fail($sformatf("%s: STATUS %h after the reset, expected 0 with SAT free", what, status & ~32'h40));
+  endtask
+
+  // Every kind at every edge from the transfer to its response. The step
+  // entry is restored, and the state entry is seeded again with the rest.
+  task automatic core_reset_rows();
+    int kinds [4] = '{DROP_PAGE, DROP_STATE, DROP_STEP, DROP_READ};
+    foreach (kinds[i])
+      for (int offset = 0; offset <= drop_response_edge(kinds[i]); offset++)
+        core_reset_row(kinds[i], offset);
+    write_expect(drop_address(DROP_STEP), table_word(TAB_STEP_SIN, DROP_STEP_ENTRY), RESP_OKAY,
+                 "STEP_SIN entry restored after the core reset rows");
+    write_expect(drop_address(DROP_PAGE), drop_page_value, RESP_OKAY, "PAGE entry restored after the core reset rows");
+  endtask
+
+  // ==========================================================================
   // Tests
   // ==========================================================================
   // IRQ_ENABLE.SAT is clear, so irq stays low while words saturate
@@ -2901,6 +3074,9 @@
     write_expect(REG_IRQ_ENABLE, 32'h3, RESP_OKAY, "IRQ_ENABLE after both resets");
     write_expect(REG_CONTROL, 32'h1, RESP_OKAY, "CONTROL.RUN after both resets");
 
+    // a core reset alone over the life of a write or read, with no pass
+    core_reset_rows();
+
     // a fresh run from seeded tables
     write_state_tables(1'b0);
     write_expect(REG_POSITION, 32'(case_position), RESP_OKAY, "POSITION seed");
