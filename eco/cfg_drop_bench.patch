# ==============================================================================
# cfg_drop_bench.patch    Testbench of ECO 2, the dropped-write status
# ==============================================================================
diff -u a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -45,7 +45,9 @@
                        ``g`` being the pass's first group of that kind (Interface, section 3)
 Pass spacing           Without ``wgt_valid`` gaps, pass boundaries inside a layer are exactly
                        ``H`` + 2,048 edges apart, since the lanes stall only at a layer start
-Registers              ``ID`` (``LANES`` and ``H``), reset values, read-back of every register written
+Registers              ``ID`` (``LANES`` and ``H``), reset values, read-back of every register written.
+                       ``STATUS`` reads ``CFG_DROP`` after power-on, a write of 0 to bit 7 leaves it,
+                       a write of 1 clears it, ``IRQ_ENABLE`` bit 7 reads 0 and ``irq`` stays low
 Saturation status      Every ``STATUS`` read against ``expect_sat.hex``. A read answered at ``cfg_clk`` edge E
                        must return ``SAT`` 1 exactly when a word that the model flags has its ``SAT`` edge
                        (the first ``cfg_clk`` edge after its write edge T) at or before E - 2 and not
@@ -124,8 +126,14 @@
                               each reset. A fourth reset, 40 edges after the first boundary, finds
                               ``SAT`` set by the mid-advance pass and ``IRQ_ENABLE.SAT`` set.
                               ``irq`` must stay high through it, and a ``STATUS`` read in the
-                              first cycle after it must return ``SAT`` alone. Then the whole case
-                              from freshly seeded tables.
+                              first cycle after it must return ``SAT`` alone. ``CFG_DROP`` stays
+                              clear through every core reset alone. Both resets are then first
+                              sampled at edges 2, 8 and 12 of a ``PAGE`` write in mid-pass, rows of
+                              the Interface's table of dropped writes (section 8.6), each followed
+                              by the repeated write, its read-back and the local registers. A
+                              configuration reset during a core reset meets a W1C clear of
+                              ``CFG_DROP`` taken at its first edge, and the set must win. Then the
+                              whole case from freshly seeded tables.
 ``cfg_reset``     short3      ``cfg_rst_n`` in mid-layer after a table write: the layer ends with
                               its own ``KV_ATTR`` copy, the next layer waits for ``RUN``, a core
                               access in the first cycle after the reset, tables unchanged and no
@@ -135,6 +143,23 @@
                               set by layers 1 and 2 and ``IRQ_ENABLE.SAT`` set, must take ``irq``
                               low, and a ``STATUS`` read in the first cycle after it must return
                               ``STATE_VALID`` alone, with ``IRQ_ENABLE`` 0.
+
+                              Before and after those, every row of the Interface's table of dropped
+                              writes (section 8.6) runs in the middle of a pass, clear of drains,
+                              lookups and first columns: a ``PAGE``, ``POSITION``, ``STATE_COS``
+                              and ``STEP_SIN`` write and a ``PAGE`` read, with ``cfg_rst_n`` first
+                              sampled at every ``cfg_clk`` edge from the one before the access is
+                              taken to its response. The access is driven on the slave's ports,
+                              and each row checks the edge at which it is taken, the edge of its
+                              response or none, ``CFG_DROP`` in a ``STATUS`` read in the first
+                              cycle after the reset (the read itself for a read), and whether the
+                              write was applied. The write is then repeated when ``CFG_DROP`` is
+                              set and read back, ``CFG_DROP`` is cleared, and ``KV_ATTR`` and
+                              ``CONTROL`` are written again. The changed ``POSITION`` and state
+                              entry are restored, and the ``PAGE`` and step entries are ones that
+                              the case does not use. In one more row the W1C clear of
+                              ``CFG_DROP`` is taken at the first edge of a second configuration
+                              reset, and it must take effect.
 ``extremes``      extremes,   Rounding ties, saturation, shifts 0 and 31, truncation of the address
                   saturation  to 40 bits. In both sections ``IRQ_ENABLE.SAT`` is set and every pass
                               is scanned: ``SAT`` is cleared at the boundary and after each
@@ -148,6 +173,14 @@
                               crosses a page). ``PAGE`` of the first key is rewritten after the
                               lookup of pass 0 and restored after the time of a lookup of pass 1,
                               so pass 1 must keep the entry read for pass 0 (Interface, section 5).
+                              Later in layer 0, a ``STATE_SIN`` write taken at edge 11 + 16g after
+                              a boundary on a ``clk`` edge between ``cfg_clk`` edges, ``g`` being
+                              the pass's first rotated group, meets the drain's state read of
+                              pair 2 and waits one cycle, so the core writes it at edge 5 of the
+                              access. ``cfg_rst_n`` first sampled at edge 4 must leave it
+                              unapplied and at edge 6 applied, both with ``CFG_DROP`` set
+                              (Interface, section 8.6). The entry is one that the pass does not
+                              read, and it is restored.
 ``errors``        handover,   In the ``handover`` section, pass 0 has its only KV group last, and
                   errors      a ``POSITION`` write during it reaches pass 1. In five rounds pass 1
                               ends early, 78 to 82 edges after the boundary of pass 0 (from the
@@ -204,7 +237,7 @@
 Lines of the ``handover`` section are marked ``errors/handover``.
 ``+cases=DIR`` reads the case folders from another directory, which is how the
 bench is seen to fail on a corrupted expected file. The twelve runs take about
-4 s together in Verilator after a build of 80 to 170 s, and ``make bench`` runs
+6 s together in Verilator after a build of 80 to 170 s, and ``make bench`` runs
 them in the simulator in 17 to 30 s, builds included, as the machine's load
 varies. The ``errors`` run takes 189,400 cycles (134 us), of which the
 ``handover`` section takes 28,300. Its sections are limited to 60,000 and
diff -u a/tb/qkv_tb_pkg.sv b/tb/qkv_tb_pkg.sv
--- a/tb/qkv_tb_pkg.sv
+++ b/tb/qkv_tb_pkg.sv
@@ -42,6 +42,7 @@
   localparam int STATUS_KEY_ERR     = 4;
   localparam int STATUS_UNFRAMED    = 5;
   localparam int STATUS_SAT         = 6;
+  localparam int STATUS_CFG_DROP    = 7;
 
   localparam logic [1:0] RESP_OKAY   = 2'b00;
   localparam logic [1:0] RESP_SLVERR = 2'b10;
diff -u a/tb/poteau_qkv_tb.sv b/tb/poteau_qkv_tb.sv
--- a/tb/poteau_qkv_tb.sv
+++ b/tb/poteau_qkv_tb.sv
@@ -1808,9 +1808,20 @@
       write_expect(TAB_PAGE + 12'(4*pages_used[i]), table_word(TAB_PAGE, pages_used[i]), RESP_OKAY, "PAGE");
   endtask
 
+  // Power-on asserts both resets, which sets CFG_DROP. Only a 1 in bit 7
+  // clears it.
   task automatic check_reset_values();
     read_expect(REG_CONTROL, 32'h0, RESP_OKAY, "CONTROL after reset");
-    read_expect(REG_STATUS, 32'h0, RESP_OKAY, "STATUS after reset");
+    read_expect(REG_STATUS, 32'h80, RESP_OKAY, "STATUS after reset");
+    write_expect(REG_IRQ_ENABLE, 32'h80, RESP_OKAY, "IRQ_ENABLE bit 7");
+    read_expect(REG_IRQ_ENABLE, 32'h0, RESP_OKAY, "IRQ_ENABLE bit 7 read back");
+    cfg_cycles(2);
+    if (irq !== 1'b0)
+      fail("irq raised by CFG_DROP");
+    write_expect(REG_STATUS, 32'h7F, RESP_OKAY, "STATUS write of every bit but CFG_DROP");
+    read_expect(REG_STATUS, 32'h80, RESP_OKAY, "STATUS after a write of 0 to CFG_DROP");
+    write_expect(REG_STATUS, 32'h80, RESP_OKAY, "STATUS.CFG_DROP clear");
+    read_expect(REG_STATUS, 32'h0, RESP_OKAY, "STATUS after the CFG_DROP clear");
     read_expect(REG_IRQ_ENABLE, 32'h0, RESP_OKAY, "IRQ_ENABLE after reset");
     read_expect(REG_KV_ATTR, KV_ATTR_RESET, RESP_OKAY, "KV_ATTR after reset");
     read_expect(REG_POSITION, 32'h0, RESP_OKAY, "POSITION after reset");
@@ -2057,6 +2068,381 @@
   endtask
 
   // ==========================================================================
+  // Configuration reset over the life of an access
+  // ==========================================================================
+  // Rows of the Interface's table of dropped writes. Edges are clk edges
+  // counted from the cfg_clk edge that takes the access (0). Every row runs
+  // in mid-pass, clear of drains, page lookups and first columns, so the
+  // macro is free and a changed entry is restored before a pass reads it.
+  localparam int DROP_PAGE     = 0;
+  localparam int DROP_POSITION = 1;
+  localparam int DROP_STATE    = 2;
+  localparam int DROP_STEP     = 3;
+  localparam int DROP_READ     = 4;
+  localparam int DROP_WAIT     = 5;
+
+  localparam int DROP_PAGE_ENTRY  = 200;
+  localparam int DROP_STATE_ENTRY = 21;
+  localparam int DROP_STEP_ENTRY  = 37;
+
+  logic [31:0] drop_page_value;
+  logic [31:0] drop_step_value;
+  logic [31:0] drop_attr;
+  logic [31:0] drop_irq_enable;
+  int          drop_last_pass;
+  int          drop_wait_entry;
+
+  function automatic string drop_kind_name(input int kind);
+    case (kind)
+      DROP_PAGE:     return "PAGE write";
+      DROP_POSITION: return "POSITION write";
+      DROP_STATE:    return "STATE_COS write";
+      DROP_STEP:     return "STEP_SIN write";
+      DROP_WAIT:     return "STATE_SIN write that waits for the drain";
+      default:       return "PAGE read";
+    endcase
+  endfunction
+
+  function automatic logic [11:0] drop_address(input int kind);
+    case (kind)
+      DROP_POSITION: return REG_POSITION;
+      DROP_STATE:    return TAB_STATE_COS + 12'(4*DROP_STATE_ENTRY);
+      DROP_STEP:     return TAB_STEP_SIN + 12'(4*DROP_STEP_ENTRY);
+      DROP_WAIT:     return TAB_STATE_SIN + 12'(4*drop_wait_entry);
+      default:       return TAB_PAGE + 12'(4*DROP_PAGE_ENTRY);
+    endcase
+  endfunction
+
+  function automatic logic [31:0] drop_value(input int kind);
+    case (kind)
+      DROP_POSITION: return 32'(current_position & 16'hFFFF);
+      DROP_STATE:    return table_word(TAB_STATE_COS, DROP_STATE_ENTRY);
+      DROP_STEP:     return drop_step_value;
+      DROP_WAIT:     return {11'b0, version_sin[versions-1][drop_wait_entry]};
+      default:       return drop_page_value;
+    endcase
+  endfunction
+
+  function automatic logic [31:0] drop_change(input int kind);
+    case (kind)
+      DROP_POSITION: return 32'h0000_5A5A;
+      DROP_STATE:    return 32'h0015_5555;
+      DROP_STEP:     return 32'h000A_AAAA;
+      DROP_WAIT:     return 32'h0015_5555;
+      default:       return 32'h0A5A_5A5A;
+    endcase
+  endfunction
+
+  // Edge of the core's write
+  function automatic int drop_write_edge(input int kind);
+    case (kind)
+      DROP_PAGE:     return 6;
+      DROP_POSITION,
+      DROP_WAIT:     return 5;
+      default:       return 4;
+    endcase
+  endfunction
+
+  // Edge of the response transfer
+  function automatic int drop_response_edge(input int kind);
+    case (kind)
+      DROP_PAGE, DROP_READ: return 12;
+      DROP_POSITION,
+      DROP_WAIT:            return 10;
+      default:              return 8;
+    endcase
+  endfunction
+
+  // An access driven straight on the slave, with the configuration reset,
+  // and the core reset too when both is set, first sampled at the given
+  // edge. The resets last two cfg_clk cycles, and the task returns in the
+  // first cfg_clk cycle after them. An access not taken before the reset
+  // stays presented. The access engine must be idle.
+  task automatic drop_access(input bit write, input logic [11:0] addr, input logic [31:0] data, input int offset,
+                             input bit both, output longint accept_edge, output longint release_edge,
+                             output longint taken_edge, output longint answer_edge, output logic [1:0] resp,
+                             output logic [31:0] rdata);
+    longint reset_edge;
+    bit     presented;
+
+    cfg_edge();
+    accept_edge  = cycle + 3;
+    reset_edge   = accept_edge + offset;
+    release_edge = reset_edge + 4;
+    taken_edge   = -1;
+    answer_edge  = -1;
+    resp         = 2'bxx;
+    rdata        = 'x;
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
+      if (cycle == reset_edge - 1) begin
+        cfg_rst_n = 1'b0;
+        if (both)
+          rst_n = 1'b0;
+      end
+      if (cycle == release_edge - 1) begin
+        cfg_rst_n = 1'b1;
+        if (both)
+          rst_n = 1'b1;
+      end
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
+      if (cycle >= release_edge && !presented && (answer_edge >= 0 || taken_edge < release_edge))
+        break;
+      if (cycle > release_edge + 200) begin
+        fail($sformatf("%s of %h presented before a configuration reset: no response 200 edges after it",
+                       write ? "write" : "read", addr));
+        s_axil_awvalid = 1'b0;
+        s_axil_wvalid  = 1'b0;
+        s_axil_arvalid = 1'b0;
+        break;
+      end
+    end
+  endtask
+
+  // One row of the table, then what software does after every
+  // configuration reset: it reads STATUS, repeats its unanswered write when
+  // CFG_DROP is set, and writes KV_ATTR and CONTROL again. The first access
+  // after the reset is the STATUS read, or for a read the read itself.
+  // With clear_at_reset the W1C write of CFG_DROP is taken at the edge that
+  // first samples a second configuration reset.
+  task automatic drop_row(input int kind, input int offset, input bit both, input bit clear_at_reset);
+    string       what;
+    bit          write;
+    logic [11:0] addr;
+    logic [31:0] previous;
+    logic [31:0] written;
+    logic [31:0] expected;
+    logic [31:0] status;
+    logic [31:0] data;
+    logic [1:0]  resp;
+    longint      accept_edge;
+    longint      release_edge;
+    longint      taken_edge;
+    longint      answer_edge;
+    longint      response_due;
+    bit          answer_expected;
+    bit          applied_expected;
+    bit          flag_expected;
+    bit          repeated;
+
+    if (both)
+      what = $sformatf("%s with both resets first seen at edge %0d", drop_kind_name(kind), offset);
+    else
+      what = $sformatf("%s with the configuration reset first seen at edge %0d", drop_kind_name(kind), offset);
+    write  = (kind != DROP_READ);
+    addr   = drop_address(kind);
+    previous = drop_value(kind);
+    written  = write ? previous ^ drop_change(kind) : previous;
+    answer_expected  = offset >= drop_response_edge(kind);
+    applied_expected = offset < 0 || offset >= drop_write_edge(kind);
+    flag_expected    = both || (write && offset >= 0 && offset + 2 < drop_response_edge(kind));
+
+    drop_access(write, addr, written, offset, both, accept_edge, release_edge, taken_edge, answer_edge, resp, data);
+
+    // the access itself
+    if (offset < 0) begin
+      if (taken_edge != release_edge + 4)
+        fail($sformatf("%s: taken at edge %0d, expected %0d, four edges after the reset", what,
+                       taken_edge - accept_edge, release_edge + 4 - accept_edge));
+      response_due = taken_edge + drop_response_edge(kind);
+    end else begin
+      if (taken_edge != accept_edge)
+        fail($sformatf("%s: taken at edge %0d, expected 0", what, taken_edge - accept_edge));
+      response_due = answer_expected ? accept_edge + drop_response_edge(kind) : -1;
+    end
+    if (answer_edge != response_due)
+      fail($sformatf("%s: response at edge %0d, expected %0d (-1 for none)", what,
+                     answer_edge < 0 ? -1 : answer_edge - accept_edge, response_due < 0 ? -1 : response_due - accept_edge));
+    else if (answer_edge >= 0 && resp !== RESP_OKAY)
+      fail($sformatf("%s: answered %b, expected OKAY", what, resp));
+    else if (answer_edge >= 0 && !write && data !== previous)
+      fail($sformatf("%s: read %h, expected %h", what, data, previous));
+
+    // first access after the reset
+    if (!write)
+      read_expect(addr, previous, RESP_OKAY, $sformatf("%s: the read again in the first cycle after the reset", what));
+    read_status(status);
+    expected = 32'h0;
+    expected[STATUS_CFG_DROP]    = flag_expected;
+    expected[STATUS_STATE_VALID] = !both;
+    if ((status & ~32'h40) !== expected)
+      fail($sformatf("%s: STATUS %h, expected %h with SAT free", what, status & ~32'h40, expected));
+
+    // applied or not
+    if (write) begin
+      expected = applied_expected ? written : previous;
+      if (both && kind == DROP_POSITION)
+        expected = 32'h0;
+      read_expect(addr, expected, RESP_OKAY, $sformatf("%s: read after the reset", what));
+    end
+
+    // software's answer
+    repeated = 1'b0;
+    if (status[STATUS_CFG_DROP]) begin
+      if (clear_at_reset) begin
+        drop_access(1'b1, REG_STATUS, 32'h80, 0, 1'b0, accept_edge, release_edge, taken_edge, answer_edge, resp, data);
+        if (taken_edge != accept_edge || answer_edge >= 0)
+          fail($sformatf("%s: STATUS clear at the reset edge taken at %0d and answered at %0d, expected 0 and none",
+                         what, taken_edge - accept_edge, answer_edge < 0 ? -1 : answer_edge - accept_edge));
+        read_status(status);
+        if (status[STATUS_CFG_DROP])
+          fail($sformatf("%s: CFG_DROP still set after a clear taken at the edge of a configuration reset", what));
+      end else begin
+        write_expect(REG_STATUS, 32'h80, RESP_OKAY, $sformatf("%s: CFG_DROP clear", what));
+      end
+      if (write && answer_edge < 0) begin
+        write_expect(addr, written, RESP_OKAY, $sformatf("%s: repeated", what));
+        repeated = 1'b1;
+      end
+    end
+    if (repeated)
+      read_expect(addr, written, RESP_OKAY, $sformatf("%s: read after the repeat", what));
+    if (status[STATUS_CFG_DROP] && !clear_at_reset) begin
+      read_status(status);
+      if (status[STATUS_CFG_DROP])
+        fail($sformatf("%s: CFG_DROP still set after its W1C clear", what));
+    end
+
+    // registers of the slave again
+    write_expect(REG_KV_ATTR, drop_attr, RESP_OKAY, $sformatf("%s: KV_ATTR again", what));
+    if (both || clear_at_reset)
+      write_expect(REG_IRQ_ENABLE, drop_irq_enable, RESP_OKAY, $sformatf("%s: IRQ_ENABLE again", what));
+    if (both)
+      write_expect(REG_POSITION, 32'(current_position & 16'hFFFF), RESP_OKAY, $sformatf("%s: POSITION seed", what));
+    write_expect(REG_CONTROL, 32'h1, RESP_OKAY, $sformatf("%s: CONTROL.RUN again", what));
+
+    // entries that passes read are restored
+    case (kind)
+      DROP_POSITION,
+      DROP_STATE,
+      DROP_WAIT:     write_expect(addr, previous, RESP_OKAY, $sformatf("%s: restored", what));
+      DROP_STEP:     drop_step_value = written;
+      default:       drop_page_value = written;
+    endcase
+  endtask
+
+  // Rows still to run, each kind at every edge from the one before the
+  // access is taken to its response, and one with the clear at the reset
+  typedef struct {
+    int kind;
+    int offset;
+    bit clear_at_reset;
+  } drop_case_t;
+
+  drop_case_t drop_queue [$];
+
+  function automatic void drop_queue_fill();
+    drop_queue.delete();
+    for (int kind = DROP_PAGE; kind <= DROP_READ; kind++)
+      for (int offset = -2; offset <= drop_response_edge(kind); offset += 2)
+        drop_queue.push_back('{kind, offset, 1'b0});
+    drop_queue.push_back('{DROP_PAGE, 2, 1'b1});
+  endfunction
+
+  // Runs rows while a pass up to drop_last_pass has room for them
+  task automatic drop_queue_run();
+    drop_case_t row;
+    while (drop_queue.size() > 0) begin
+      while (w_pass <= drop_last_pass && !(w_beat >= 200 && w_beat < 1600))
+        @(negedge clk);
+      if (w_pass > drop_last_pass)
+        return;
+      row = drop_queue.pop_front();
+      drop_row(row.kind, row.offset, 1'b0, row.clear_at_reset);
+    end
+  endtask
+
+  // A state write that meets the drain's state read of pair 2 of the pass's
+  // first rotated group waits one cycle, so the core writes it at edge 5,
+  // between the edges at which the core and the slave see the reset. It
+  // needs a boundary on a clk edge between cfg_clk edges and an entry that
+  // the pass does not read.
+  function automatic bit pass_reads_entry(input int pass, input int entry);
+    int          position;
+    logic [15:0] descriptor;
+    for (int g = 0; g < groups; g++) begin
+      position   = 21*case_lanes + 16*g;
+      descriptor = header_mem[pass*header_beats + position / 512][position % 512 +: 16];
+      if (pass_kind[pass][g] < 2)
+        for (int p = 0; p < 8; p++)
+          if ((int'(descriptor[11:6]) + p) % 64 == entry)
+            return 1'b1;
+    end
+    return 1'b0;
+  endfunction
+
+  task automatic drop_wait_rows();
+    int offsets [2] = '{4, 6};
+    int pass;
+    int group;
+    foreach (offsets[i]) begin
+      forever begin
+        pass = w_pass;
+        if (pass > drop_last_pass) begin
+          fail("no pass left for a state write that waits for the drain");
+          return;
+        end
+        while (pass_boundary[pass] < 0)
+          @(negedge clk);
+        group = -1;
+        for (int g = groups - 1; g >= 0; g--)
+          if (pass_kind[pass][g] < 2)
+            group = g;
+        drop_wait_entry = 0;
+        while (drop_wait_entry < 63 && pass_reads_entry(pass, drop_wait_entry))
+          drop_wait_entry++;
+        if (pass_boundary[pass] % 2 == 0 && group >= 0 && !pass_reads_entry(pass, drop_wait_entry))
+          break;
+        while (w_pass == pass + 1 && w_beat < 200)
+          @(negedge clk);
+      end
+      while (cycle < pass_boundary[pass] + 7 + GROUP_STRIDE * group)
+        @(negedge clk);
+      drop_row(DROP_WAIT, offsets[i], 1'b0, 1'b0);
+    end
+  endtask
+
+  // The step entry is written only for a case without an advance
+  task automatic drop_entries_seed();
+    drop_page_value = 32'h0123_4567;
+    drop_step_value = 32'h0012_3456;
+    write_expect(drop_address(DROP_PAGE), drop_page_value, RESP_OKAY, "PAGE entry of the reset rows");
+    if (!case_advances)
+      write_expect(drop_address(DROP_STEP), drop_step_value, RESP_OKAY, "STEP_SIN entry of the reset rows");
+  endtask
+
+  // ==========================================================================
   // Tests
   // ==========================================================================
   // IRQ_ENABLE.SAT is clear, so irq stays low while words saturate
@@ -2376,8 +2762,9 @@
     read_expect(TAB_STEP_COS, table_word(TAB_STEP_COS, 0), RESP_OKAY,
                 $sformatf("STEP_COS[0] in the first cycle after the core reset %s", where));
     read_status(status);
-    if (status[STATUS_STATE_VALID] || status[STATUS_CORE_RESET])
-      fail($sformatf("STATUS %h after the core reset %s: STATE_VALID and CORE_RESET must be clear", status, where));
+    if (status[STATUS_STATE_VALID] || status[STATUS_CORE_RESET] || status[STATUS_CFG_DROP])
+      fail($sformatf("STATUS %h after the core reset %s: STATE_VALID, CORE_RESET and CFG_DROP must be clear", status,
+                     where));
     read_expect(REG_POSITION, 32'h0, RESP_OKAY, $sformatf("POSITION after the core reset %s", where));
     read_expect(REG_CONTROL, 32'h1, RESP_OKAY, $sformatf("CONTROL kept through the core reset %s", where));
     read_expect(REG_KV_ATTR, case_kv_attr & 32'h001F_007F, RESP_OKAY,
@@ -2388,6 +2775,13 @@
     logic [31:0] status;
     int          flagged;
     bit          irq_kept;
+    int          both_offsets [3] = '{2, 8, 12};
+    longint      accept_edge;
+    longint      release_edge;
+    longint      taken_edge;
+    longint      answer_edge;
+    logic [1:0]  resp;
+    logic [31:0] data;
     w_hold_in_reset = 1'b1;
 
     // in mid-load, with an access that meets the reset and accesses during it
@@ -2469,6 +2863,44 @@
     write_expect(REG_STATUS, 32'h40, RESP_OKAY, "STATUS.SAT clear");
     write_expect(REG_IRQ_ENABLE, 32'h3, RESP_OKAY, "IRQ_ENABLE without SAT");
 
+    // both resets in mid-write, at three edges of a PAGE write
+    drop_attr       = case_kv_attr;
+    drop_irq_enable = 32'h3;
+    drop_entries_seed();
+    foreach (both_offsets[i]) begin
+      arm_case();
+      while (!(w_pass == 0 && w_beat >= 200))
+        @(negedge clk);
+      drop_row(DROP_PAGE, both_offsets[i], 1'b1, 1'b0);
+    end
+
+    // a configuration reset during a core reset sets CFG_DROP, and the set
+    // wins over a W1C clear taken at the edge that first samples it
+    arm_case();
+    while (!(w_pass == 0 && w_beat >= 200))
+      @(negedge clk);
+    rst_n = 1'b0;
+    repeat (4)
+      @(negedge clk);
+    read_status(status);
+    if ((status & ~32'h40) !== 32'h8)
+      fail($sformatf("STATUS %h during a core reset, expected CORE_RESET alone with SAT free", status));
+    drop_access(1'b1, REG_STATUS, 32'h80, 0, 1'b0, accept_edge, release_edge, taken_edge, answer_edge, resp, data);
+    if (taken_edge != accept_edge || answer_edge >= 0)
+      fail($sformatf("STATUS clear at the edge of a configuration reset in a core reset: taken at %0d and answered at %0d, expected 0 and none",
+                     taken_edge - accept_edge, answer_edge < 0 ? -1 : answer_edge - accept_edge));
+    read_status(status);
+    if ((status & ~32'h40) !== 32'h88)
+      fail($sformatf("STATUS %h after a configuration reset in a core reset against a CFG_DROP clear, expected CFG_DROP and CORE_RESET",
+                     status));
+    core_reset_release();
+    read_expect(REG_STATUS, 32'h80, RESP_OKAY, "STATUS in the first cycle after both resets");
+    write_expect(REG_STATUS, 32'h80, RESP_OKAY, "STATUS.CFG_DROP clear after both resets");
+    read_expect(REG_STATUS, 32'h0, RESP_OKAY, "STATUS after the CFG_DROP clear");
+    set_kv_attr(case_kv_attr);
+    write_expect(REG_IRQ_ENABLE, 32'h3, RESP_OKAY, "IRQ_ENABLE after both resets");
+    write_expect(REG_CONTROL, 32'h1, RESP_OKAY, "CONTROL.RUN after both resets");
+
     // a fresh run from seeded tables
     write_state_tables(1'b0);
     write_expect(REG_POSITION, 32'(case_position), RESP_OKAY, "POSITION seed");
@@ -2485,11 +2917,23 @@
     longint      accepted_at_end;
     longint      boundary;
     int          pass;
+    int          drop_rows_first;
     attr_a = (case_kv_attr & 32'h001F_0000) | 32'h0000_005B;
     attr_b = (case_kv_attr & 32'h001F_0000) | 32'h0000_0026;
     set_kv_attr(attr_a);
+    drop_entries_seed();
     arm_case();
 
+    // rows of the dropped-write table in pass 0, the rest after layer 0
+    drop_queue_fill();
+    drop_attr       = attr_a;
+    drop_irq_enable = 32'h3;
+    drop_last_pass  = 0;
+    drop_rows_first = drop_queue.size();
+    drop_queue_run();
+    note($sformatf("%0d of %0d rows of the dropped-write table run in pass 0", drop_rows_first - drop_queue.size(),
+                   drop_rows_first));
+
     // a table write, then the configuration reset in mid-layer
     while (!(w_pass == layer_last_pass[0] && w_beat > 700))
       @(negedge clk);
@@ -2537,6 +2981,12 @@
     write_expect(REG_IRQ_ENABLE, 32'h3, RESP_OKAY, "IRQ_ENABLE");
     write_expect(REG_CONTROL, 32'h1, RESP_OKAY, "CONTROL.RUN again");
 
+    drop_attr      = attr_b;
+    drop_last_pass = case_passes - 2;
+    drop_queue_run();
+    if (drop_queue.size() > 0)
+      fail($sformatf("%0d rows of the dropped-write table found no pass to run in", drop_queue.size()));
+
     // a second configuration reset in the last layer, with SAT set and its
     // interrupt enabled
     pass = layer_first_pass[case_layers-1];
@@ -2604,6 +3054,12 @@
     while (cycle < lookup_edge + 20)
       @(negedge clk);
     write_expect(TAB_PAGE + 12'(4*page), entry, RESP_OKAY, "PAGE restored");
+
+    // configuration resets at two edges of a state write that waits
+    drop_attr       = case_kv_attr;
+    drop_irq_enable = 32'h3;
+    drop_last_pass  = layer_last_pass[0] - 1;
+    drop_wait_rows();
   endtask
 
   // A pass that ends fewer edges than these after the previous boundary may
diff -u a/tests/reset/reset_x_tb.sv b/tests/reset/reset_x_tb.sv
--- a/tests/reset/reset_x_tb.sv
+++ b/tests/reset/reset_x_tb.sv
@@ -36,8 +36,9 @@
   // Design
   // ---------------------------------------------------------------------------
 
-  // Valid inputs are low and ready inputs high. Every data input, the last
-  // flags and the scan inputs stay unknown, as a neighbour may leave them.
+  // Valid inputs are low, but for two STATUS reads, and ready inputs high.
+  // Every other data input, the last flags and the scan inputs stay unknown,
+  // as a neighbour may leave them.
   // Outputs left out of the check are payload, which is not defined while its
   // valid is low (qry_data, m_axi_awaddr, m_axi_wdata and s_axil_rdata), and
   // scan_out, which carries the chains once layout stitches them and is
@@ -63,8 +64,11 @@
   logic         s_axil_wready;
   logic         s_axil_bvalid;
   logic [1:0]   s_axil_bresp;
+  logic         s_axil_arvalid;
   logic         s_axil_arready;
+  logic [11:0]  s_axil_araddr;
   logic         s_axil_rvalid;
+  logic [31:0]  s_axil_rdata;
   logic [1:0]   s_axil_rresp;
   logic         irq;
 
@@ -112,13 +116,13 @@
     .s_axil_bvalid  (s_axil_bvalid),
     .s_axil_bready  (1'b1),
     .s_axil_bresp   (s_axil_bresp),
-    .s_axil_arvalid (1'b0),
+    .s_axil_arvalid (s_axil_arvalid),
     .s_axil_arready (s_axil_arready),
-    .s_axil_araddr  ('x),
+    .s_axil_araddr  (s_axil_araddr),
     .s_axil_arprot  ('x),
     .s_axil_rvalid  (s_axil_rvalid),
     .s_axil_rready  (1'b1),
-    .s_axil_rdata   (),
+    .s_axil_rdata   (s_axil_rdata),
     .s_axil_rresp   (s_axil_rresp),
     .irq            (irq),
     .scan_en        (1'b0),
@@ -185,6 +189,35 @@
     end while (cfg_clk !== 1'b0);
   endtask
 
+  // A STATUS read over the slave's ports; bit 7, CFG_DROP, must read 1
+  task automatic check_cfg_drop();
+    int guard;
+    to_cfg_edge();
+    s_axil_araddr  = 12'h008;
+    s_axil_arvalid = 1'b1;
+    guard = 0;
+    do begin
+      to_cfg_edge();
+      guard++;
+    end while (s_axil_arready !== 1'b1 && guard < 8);
+    to_cfg_edge();
+    s_axil_arvalid = 1'b0;
+    guard = 0;
+    while (s_axil_rvalid !== 1'b1 && guard < 8) begin
+      to_cfg_edge();
+      guard++;
+    end
+    if (s_axil_rvalid !== 1'b1 || s_axil_rdata[7] !== 1'b1) begin
+      errors++;
+      $error("RESET-X FAIL %s: STATUS read gave rvalid %b and CFG_DROP %b, expected 1 and 1", phase, s_axil_rvalid,
+             s_axil_rdata[7]);
+    end
+    else begin
+      $display("STATUS reads %h %s", s_axil_rdata, phase);
+    end
+    to_cfg_edge();
+  endtask
+
   // ---------------------------------------------------------------------------
   // Sequence
   // ---------------------------------------------------------------------------
@@ -193,10 +226,12 @@
   // Each domain is then reset alone, which must leave the other's outputs
   // known and its own known again once it is released.
   initial begin
-    errors    = 0;
-    samples   = 0;
-    rst_n     = 1'b0;
-    cfg_rst_n = 1'b0;
+    errors         = 0;
+    samples        = 0;
+    rst_n          = 1'b0;
+    cfg_rst_n      = 1'b0;
+    s_axil_arvalid = 1'b0;
+    s_axil_araddr  = 'x;
 
     // Before the first clock edge the registers are unknown, so some control
     // output must be too, or the run is not in four states.
@@ -215,6 +250,7 @@
     cfg_rst_n = 1'b1;
     phase = "after both resets";
     check_outputs(2 * SETTLE_CYCLES);
+    check_cfg_drop();
 
     to_cfg_edge();
     rst_n = 1'b0;
@@ -233,12 +269,13 @@
     cfg_rst_n = 1'b1;
     phase = "after configuration reset";
     check_outputs(2 * SETTLE_CYCLES);
+    check_cfg_drop();
 
     if (errors == 0) begin
       $display("RESET-X PASS control outputs known in all %0d samples", samples);
     end
     else begin
-      $display("RESET-X FAIL %0d unknown samples", errors);
+      $display("RESET-X FAIL %0d failed checks", errors);
     end
     $finish;
   end
