// =============================================================================
// scan_shift_tb.sv
// Shift test of every scan chain of the layout netlist
// =============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int    CHAINS       = 8;
  localparam int    PATTERN_BITS = 256;
  localparam int    MAX_ERRORS   = 12;
  localparam real   PERIOD_NS    = 10.0;

  // ---------------------------------------------------------------------------
  // Chains from the netlist
  // ---------------------------------------------------------------------------

  int length   [CHAINS];
  int inverted [CHAINS];
  int longest;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), length[chain])
          || !$value$plusargs($sformatf("chain_inverted_%0d=%%d", chain), inverted[chain])) begin
        $fatal(1, "SCAN FAIL chain %0d: no +chain_length_%0d or +chain_inverted_%0d", chain, chain, chain);
      end
      if (length[chain] < 1 || !(inverted[chain] inside {0, 1})) begin
        $fatal(1, "SCAN FAIL chain %0d: length %0d, inverted %0d", chain, length[chain], inverted[chain]);
      end
      longest = (length[chain] > longest) ? length[chain] : longest;
    end
  end

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  // Both trees run at the shift rate with aligned edges.
  logic clk;
  logic cfg_clk;

  initial begin
    clk     = 1'b0;
    cfg_clk = 1'b0;
    forever begin
      #(PERIOD_NS / 2.0);
      clk     = ~clk;
      cfg_clk = ~cfg_clk;
    end
  end

  // ---------------------------------------------------------------------------
  // Design
  // ---------------------------------------------------------------------------

  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  poteau_qkv dut (
    .clk            (clk),
    .cfg_clk        (cfg_clk),
    .rst_n          (1'b0),
    .cfg_rst_n      (1'b0),
    .wgt_valid      (1'b0),
    .wgt_ready      (),
    .wgt_data       ('0),
    .wgt_last       (1'b0),
    .act_valid      (1'b0),
    .act_ready      (),
    .act_data       ('0),
    .act_last       (1'b0),
    .qry_valid      (),
    .qry_ready      (1'b0),
    .qry_data       (),
    .qry_last       (),
    .m_axi_awvalid  (),
    .m_axi_awready  (1'b0),
    .m_axi_awaddr   (),
    .m_axi_awlen    (),
    .m_axi_awsize   (),
    .m_axi_awburst  (),
    .m_axi_awcache  (),
    .m_axi_awprot   (),
    .m_axi_wvalid   (),
    .m_axi_wready   (1'b0),
    .m_axi_wdata    (),
    .m_axi_wstrb    (),
    .m_axi_wlast    (),
    .m_axi_bvalid   (1'b0),
    .m_axi_bready   (),
    .m_axi_bresp    (2'b00),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (),
    .s_axil_awaddr  ('0),
    .s_axil_awprot  ('0),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (),
    .s_axil_wdata   ('0),
    .s_axil_wstrb   ('0),
    .s_axil_bvalid  (),
    .s_axil_bready  (1'b0),
    .s_axil_bresp   (),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (),
    .s_axil_araddr  ('0),
    .s_axil_arprot  ('0),
    .s_axil_rvalid  (),
    .s_axil_rready  (1'b0),
    .s_axil_rdata   (),
    .s_axil_rresp   (),
    .irq            (),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Shift and compare
  // ---------------------------------------------------------------------------

  // Each chain gets its own pseudo-random stream. A bit driven before edge k
  // leaves the chain before edge k + length, so every bit after the first
  // length cycles is compared with the stream, inverted where the chain
  // inverts. The stream opens with 0011 so that a stuck output shows at once.
  logic [CHAINS-1:0] stream [];
  int                compared [CHAINS];
  int                errors;
  logic [63:0]       state;

  function automatic logic next_bit();
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return state[0];
  endfunction

  initial begin
    int cycles;

    scan_in = '0;
    errors  = 0;
    state   = 64'h9e37_79b9_7f4a_7c15;
    #1;
    cycles = longest + PATTERN_BITS;
    stream = new[cycles];
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        stream[cycle][chain] = (cycle < 4) ? logic'(cycle >= 2) : next_bit();
      end
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          logic expected;
          expected = stream[cycle - length[chain]][chain] ^ logic'(inverted[chain]);
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            errors++;
            if (errors <= MAX_ERRORS) begin
              $error("SCAN FAIL chain %0d cycle %0d: expected %b, got %b", chain, cycle, expected, scan_out[chain]);
            end
          end
        end
      end
      scan_in = stream[cycle];
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: length %0d, inverted %0d, %0d bits compared", chain, length[chain], inverted[chain],
               compared[chain]);
    end
    if (errors == 0) begin
      $display("SCAN PASS %0d chains, %0d shift cycles", CHAINS, cycles);
    end
    else begin
      $display("SCAN FAIL %0d errors", errors);
    end
    $finish;
  end

  // ---------------------------------------------------------------------------
  // Watchdog
  // ---------------------------------------------------------------------------

  initial begin
    #(PERIOD_NS * 20000.0);
    $fatal(1, "SCAN FAIL watchdog");
  end

endmodule
