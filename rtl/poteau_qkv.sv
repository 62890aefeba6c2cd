// =============================================================================
// poteau_qkv.sv
// QKV projection and rotary embedding block top
// =============================================================================

module poteau_qkv #(
  parameter int LANES = 64
) (
  // Clocks and resets
  input  logic         clk,
  input  logic         cfg_clk,
  input  logic         rst_n,
  input  logic         cfg_rst_n,

  // Weight stream
  input  logic         wgt_valid,
  output logic         wgt_ready,
  input  logic [511:0] wgt_data,
  input  logic         wgt_last,

  // Activation stream
  input  logic         act_valid,
  output logic         act_ready,
  input  logic [127:0] act_data,
  input  logic         act_last,

  // Query stream
  output logic         qry_valid,
  input  logic         qry_ready,
  output logic [63:0]  qry_data,
  output logic         qry_last,

  // AXI4 write master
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
  input  logic [1:0]   m_axi_bresp,

  // AXI4-Lite slave
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [11:0]  s_axil_awaddr,
  input  logic [2:0]   s_axil_awprot,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  output logic [1:0]   s_axil_bresp,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  input  logic [11:0]  s_axil_araddr,
  input  logic [2:0]   s_axil_arprot,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         irq,

  // Scan
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  localparam int GROUPS = LANES / 16;

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  // Each domain resets from one register of its port. The handshake outputs
  // also take the port value, so they fall at the first sampling edge.
  logic rst;
  logic rst_raw;
  logic cfg_rst;
  logic cfg_rst_raw;
  logic status_rst;

  assign rst_raw     = ~rst_n;
  assign cfg_rst_raw = ~cfg_rst_n;
  assign status_rst  = rst | cfg_rst;

  always_ff @(posedge clk) begin
    rst <= rst_raw;
  end

  always_ff @(posedge cfg_clk) begin
    cfg_rst <= cfg_rst_raw;
  end

  // Chains are stitched in layout.
  assign scan_out = 8'd0;

  // ---------------------------------------------------------------------------
  // Internal nets
  // ---------------------------------------------------------------------------

  logic                   col_go;
  logic                   col_first;
  logic                   col_last;
  logic                   col_layer_end;
  logic [1:0]             act_half_loaded;
  logic [1:0]             qry_half_free;
  logic [1:0]             kv_half_free;
  logic                   cfg_run;
  logic [11:0]            cfg_kv_attr;
  logic [LANES*8-1:0]     root_weight;
  logic [7:0]             root_act;
  logic                   root_valid;
  logic                   root_first;
  logic                   root_last;

  logic                   pass_start;
  logic                   pass_end;
  logic [GROUPS*12-1:0]   pass_desc;
  logic [8:0]             pass_flags;
  logic                   pass_bank;
  logic                   pass_parity;
  logic [11:0]            pass_attr;
  logic                   layer_start;
  logic                   layer_parity;
  logic                   frame_err_tgl;
  logic                   unframed;

  logic [2:0]             pair_sel;
  logic [GROUPS*56-1:0]   gather_pair;

  logic                   scale_wr_en;
  logic                   scale_wr_bank;
  logic [5:0]             scale_wr_addr;
  logic [20:0]            scale_wr_data;
  logic                   scale_rd_en;
  logic                   scale_rd_bank;
  logic [5:0]             scale_rd_addr;
  logic [20:0]            scale_rd_data;
  logic                   cs_rd_en;
  logic [5:0]             cs_rd_addr;
  logic [20:0]            cos_rd_data;
  logic [20:0]            sin_rd_data;
  logic                   step_rd_en;
  logic [5:0]             step_rd_addr;
  logic [20:0]            step_cos_rd_data;
  logic [20:0]            step_sin_rd_data;
  logic                   cs_wr_en;
  logic [5:0]             cs_wr_addr;
  logic [20:0]            cos_wr_data;
  logic [20:0]            sin_wr_data;
  logic                   advance_busy;

  logic                   pos_req;
  logic                   pos_we;
  logic [15:0]            pos_wdata;
  logic                   pos_done;
  logic [15:0]            pos_rdata;
  logic                   state_valid;

  logic                   q_wr_en;
  logic                   q_wr_half;
  logic [7:0]             q_wr_addr;
  logic [63:0]            q_wr_data;
  logic                   kv_wr_en;
  logic                   kv_wr_half;
  logic [6:0]             kv_wr_addr;
  logic [63:0]            kv_wr_data;
  logic [9:0]             kv_wr_offset;
  logic                   kvpass_valid;
  logic [15:0]            kvpass_pos;
  logic [5:0]             kvpass_layer;
  logic [11:0]            kvpass_attr;
  logic                   layer_done;
  logic                   layer_done_parity;

  logic                   tab_req_tgl;
  logic                   tab_we;
  logic [2:0]             tab_sel;
  logic [7:0]             tab_addr;
  logic [27:0]            tab_wdata;
  logic                   tab_ack_tgl;
  logic [27:0]            tab_rdata;
  logic                   page_req;
  logic                   page_we;
  logic [7:0]             page_addr;
  logic [27:0]            page_wdata;
  logic                   page_done;
  logic [27:0]            page_rdata;
  logic                   axi_err_tgl;
  logic                   key_err_tgl;

  // ---------------------------------------------------------------------------
  // Weight intake
  // ---------------------------------------------------------------------------

  qkv_weight_intake #(
    .LANES (LANES)
  ) u_weight_intake (
    .clk             (clk),
    .rst             (rst),
    .rst_raw         (rst_raw),
    .status_rst      (status_rst),
    .scan_en         (scan_en),
    .wgt_valid       (wgt_valid),
    .wgt_ready       (wgt_ready),
    .wgt_data        (wgt_data),
    .wgt_last        (wgt_last),
    .act_half_loaded (act_half_loaded),
    .qry_half_free   (qry_half_free),
    .kv_half_free    (kv_half_free),
    .cfg_run         (cfg_run),
    .cfg_kv_attr     (cfg_kv_attr),
    .col_go          (col_go),
    .col_first       (col_first),
    .col_last        (col_last),
    .col_layer_end   (col_layer_end),
    .root_weight     (root_weight),
    .pass_start      (pass_start),
    .pass_end        (pass_end),
    .pass_desc       (pass_desc),
    .pass_flags      (pass_flags),
    .pass_bank       (pass_bank),
    .pass_parity     (pass_parity),
    .pass_attr       (pass_attr),
    .scale_wr_en     (scale_wr_en),
    .scale_wr_bank   (scale_wr_bank),
    .scale_wr_addr   (scale_wr_addr),
    .scale_wr_data   (scale_wr_data),
    .layer_start     (layer_start),
    .layer_parity    (layer_parity),
    .frame_err_tgl   (frame_err_tgl),
    .unframed        (unframed)
  );

  // ---------------------------------------------------------------------------
  // Activation buffer
  // ---------------------------------------------------------------------------

  qkv_act_buffer u_act_buffer (
    .clk             (clk),
    .rst             (rst),
    .rst_raw         (rst_raw),
    .act_valid       (act_valid),
    .act_ready       (act_ready),
    .act_data        (act_data),
    .act_last        (act_last),
    .col_go          (col_go),
    .col_first       (col_first),
    .col_last        (col_last),
    .col_layer_end   (col_layer_end),
    .act_half_loaded (act_half_loaded),
    .root_act        (root_act),
    .root_valid      (root_valid),
    .root_first      (root_first),
    .root_last       (root_last)
  );

  // ---------------------------------------------------------------------------
  // Lane groups
  // ---------------------------------------------------------------------------

  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    qkv_lane_group u_lane_group (
      .clk         (clk),
      .rst         (rst),
      .scan_en     (scan_en),
      .root_weight (root_weight[128*group +: 128]),
      .root_act    (root_act),
      .root_valid  (root_valid),
      .root_first  (root_first),
      .root_last   (root_last),
      .pair_sel    (pair_sel),
      .gather_pair (gather_pair[56*group +: 56])
    );
  end

  // ---------------------------------------------------------------------------
  // Drain
  // ---------------------------------------------------------------------------

  qkv_drain #(
    .LANES (LANES)
  ) u_drain (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .pass_start        (pass_start),
    .pass_end          (pass_end),
    .pass_desc         (pass_desc),
    .pass_flags        (pass_flags),
    .pass_bank         (pass_bank),
    .pass_parity       (pass_parity),
    .pass_attr         (pass_attr),
    .pair_sel          (pair_sel),
    .gather_pair       (gather_pair),
    .scale_rd_en       (scale_rd_en),
    .scale_rd_bank     (scale_rd_bank),
    .scale_rd_addr     (scale_rd_addr),
    .scale_rd_data     (scale_rd_data),
    .cs_rd_en          (cs_rd_en),
    .cs_rd_addr        (cs_rd_addr),
    .cos_rd_data       (cos_rd_data),
    .sin_rd_data       (sin_rd_data),
    .step_rd_en        (step_rd_en),
    .step_rd_addr      (step_rd_addr),
    .step_cos_rd_data  (step_cos_rd_data),
    .step_sin_rd_data  (step_sin_rd_data),
    .cs_wr_en          (cs_wr_en),
    .cs_wr_addr        (cs_wr_addr),
    .cos_wr_data       (cos_wr_data),
    .sin_wr_data       (sin_wr_data),
    .advance_busy      (advance_busy),
    .pos_req           (pos_req),
    .pos_we            (pos_we),
    .pos_wdata         (pos_wdata),
    .pos_done          (pos_done),
    .pos_rdata         (pos_rdata),
    .state_valid       (state_valid),
    .q_wr_en           (q_wr_en),
    .q_wr_half         (q_wr_half),
    .q_wr_addr         (q_wr_addr),
    .q_wr_data         (q_wr_data),
    .kv_wr_en          (kv_wr_en),
    .kv_wr_half        (kv_wr_half),
    .kv_wr_addr        (kv_wr_addr),
    .kv_wr_data        (kv_wr_data),
    .kv_wr_offset      (kv_wr_offset),
    .kvpass_valid      (kvpass_valid),
    .kvpass_pos        (kvpass_pos),
    .kvpass_layer      (kvpass_layer),
    .kvpass_attr       (kvpass_attr),
    .layer_done        (layer_done),
    .layer_done_parity (layer_done_parity)
  );

  // ---------------------------------------------------------------------------
  // Rotary tables
  // ---------------------------------------------------------------------------

  qkv_rope_tables u_rope_tables (
    .clk              (clk),
    .rst              (rst),
    .cfg_rst          (cfg_rst),
    .scale_wr_en      (scale_wr_en),
    .scale_wr_bank    (scale_wr_bank),
    .scale_wr_addr    (scale_wr_addr),
    .scale_wr_data    (scale_wr_data),
    .scale_rd_en      (scale_rd_en),
    .scale_rd_bank    (scale_rd_bank),
    .scale_rd_addr    (scale_rd_addr),
    .scale_rd_data    (scale_rd_data),
    .cs_rd_en         (cs_rd_en),
    .cs_rd_addr       (cs_rd_addr),
    .cos_rd_data      (cos_rd_data),
    .sin_rd_data      (sin_rd_data),
    .step_rd_en       (step_rd_en),
    .step_rd_addr     (step_rd_addr),
    .step_cos_rd_data (step_cos_rd_data),
    .step_sin_rd_data (step_sin_rd_data),
    .cs_wr_en         (cs_wr_en),
    .cs_wr_addr       (cs_wr_addr),
    .cos_wr_data      (cos_wr_data),
    .sin_wr_data      (sin_wr_data),
    .advance_busy     (advance_busy),
    .tab_req_tgl      (tab_req_tgl),
    .tab_we           (tab_we),
    .tab_sel          (tab_sel),
    .tab_addr         (tab_addr),
    .tab_wdata        (tab_wdata),
    .tab_ack_tgl      (tab_ack_tgl),
    .tab_rdata        (tab_rdata),
    .page_req         (page_req),
    .page_we          (page_we),
    .page_addr        (page_addr),
    .page_wdata       (page_wdata),
    .page_done        (page_done),
    .page_rdata       (page_rdata),
    .pos_req          (pos_req),
    .pos_we           (pos_we),
    .pos_wdata        (pos_wdata),
    .pos_done         (pos_done),
    .pos_rdata        (pos_rdata)
  );

  // ---------------------------------------------------------------------------
  // Query output
  // ---------------------------------------------------------------------------

  qkv_query_out u_query_out (
    .clk               (clk),
    .rst               (rst),
    .rst_raw           (rst_raw),
    .q_wr_en           (q_wr_en),
    .q_wr_half         (q_wr_half),
    .q_wr_addr         (q_wr_addr),
    .q_wr_data         (q_wr_data),
    .layer_start       (layer_start),
    .layer_parity      (layer_parity),
    .layer_done        (layer_done),
    .layer_done_parity (layer_done_parity),
    .qry_half_free     (qry_half_free),
    .qry_valid         (qry_valid),
    .qry_ready         (qry_ready),
    .qry_data          (qry_data),
    .qry_last          (qry_last)
  );

  // ---------------------------------------------------------------------------
  // KV writer
  // ---------------------------------------------------------------------------

  qkv_kv_writer u_kv_writer (
    .clk               (clk),
    .rst               (rst),
    .rst_raw           (rst_raw),
    .cfg_rst           (cfg_rst),
    .kv_wr_en          (kv_wr_en),
    .kv_wr_half        (kv_wr_half),
    .kv_wr_addr        (kv_wr_addr),
    .kv_wr_data        (kv_wr_data),
    .kv_wr_offset      (kv_wr_offset),
    .kvpass_valid      (kvpass_valid),
    .kvpass_pos        (kvpass_pos),
    .kvpass_layer      (kvpass_layer),
    .kvpass_attr       (kvpass_attr),
    .layer_start       (layer_start),
    .layer_parity      (layer_parity),
    .layer_done        (layer_done),
    .layer_done_parity (layer_done_parity),
    .kv_half_free      (kv_half_free),
    .page_req          (page_req),
    .page_we           (page_we),
    .page_addr         (page_addr),
    .page_wdata        (page_wdata),
    .page_done         (page_done),
    .page_rdata        (page_rdata),
    .axi_err_tgl       (axi_err_tgl),
    .key_err_tgl       (key_err_tgl),
    .m_axi_awvalid     (m_axi_awvalid),
    .m_axi_awready     (m_axi_awready),
    .m_axi_awaddr      (m_axi_awaddr),
    .m_axi_awlen       (m_axi_awlen),
    .m_axi_awsize      (m_axi_awsize),
    .m_axi_awburst     (m_axi_awburst),
    .m_axi_awcache     (m_axi_awcache),
    .m_axi_awprot      (m_axi_awprot),
    .m_axi_wvalid      (m_axi_wvalid),
    .m_axi_wready      (m_axi_wready),
    .m_axi_wdata       (m_axi_wdata),
    .m_axi_wstrb       (m_axi_wstrb),
    .m_axi_wlast       (m_axi_wlast),
    .m_axi_bvalid      (m_axi_bvalid),
    .m_axi_bready      (m_axi_bready),
    .m_axi_bresp       (m_axi_bresp)
  );

  // ---------------------------------------------------------------------------
  // Configuration
  // ---------------------------------------------------------------------------

  qkv_config #(
    .LANES (LANES)
  ) u_config (
    .cfg_clk        (cfg_clk),
    .cfg_rst        (cfg_rst),
    .cfg_rst_raw    (cfg_rst_raw),
    .core_rst       (rst),
    .scan_en        (scan_en),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .irq            (irq),
    .cfg_run        (cfg_run),
    .cfg_kv_attr    (cfg_kv_attr),
    .tab_req_tgl    (tab_req_tgl),
    .tab_we         (tab_we),
    .tab_sel        (tab_sel),
    .tab_addr       (tab_addr),
    .tab_wdata      (tab_wdata),
    .tab_ack_tgl    (tab_ack_tgl),
    .tab_rdata      (tab_rdata),
    .frame_err_tgl  (frame_err_tgl),
    .axi_err_tgl    (axi_err_tgl),
    .key_err_tgl    (key_err_tgl),
    .state_valid    (state_valid),
    .unframed       (unframed)
  );

endmodule
