// ============================================================================
// qkv_kv_writer.sv
// KV staging, page table and AXI4 write master
// ============================================================================

module qkv_kv_writer (
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_raw,
  input  logic         cfg_rst,

  input  logic         kv_wr_en,
  input  logic         kv_wr_half,
  input  logic [6:0]   kv_wr_addr,
  input  logic [63:0]  kv_wr_data,
  input  logic [9:0]   kv_wr_offset,

  input  logic         kvpass_valid,
  input  logic [15:0]  kvpass_pos,
  input  logic [5:0]   kvpass_layer,
  input  logic [11:0]  kvpass_attr,

  input  logic         layer_start,
  input  logic         layer_parity,
  input  logic         layer_done,
  input  logic         layer_done_parity,
  output logic [1:0]   kv_half_free,

  input  logic         page_req,
  input  logic         page_we,
  input  logic [7:0]   page_addr,
  input  logic [27:0]  page_wdata,
  output logic         page_done,
  output logic [27:0]  page_rdata,

  output logic         axi_err_tgl,
  output logic         key_err_tgl,

  output logic         m_axi_awvalid,
  input  logic         m_axi_awready,
  output logic [39:0]  m_axi_awaddr,
  output logic [7:0]   m_axi_awlen,
  output logic [2:0]   m_axi_awsize,
  output logic [1:0]   m_axi_awburst,
  output logic [3:0]   m_axi_awcache,
  output logic [2:0]   m_axi_awprot,
  output logic         m_axi_wvalid,
  input  logic         m_axi_wready,
  output logic [255:0] m_axi_wdata,
  output logic [31:0]  m_axi_wstrb,
  output logic         m_axi_wlast,
  input  logic         m_axi_bvalid,
  output logic         m_axi_bready,
  input  logic [1:0]   m_axi_bresp
);

  // A fetched word needs a free skid entry when it leaves the word register,
  // and the read and word registers cannot stall, so each channel admits only
  // as many words as it has entries.
  localparam int CREDITS     = 2;
  localparam int OUTSTANDING = 16;

  // ==========================================================================
  // Declarations
  // ==========================================================================

  // pass key
  logic [11:0] pass_pos;
  logic [5:0]  pass_layer;
  logic [11:0] pass_attr;
  logic        pass_fresh;

  // address records, two a half
  logic [1:0]  record_count [2];
  logic [6:0]  record_split [2];
  logic [11:0] record_pos   [2][2];
  logic [5:0]  record_layer [2][2];
  logic [11:0] record_attr  [2][2];
  logic [39:0] record_base  [2][2];
  logic        latest_index;
  logic        key_differs;
  logic        allocate;
  logic        allocate_index;

  // record resolution
  logic        resolve_half;
  logic        resolve_index;
  logic [7:0]  resolve_page_index;
  logic [3:0]  resolve_slot;
  logic [5:0]  resolve_layer;
  logic [4:0]  resolve_shift;
  logic        lookup_pending;
  logic        lookup_read;
  logic        lookup_data_valid;
  logic [36:0] layer_offset;
  logic [27:0] page_base;

  // page table port
  logic        config_pending;
  logic        config_we;
  logic [7:0]  config_addr;
  logic [27:0] config_wdata;
  logic        config_go;
  logic        config_done;
  logic        config_read;
  logic        page_ce;
  logic        page_we_macro;
  logic [7:0]  page_addr_macro;
  logic [31:0] page_rdata_macro;

  // word pair descriptors: {value, head[1:0], i0 / 8}
  logic [5:0]  pair_offset [2][64];

  // half bookkeeping
  logic [7:0]  written [2];
  logic [1:0]  done;
  logic [1:0]  issued;

  // fetch
  logic        fetch_half;
  logic [7:0]  fetch_count;
  logic        fetch_blocked;
  logic        fetch_available;
  logic        fetch_issue;
  logic        fetch_switch;
  logic [1:0]  aw_pending;
  logic [1:0]  w_pending;
  logic [4:0]  outstanding;

  logic [1:0]  staging_ce;
  logic [1:0]  staging_we;
  logic [6:0]  staging_addr  [2];
  logic [63:0] staging_rdata [2];

  logic        read_valid;
  logic        read_half;
  logic        read_record;
  logic        read_word_b;
  logic [5:0]  read_offset;

  logic        word_valid;
  logic        word_half;
  logic        word_record;
  logic        word_b;
  logic [5:0]  word_offset;
  logic [63:0] word_data;
  logic [39:0] word_addr;
  logic [6:0]  word_attr;

  // output skids, two entries a channel
  logic        skid_rst;
  logic        entry_tail;
  logic [3:0]  word_lane;

  logic        aw_accept;
  logic        aw_head;
  logic [1:0]  aw_valid;
  logic [1:0]  aw_valid_next;
  logic [39:0] aw_entry_addr  [2];
  logic [3:0]  aw_entry_cache [2];
  logic [2:0]  aw_entry_prot  [2];

  logic        w_accept;
  logic        w_head;
  logic [1:0]  w_valid;
  logic [1:0]  w_valid_next;
  logic [63:0] w_entry_data [2];
  logic [3:0]  w_entry_lane [2];
  logic [63:0] w_out_data;
  logic [3:0]  w_out_lane;

  // responses
  logic        response;
  logic        response_half;
  logic [7:0]  response_count;
  logic        response_finish;
  logic        error_pending;
  logic        error_recent;
  logic        key_fault;
  logic        key_recent;

  // ==========================================================================
  // Pass key and address records
  // ==========================================================================

  // A record holds the address base of one (position, layer, attributes) key
  // in a half. Passes of a layer share a record until the key changes, which
  // a position advance inside the layer does once.
  always_ff @(posedge clk) begin
    if (rst) begin
      pass_pos   <= '0;
      pass_layer <= '0;
      pass_attr  <= '0;
      pass_fresh <= 1'b0;
    end else if (kvpass_valid) begin
      pass_pos   <= kvpass_pos[11:0];
      pass_layer <= kvpass_layer;
      pass_attr  <= kvpass_attr;
      pass_fresh <= 1'b1;
    end else if (kv_wr_en) begin
      pass_fresh <= 1'b0;
    end
  end

  assign latest_index   = record_count[kv_wr_half] == 2'd2;
  assign key_differs    = (record_count[kv_wr_half] == 2'd0)
                       || (record_pos[kv_wr_half][latest_index]   != pass_pos)
                       || (record_layer[kv_wr_half][latest_index] != pass_layer)
                       || (record_attr[kv_wr_half][latest_index]  != pass_attr);
  assign allocate       = kv_wr_en && pass_fresh && key_differs;
  assign allocate_index = record_count[kv_wr_half] != 2'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      record_count[0] <= '0;
      record_count[1] <= '0;
    end else begin
      if (response_finish) begin
        record_count[response_half] <= '0;
      end
      if (allocate) begin
        record_count[kv_wr_half] <= allocate_index ? 2'd2 : 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (allocate) begin
      record_pos[kv_wr_half][allocate_index]   <= pass_pos;
      record_layer[kv_wr_half][allocate_index] <= pass_layer;
      record_attr[kv_wr_half][allocate_index]  <= pass_attr;
      if (allocate_index) begin
        record_split[kv_wr_half] <= kv_wr_addr;
      end
    end
  end

  // ==========================================================================
  // Record resolution
  // ==========================================================================

  // The lookup reads PAGE in the cycle after allocation and the base is
  // complete three edges after it. The first read of the record's first word
  // is two edges after its write, because word B takes the staging port in
  // between, so the base is ready when that word needs it.
  always_ff @(posedge clk) begin
    if (allocate) begin
      resolve_half       <= kv_wr_half;
      resolve_index      <= allocate_index;
      resolve_page_index <= pass_pos[11:4];
      resolve_slot       <= pass_pos[3:0];
      resolve_layer      <= pass_layer;
      resolve_shift      <= pass_attr[11:7];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_pending    <= 1'b0;
      lookup_read       <= 1'b0;
      lookup_data_valid <= 1'b0;
    end else begin
      lookup_pending    <= allocate;
      lookup_read       <= lookup_pending;
      lookup_data_valid <= lookup_read;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_pending) begin
      layer_offset <= {31'd0, resolve_layer} << resolve_shift;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_read) begin
      page_base <= page_rdata_macro[27:0];
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_data_valid) begin
      record_base[resolve_half][resolve_index] <= {page_base, 12'd0} + {3'd0, layer_offset} + {26'd0, resolve_slot, 10'd0};
    end
  end

  // ==========================================================================
  // Page table
  // ==========================================================================

  // Configuration accesses take the macro only in a cycle without a lookup.
  always_ff @(posedge clk) begin
    if (rst) begin
      config_pending <= 1'b0;
    end else if (page_req) begin
      config_pending <= 1'b1;
    end else if (config_go) begin
      config_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (page_req) begin
      config_we    <= page_we;
      config_addr  <= page_addr;
      config_wdata <= page_wdata;
    end
  end

  assign config_go       = config_pending && !lookup_pending;
  assign page_ce         = lookup_pending || config_go;
  assign page_we_macro   = config_go && config_we;
  assign page_addr_macro = lookup_pending ? resolve_page_index : config_addr;

  qkv_sram_256x32 u_page (
    .clk   (clk),
    .ce    (page_ce),
    .we    (page_we_macro),
    .addr  (page_addr_macro),
    .wdata ({4'd0, config_wdata}),
    .rdata (page_rdata_macro)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      config_done <= 1'b0;
      config_read <= 1'b0;
      page_done   <= 1'b0;
    end else begin
      config_done <= config_go;
      config_read <= config_go && !config_we;
      page_done   <= config_done;
    end
  end

  always_ff @(posedge clk) begin
    if (config_read) begin
      page_rdata <= page_rdata_macro[27:0];
    end
  end

  // ==========================================================================
  // KV staging
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (kv_wr_en && !kv_wr_addr[0]) begin
      pair_offset[kv_wr_half][kv_wr_addr[6:1]] <= {kv_wr_offset[9:7], kv_wr_offset[5:3]};
    end
  end

  for (genvar h = 0; h < 2; h++) begin : g_half
    logic write_here;

    assign write_here      = kv_wr_en && (kv_wr_half == h[0]);
    assign staging_ce[h]   = write_here || (fetch_issue && (fetch_half == h[0]));
    assign staging_we[h]   = write_here;
    assign staging_addr[h] = write_here ? kv_wr_addr : fetch_count[6:0];

    qkv_sram_128x64 u_staging (
      .clk   (clk),
      .ce    (staging_ce[h]),
      .we    (staging_we[h]),
      .addr  (staging_addr[h]),
      .wdata (kv_wr_data),
      .rdata (staging_rdata[h])
    );
  end

  // ==========================================================================
  // Half bookkeeping
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      written[0]   <= '0;
      written[1]   <= '0;
      done         <= '0;
      kv_half_free <= 2'b11;
    end else begin
      if (response_finish) begin
        written[response_half]      <= '0;
        done[response_half]         <= 1'b0;
        kv_half_free[response_half] <= 1'b1;
      end

      if (kv_wr_en) begin
        written[kv_wr_half] <= written[kv_wr_half] + 8'd1;
      end

      if (layer_done) begin
        done[layer_done_parity] <= 1'b1;
      end

      if (layer_start) begin
        kv_half_free[layer_parity] <= 1'b0;
      end
    end
  end

  // A half keeps its count and done flag until its last response, which can
  // come after the fetch has finished the other half as well. The fetch marks
  // a half issued when it leaves it and skips it until the half is freed, so
  // no staged word is read twice.
  always_ff @(posedge clk) begin
    if (rst) begin
      issued <= '0;
    end else begin
      if (fetch_switch) begin
        issued[fetch_half] <= 1'b1;
      end
      if (response_finish) begin
        issued[response_half] <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Fetch
  // ==========================================================================

  // The drain's write takes the staging port; a fetch from that half waits.
  assign fetch_blocked   = kv_wr_en && (kv_wr_half == fetch_half);
  assign fetch_available = !issued[fetch_half] && (fetch_count < written[fetch_half]);
  assign fetch_issue     = fetch_available
                        && !fetch_blocked
                        && (aw_pending != CREDITS[1:0])
                        && (w_pending != CREDITS[1:0])
                        && (outstanding != OUTSTANDING[4:0]);
  assign fetch_switch    = done[fetch_half]
                        && !issued[fetch_half]
                        && (fetch_count == written[fetch_half]);

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_half  <= 1'b0;
      fetch_count <= '0;
    end else if (fetch_switch) begin
      fetch_half  <= !fetch_half;
      fetch_count <= '0;
    end else if (fetch_issue) begin
      fetch_count <= fetch_count + 8'd1;
    end
  end

  // staging read tags
  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= fetch_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_issue) begin
      read_half   <= fetch_half;
      read_record <= (record_count[fetch_half] == 2'd2) && (fetch_count[6:0] >= record_split[fetch_half]);
      read_word_b <= fetch_count[0];
      read_offset <= pair_offset[fetch_half][fetch_count[6:1]];
    end
  end

  // word register
  always_ff @(posedge clk) begin
    if (rst) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      word_half   <= read_half;
      word_record <= read_record;
      word_b      <= read_word_b;
      word_offset <= read_offset;
      word_data   <= staging_rdata[read_half];
    end
  end

  // byte address of specification 4.5
  assign word_attr = record_attr[word_half][word_record][6:0];
  assign word_addr = record_base[word_half][word_record]
                   + {30'd0, word_offset[5:3], word_b, word_offset[2:0], 3'd0};

  // ==========================================================================
  // Output skids
  // ==========================================================================

  // The word register loads both skids at the same tail. A ready input only
  // moves its channel's head and valid flags, and the ports show the entry at
  // the head, so no ready reaches the wide entry registers.
  assign skid_rst = rst_raw || rst;

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_tail <= 1'b0;
    end else if (word_valid) begin
      entry_tail <= !entry_tail;
    end
  end

  always_comb begin
    word_lane = '0;
    word_lane[word_addr[4:3]] = 1'b1;
  end

  // ==========================================================================
  // Write address channel
  // ==========================================================================

  assign aw_accept = m_axi_awvalid && m_axi_awready;

  always_comb begin
    aw_valid_next = aw_valid;
    if (aw_accept) begin
      aw_valid_next[aw_head] = 1'b0;
    end
    if (word_valid) begin
      aw_valid_next[entry_tail] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (skid_rst) begin
      aw_valid      <= '0;
      m_axi_awvalid <= 1'b0;
    end else begin
      aw_valid      <= aw_valid_next;
      m_axi_awvalid <= |aw_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      aw_head <= 1'b0;
    end else if (aw_accept) begin
      aw_head <= !aw_head;
    end
  end

  for (genvar e = 0; e < 2; e++) begin : g_aw_entry
    always_ff @(posedge clk) begin
      if (word_valid && (entry_tail == e[0])) begin
        aw_entry_addr[e] <= word_addr;
      end
    end

    // Reset to the KV_ATTR reset value, so the ports are known before the
    // first write.
    always_ff @(posedge clk) begin
      if (rst) begin
        aw_entry_cache[e] <= 4'd3;
        aw_entry_prot[e]  <= 3'd0;
      end else if (word_valid && (entry_tail == e[0])) begin
        aw_entry_cache[e] <= word_attr[3:0];
        aw_entry_prot[e]  <= word_attr[6:4];
      end
    end
  end

  assign m_axi_awaddr  = aw_entry_addr[aw_head];
  assign m_axi_awcache = aw_entry_cache[aw_head];
  assign m_axi_awprot  = aw_entry_prot[aw_head];
  assign m_axi_awlen   = 8'd0;
  assign m_axi_awsize  = 3'd5;
  assign m_axi_awburst = 2'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      aw_pending <= '0;
    end else begin
      aw_pending <= aw_pending + {1'b0, fetch_issue} - {1'b0, aw_accept};
    end
  end

  // ==========================================================================
  // Write data channel
  // ==========================================================================

  assign w_accept = m_axi_wvalid && m_axi_wready;

  always_comb begin
    w_valid_next = w_valid;
    if (w_accept) begin
      w_valid_next[w_head] = 1'b0;
    end
    if (word_valid) begin
      w_valid_next[entry_tail] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (skid_rst) begin
      w_valid      <= '0;
      m_axi_wvalid <= 1'b0;
    end else begin
      w_valid      <= w_valid_next;
      m_axi_wvalid <= |w_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      w_head <= 1'b0;
    end else if (w_accept) begin
      w_head <= !w_head;
    end
  end

  for (genvar e = 0; e < 2; e++) begin : g_w_entry
    always_ff @(posedge clk) begin
      if (word_valid && (entry_tail == e[0])) begin
        w_entry_data[e] <= word_data;
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        w_entry_lane[e] <= '0;
      end else if (word_valid && (entry_tail == e[0])) begin
        w_entry_lane[e] <= word_lane;
      end
    end
  end

  assign w_out_data = w_entry_data[w_head];
  assign w_out_lane = w_entry_lane[w_head];

  // The word goes to the lane of address bits 4:3, the other lanes carry 0.
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    assign m_axi_wdata[64*lane +: 64] = w_out_lane[lane] ? w_out_data : 64'd0;
    assign m_axi_wstrb[8*lane +: 8]   = {8{w_out_lane[lane]}};
  end

  assign m_axi_wlast = 1'b1;

  always_ff @(posedge clk) begin
    if (rst) begin
      w_pending <= '0;
    end else begin
      w_pending <= w_pending + {1'b0, fetch_issue} - {1'b0, w_accept};
    end
  end

  // ==========================================================================
  // Write responses
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst_raw || rst) begin
      m_axi_bready <= 1'b0;
    end else begin
      m_axi_bready <= 1'b1;
    end
  end

  assign response = m_axi_bvalid && m_axi_bready;

  always_ff @(posedge clk) begin
    if (rst) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding + {4'd0, fetch_issue} - {4'd0, response};
    end
  end

  // A half is free once its layer is done and every write staged in it has
  // its response; responses come in issue order.
  assign response_finish = done[response_half] && (response_count == written[response_half]);

  always_ff @(posedge clk) begin
    if (rst) begin
      response_half  <= 1'b0;
      response_count <= '0;
    end else if (response_finish) begin
      response_half  <= !response_half;
      response_count <= {7'd0, response};
    end else if (response) begin
      response_count <= response_count + 8'd1;
    end
  end

  // The configuration side samples the toggle on cfg_clk, so it holds each
  // value for two cycles; an error inside that time toggles it again later.
  always_ff @(posedge clk) begin
    if (rst || cfg_rst) begin
      axi_err_tgl   <= 1'b0;
      error_pending <= 1'b0;
      error_recent  <= 1'b0;
    end else begin
      error_recent <= 1'b0;
      if ((error_pending || (response && m_axi_bresp[1])) && !error_recent) begin
        axi_err_tgl   <= !axi_err_tgl;
        error_pending <= 1'b0;
        error_recent  <= 1'b1;
      end else if (response && m_axi_bresp[1]) begin
        error_pending <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Third key
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      key_fault <= 1'b0;
    end else begin
      key_fault <= allocate && latest_index;
    end
  end

  // A pass closed inside the previous drain can allocate in two consecutive
  // cycles. The second is merged into the first toggle, so they cannot cancel.
  always_ff @(posedge clk) begin
    if (rst || cfg_rst) begin
      key_err_tgl <= 1'b0;
      key_recent  <= 1'b0;
    end else begin
      key_recent <= key_fault && !key_recent;
      if (key_fault && !key_recent) begin
        key_err_tgl <= !key_err_tgl;
      end
    end
  end

endmodule
