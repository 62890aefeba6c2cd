// =============================================================================
// fakeram_256x64.sv
// Behavioural model of the fakeram_256x64 macro
// =============================================================================

module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic [63:0] memory [256];

  function automatic qkv_sram_log_pkg::write_t log_entry(string inst, int unsigned addr, logic [255:0] data);
    log_entry.t    = $time;
    log_entry.inst = inst;
    log_entry.addr = addr;
    log_entry.data = data;
  endfunction

  // Read data is defined only in the cycle after a read, as in the kit's
  // models. A write with an unknown address or enable spoils every word.
  always @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b0 && !$isunknown(addr_in)) begin
      rd_out <= memory[addr_in];
    end
    else begin
      rd_out <= 'x;
    end

    if (ce_in === 1'b1 && we_in === 1'b1 && !$isunknown(addr_in)) begin
      memory[addr_in] <= wd_in;
      qkv_sram_log_pkg::writes.push_back(log_entry($sformatf("%m"), 32'(addr_in), 256'(wd_in)));
    end
    else if (ce_in === 1'b1 && (we_in !== 1'b0)) begin
      for (int word = 0; word < 256; word++) begin
        memory[word] <= 'x;
      end
    end
  end

endmodule
