// ============================================================================
// qkv_config.sv
// AXI4-Lite configuration slave and status registers
// ============================================================================

module qkv_config #(
  parameter int LANES = 64
) (
  input  logic        cfg_clk,
  input  logic        cfg_rst,
  input  logic        cfg_rst_raw,
  input  logic        core_rst,
  input  logic        scan_en,

  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  input  logic [31:0] s_axil_wdata,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  output logic [1:0]  s_axil_bresp,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  input  logic [11:0] s_axil_araddr,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        irq,

  output logic        cfg_run,
  output logic [11:0] cfg_kv_attr,

  output logic        tab_req_tgl,
  output logic        tab_we,
  output logic [2:0]  tab_sel,
  output logic [7:0]  tab_addr,
  output logic [27:0] tab_wdata,
  input  logic        tab_ack_tgl,
  input  logic [27:0] tab_rdata,

  input  logic        frame_err_tgl,
  input  logic        axi_err_tgl,
  input  logic        key_err_tgl,
  input  logic        state_valid,
  input  logic        unframed
);

  localparam logic [3:0]  HEADER_BEATS = (LANES == 32) ? 4'd2 : 4'd3;
  localparam logic [2:0]  SEL_PAGE     = 3'd4;
  localparam logic [2:0]  SEL_POSITION = 3'd5;

  typedef enum logic [2:0] {
    IDLE,
    ACCEPT_WRITE,
    ACCEPT_READ,
    DECODE,
    CORE_WAIT,
    RESPOND
  } state_t;

  state_t      state;
  logic        write_ready;
  logic        access_write;
  logic [9:0]  access_word;
  logic [27:0] access_data;

  logic        map_id;
  logic        map_control;
  logic        map_status;
  logic        map_irq_enable;
  logic        map_position;
  logic        map_kv_attr;
  logic        map_table;
  logic        map_page;
  logic        map_core;
  logic        map_local;
  logic [2:0]  core_sel;
  logic [7:0]  core_addr;

  logic        register_write;
  logic        register_clk;
  logic        run;
  logic [2:0]  irq_enable;
  logic [3:0]  kv_cache;
  logic [2:0]  kv_prot;
  logic [4:0]  layer_shift;

  logic        frame_seen;
  logic        axi_seen;
  logic        key_seen;
  logic        frame_event;
  logic        axi_event;
  logic        key_event;
  logic        status_clear;
  logic [2:0]  status_error;

  logic        slave_error;
  logic [27:0] read_data;
  logic [27:0] local_rdata;
  logic [27:0] core_rdata;

  // ==========================================================================
  // Address map
  // ==========================================================================

  // access_word is the byte address without bits 1:0.
  assign map_id         = access_word == 10'h000;
  assign map_control    = access_word == 10'h001;
  assign map_status     = access_word == 10'h002;
  assign map_irq_enable = access_word == 10'h003;
  assign map_position   = access_word == 10'h004;
  assign map_kv_attr    = access_word == 10'h005;
  assign map_table      = access_word[9:8] == 2'b01;
  assign map_page       = access_word[9:8] == 2'b10;
  assign map_core       = map_table || map_page || map_position;
  assign map_local      = map_id || map_control || map_status || map_irq_enable || map_kv_attr;

  always_comb begin
    if (map_page) begin
      core_sel  = SEL_PAGE;
      core_addr = access_word[7:0];
    end else if (map_table) begin
      core_sel  = {1'b0, access_word[7:6]};
      core_addr = {2'd0, access_word[5:0]};
    end else begin
      core_sel  = SEL_POSITION;
      core_addr = 8'd0;
    end
  end

  // ==========================================================================
  // Access sequencer
  // ==========================================================================

  // One access at a time. A ready is raised only after its valid is seen, so
  // a write and a read are never accepted on the same edge. When both wait,
  // the kind that did not go last is taken.
  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      state          <= IDLE;
      access_write <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (s_axil_awvalid && s_axil_wvalid && !(s_axil_arvalid && access_write)) begin
            state <= ACCEPT_WRITE;
          end else if (s_axil_arvalid) begin
            state <= ACCEPT_READ;
          end
        end
        ACCEPT_WRITE: begin
          state        <= DECODE;
          access_write <= 1'b1;
        end
        ACCEPT_READ: begin
          state        <= DECODE;
          access_write <= 1'b0;
        end
        DECODE: begin
          if (map_core && !core_rst) begin
            state <= CORE_WAIT;
          end else begin
            state <= RESPOND;
          end
        end
        CORE_WAIT: begin
          if (core_rst || (tab_ack_tgl == tab_req_tgl)) begin
            state <= RESPOND;
          end
        end
        RESPOND: begin
          if ((access_write && s_axil_bready) || (!access_write && s_axil_rready)) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (state == ACCEPT_WRITE) begin
      access_word <= s_axil_awaddr[11:2];
      access_data <= s_axil_wdata[27:0];
    end else if (state == ACCEPT_READ) begin
      access_word <= s_axil_araddr[11:2];
    end
  end

  // ==========================================================================
  // Handshake outputs
  // ==========================================================================

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst_raw || cfg_rst) begin
      write_ready    <= 1'b0;
      s_axil_arready <= 1'b0;
    end else begin
      write_ready    <= (state == IDLE) && s_axil_awvalid && s_axil_wvalid && !(s_axil_arvalid && access_write);
      s_axil_arready <= (state == IDLE) && s_axil_arvalid && !(s_axil_awvalid && s_axil_wvalid && !access_write);
    end
  end

  // Address and data of a write are taken on the same edge.
  assign s_axil_awready = write_ready;
  assign s_axil_wready  = write_ready;

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst_raw || cfg_rst) begin
      s_axil_bvalid <= 1'b0;
      s_axil_rvalid <= 1'b0;
    end else if (state == RESPOND) begin
      if (s_axil_bready) begin
        s_axil_bvalid <= 1'b0;
      end
      if (s_axil_rready) begin
        s_axil_rvalid <= 1'b0;
      end
    end else if ((state == DECODE && !(map_core && !core_rst)) || (state == CORE_WAIT && (core_rst || tab_ack_tgl == tab_req_tgl))) begin
      s_axil_bvalid <= access_write;
      s_axil_rvalid <= !access_write;
    end
  end

  // response code, OKAY or SLVERR
  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      slave_error <= 1'b0;
    end else if (state == DECODE && !(map_core && !core_rst)) begin
      slave_error <= !map_local;
    end else if (state == CORE_WAIT) begin
      slave_error <= core_rst;
    end
  end

  assign s_axil_bresp = {slave_error, 1'b0};
  assign s_axil_rresp = {slave_error, 1'b0};

  always_comb begin
    local_rdata = 28'd0;
    if (map_id) begin
      local_rdata[7:0]  = LANES[7:0];
      local_rdata[11:8] = HEADER_BEATS;
    end
    if (map_control) begin
      local_rdata[0] = run;
    end
    if (map_status) begin
      local_rdata[5:0] = {unframed, status_error[2], core_rst, state_valid, status_error[1:0]};
    end
    if (map_irq_enable) begin
      local_rdata[1:0] = irq_enable[1:0];
      local_rdata[4]   = irq_enable[2];
    end
    if (map_kv_attr) begin
      local_rdata[3:0]   = kv_cache;
      local_rdata[6:4]   = kv_prot;
      local_rdata[20:16] = layer_shift;
    end
  end

  always_comb begin
    core_rdata = 28'd0;
    if (core_sel == SEL_PAGE) begin
      core_rdata[27:0] = tab_rdata;
    end else if (core_sel == SEL_POSITION) begin
      core_rdata[15:0] = tab_rdata[15:0];
    end else begin
      core_rdata[20:0] = tab_rdata[20:0];
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (state == DECODE && !access_write) begin
      read_data <= map_core ? 28'd0 : local_rdata;
    end else if (state == CORE_WAIT && !access_write) begin
      read_data <= core_rst ? 28'd0 : core_rdata;
    end
  end

  assign s_axil_rdata = {4'd0, read_data};

  // ==========================================================================
  // Core access handshake
  // ==========================================================================

  // Either reset clears this end, as it clears the core's end.
  always_ff @(posedge cfg_clk) begin
    if (cfg_rst || core_rst) begin
      tab_req_tgl <= 1'b0;
      tab_we      <= 1'b0;
      tab_sel     <= '0;
      tab_addr    <= '0;
    end else if (state == DECODE && map_core) begin
      tab_req_tgl <= !tab_req_tgl;
      tab_we      <= access_write;
      tab_sel     <= core_sel;
      tab_addr    <= core_addr;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (state == DECODE && map_core) begin
      tab_wdata <= access_data;
    end
  end

  // ==========================================================================
  // Configuration registers
  // ==========================================================================

  assign register_write = (state == DECODE) && access_write && (map_control || map_irq_enable || map_kv_attr);

  qkv_clock_gate u_register_gate (
    .clk         (cfg_clk),
    .enable      (register_write || cfg_rst),
    .test_enable (scan_en),
    .gated_clk   (register_clk)
  );

  always_ff @(posedge register_clk) begin
    if (cfg_rst) begin
      run         <= 1'b0;
      irq_enable  <= '0;
      kv_cache    <= 4'd3;
      kv_prot     <= 3'd0;
      layer_shift <= 5'd14;
    end else if (register_write) begin
      if (map_control) begin
        run <= access_data[0];
      end
      if (map_irq_enable) begin
        irq_enable <= {access_data[4], access_data[1:0]};
      end
      if (map_kv_attr) begin
        kv_cache    <= access_data[3:0];
        kv_prot     <= access_data[6:4];
        layer_shift <= access_data[20:16];
      end
    end
  end

  assign cfg_run     = run;
  assign cfg_kv_attr = {layer_shift, kv_prot, kv_cache};

  // ==========================================================================
  // Status
  // ==========================================================================

  // Toggle edges are ignored while either reset clears the core's end.
  always_ff @(posedge cfg_clk) begin
    if (cfg_rst || core_rst) begin
      frame_seen <= 1'b0;
      axi_seen   <= 1'b0;
      key_seen   <= 1'b0;
    end else begin
      frame_seen <= frame_err_tgl;
      axi_seen   <= axi_err_tgl;
      key_seen   <= key_err_tgl;
    end
  end

  assign frame_event  = (frame_err_tgl != frame_seen) && !core_rst;
  assign axi_event    = (axi_err_tgl != axi_seen) && !core_rst;
  assign key_event    = (key_err_tgl != key_seen) && !core_rst;
  assign status_clear = (state == DECODE) && access_write && map_status;

  // A status event wins over a clear in the same cycle.
  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      status_error <= '0;
    end else begin
      if (frame_event) begin
        status_error[0] <= 1'b1;
      end else if (status_clear && access_data[0]) begin
        status_error[0] <= 1'b0;
      end
      if (axi_event) begin
        status_error[1] <= 1'b1;
      end else if (status_clear && access_data[1]) begin
        status_error[1] <= 1'b0;
      end
      if (key_event) begin
        status_error[2] <= 1'b1;
      end else if (status_clear && access_data[4]) begin
        status_error[2] <= 1'b0;
      end
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      irq <= 1'b0;
    end else begin
      irq <= |(status_error & irq_enable);
    end
  end

endmodule
