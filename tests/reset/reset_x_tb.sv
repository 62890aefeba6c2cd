// =============================================================================
// reset_x_tb.sv
// Control outputs known after reset, in four states
// =============================================================================

`timescale 1ns/1ps

module reset_x_tb;

  localparam int RESET_CYCLES = 16;
  localparam int SETTLE_CYCLES = 64;
  localparam int MAX_ERRORS = 12;

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  // Clock high 354 ps and low 355 ps. cfg_clk toggles on every rising edge of
  // clk, so the two have aligned rising edges.
  logic clk;
  logic cfg_clk;

  initial begin
    clk     = 1'b0;
    cfg_clk = 1'b0;
    forever begin
      #0.355;
      clk     = 1'b1;
      cfg_clk = ~cfg_clk;
      #0.354;
      clk     = 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Design
  // ---------------------------------------------------------------------------

  // Valid inputs are low and ready inputs high. Every data input, the last
  // flags and the scan inputs stay unknown, as a neighbour may leave them.
  // Outputs left out of the check are payload, which is not defined while its
  // valid is low (qry_data, m_axi_awaddr, m_axi_wdata and s_axil_rdata), and
  // scan_out, which carries the chains once layout stitches them and is
  // checked by the scan shift simulation.
  logic         rst_n;
  logic         cfg_rst_n;
  logic         wgt_ready;
  logic         act_ready;
  logic         qry_valid;
  logic [63:0]  qry_data;
  logic         qry_last;
  logic         m_axi_awvalid;
  logic [7:0]   m_axi_awlen;
  logic [2:0]   m_axi_awsize;
  logic [1:0]   m_axi_awburst;
  logic [3:0]   m_axi_awcache;
  logic [2:0]   m_axi_awprot;
  logic         m_axi_wvalid;
  logic [31:0]  m_axi_wstrb;
  logic         m_axi_wlast;
  logic         m_axi_bready;
  logic         s_axil_awready;
  logic         s_axil_wready;
  logic         s_axil_bvalid;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_arready;
  logic         s_axil_rvalid;
  logic [1:0]   s_axil_rresp;
  logic         irq;

  poteau_qkv dut (
    .clk            (clk),
    .cfg_clk        (cfg_clk),
    .rst_n          (rst_n),
    .cfg_rst_n      (cfg_rst_n),
    .wgt_valid      (1'b0),
    .wgt_ready      (wgt_ready),
    .wgt_data       ('x),
    .wgt_last       (1'bx),
    .act_valid      (1'b0),
    .act_ready      (act_ready),
    .act_data       ('x),
    .act_last       (1'bx),
    .qry_valid      (qry_valid),
    .qry_ready      (1'b1),
    .qry_data       (qry_data),
    .qry_last       (qry_last),
    .m_axi_awvalid  (m_axi_awvalid),
    .m_axi_awready  (1'b1),
    .m_axi_awaddr   (),
    .m_axi_awlen    (m_axi_awlen),
    .m_axi_awsize   (m_axi_awsize),
    .m_axi_awburst  (m_axi_awburst),
    .m_axi_awcache  (m_axi_awcache),
    .m_axi_awprot   (m_axi_awprot),
    .m_axi_wvalid   (m_axi_wvalid),
    .m_axi_wready   (1'b1),
    .m_axi_wdata    (),
    .m_axi_wstrb    (m_axi_wstrb),
    .m_axi_wlast    (m_axi_wlast),
    .m_axi_bvalid   (1'b0),
    .m_axi_bready   (m_axi_bready),
    .m_axi_bresp    (2'bxx),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  ('x),
    .s_axil_awprot  ('x),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   ('x),
    .s_axil_wstrb   ('x),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (1'b1),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  ('x),
    .s_axil_arprot  ('x),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (1'b1),
    .s_axil_rdata   (),
    .s_axil_rresp   (s_axil_rresp),
    .irq            (irq),
    .scan_en        (1'b0),
    .scan_in        ('x),
    .scan_out       ()
  );

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  int    errors;
  int    samples;
  string phase;

  function automatic string unknown_outputs();
    string names;
    names = "";
    if ($isunknown(wgt_ready))      names = {names, " wgt_ready"};
    if ($isunknown(act_ready))      names = {names, " act_ready"};
    if ($isunknown(qry_valid))      names = {names, " qry_valid"};
    if ($isunknown(qry_last))       names = {names, " qry_last"};
    if ($isunknown(m_axi_awvalid))  names = {names, " m_axi_awvalid"};
    if ($isunknown(m_axi_awlen))    names = {names, " m_axi_awlen"};
    if ($isunknown(m_axi_awsize))   names = {names, " m_axi_awsize"};
    if ($isunknown(m_axi_awburst))  names = {names, " m_axi_awburst"};
    if ($isunknown(m_axi_awcache))  names = {names, " m_axi_awcache"};
    if ($isunknown(m_axi_awprot))   names = {names, " m_axi_awprot"};
    if ($isunknown(m_axi_wvalid))   names = {names, " m_axi_wvalid"};
    if ($isunknown(m_axi_wstrb))    names = {names, " m_axi_wstrb"};
    if ($isunknown(m_axi_wlast))    names = {names, " m_axi_wlast"};
    if ($isunknown(m_axi_bready))   names = {names, " m_axi_bready"};
    if ($isunknown(s_axil_awready)) names = {names, " s_axil_awready"};
    if ($isunknown(s_axil_wready))  names = {names, " s_axil_wready"};
    if ($isunknown(s_axil_bvalid))  names = {names, " s_axil_bvalid"};
    if ($isunknown(s_axil_bresp))   names = {names, " s_axil_bresp"};
    if ($isunknown(s_axil_arready)) names = {names, " s_axil_arready"};
    if ($isunknown(s_axil_rvalid))  names = {names, " s_axil_rvalid"};
    if ($isunknown(s_axil_rresp))   names = {names, " s_axil_rresp"};
    if ($isunknown(irq))            names = {names, " irq"};
    return names;
  endfunction

  // Control outputs are sampled half a cycle before each rising edge of clk.
  task automatic check_outputs(int cycles);
    string names;
    repeat (cycles) begin
      @(negedge clk);
      samples++;
      names = unknown_outputs();
      if (names.len() > 0) begin
        errors++;
        if (errors <= MAX_ERRORS) begin
          $error("RESET-X FAIL %s at %0.3f ns, unknown:%s", phase, $realtime, names);
        end
      end
    end
  endtask

  // Returns at a falling edge of clk that precedes a rising edge of cfg_clk.
  task automatic to_cfg_edge();
    do begin
      @(negedge clk);
    end while (cfg_clk !== 1'b0);
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  // Both domains are reset together from an unknown state and then released.
  // Each domain is then reset alone, which must leave the other's outputs
  // known and its own known again once it is released.
  initial begin
    errors    = 0;
    samples   = 0;
    rst_n     = 1'b0;
    cfg_rst_n = 1'b0;

    // Before the first clock edge the registers are unknown, so some control
    // output must be too, or the run is not in four states.
    #0.1;
    $display("unknown before the first edge:%s", unknown_outputs());
    if (unknown_outputs().len() == 0) begin
      $fatal(1, "RESET-X FAIL no control output is unknown before the first edge");
    end

    phase = "both in reset";
    repeat (2 * RESET_CYCLES) @(negedge clk);
    check_outputs(4);

    to_cfg_edge();
    rst_n     = 1'b1;
    cfg_rst_n = 1'b1;
    phase = "after both resets";
    check_outputs(2 * SETTLE_CYCLES);

    to_cfg_edge();
    rst_n = 1'b0;
    phase = "core reset alone";
    check_outputs(2 * RESET_CYCLES);
    to_cfg_edge();
    rst_n = 1'b1;
    phase = "after core reset";
    check_outputs(2 * SETTLE_CYCLES);

    to_cfg_edge();
    cfg_rst_n = 1'b0;
    phase = "configuration reset alone";
    check_outputs(2 * RESET_CYCLES);
    to_cfg_edge();
    cfg_rst_n = 1'b1;
    phase = "after configuration reset";
    check_outputs(2 * SETTLE_CYCLES);

    if (errors == 0) begin
      $display("RESET-X PASS control outputs known in all %0d samples", samples);
    end
    else begin
      $display("RESET-X FAIL %0d unknown samples", errors);
    end
    $finish;
  end

  // ---------------------------------------------------------------------------
  // Watchdog
  // ---------------------------------------------------------------------------

  initial begin
    #2000;
    $fatal(1, "RESET-X FAIL watchdog");
  end

endmodule
