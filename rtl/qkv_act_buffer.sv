// =============================================================================
// qkv_act_buffer.sv
// Activation ping-pong, byte sequencer and broadcast root
// =============================================================================

module qkv_act_buffer (
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_raw,

  // Activation stream
  input  logic         act_valid,
  output logic         act_ready,
  input  logic [127:0] act_data,
  input  logic         act_last,

  // Columns from the weight intake
  input  logic         col_go,
  input  logic         col_first,
  input  logic         col_last,
  input  logic         col_layer_end,
  output logic [1:0]   act_half_loaded,

  // Broadcast root
  output logic [7:0]   root_act,
  output logic         root_valid,
  output logic         root_first,
  output logic         root_last
);

  // ---------------------------------------------------------------------------
  // Loader
  // ---------------------------------------------------------------------------

  logic         accept;
  logic [127:0] load_data;
  logic         load_last;
  logic         load_valid;
  logic         load_phase;
  logic [6:0]   load_beat;
  logic         load_half;
  logic         load_half_next;
  logic         vector_done;
  logic [1:0]   half_loaded;

  assign accept      = act_valid & act_ready;
  assign vector_done = load_valid & load_phase & load_last;

  // The beat register loads whenever the port is ready, so the input path
  // ends at a data pin and never at a 128-bit enable. A copy of act_ready
  // drives the enables to keep the output register lightly loaded.
  logic load_enable;

  always_ff @(posedge clk) begin
    if (load_enable) begin
      load_data <= act_data;
      load_last <= act_last;
    end
  end

  // Each beat takes two cycles, one for each 64-bit word.
  always_ff @(posedge clk) begin
    if (rst) begin
      load_valid <= 1'b0;
      load_phase <= 1'b0;
    end
    else if (accept) begin
      load_valid <= 1'b1;
      load_phase <= 1'b0;
    end
    else if (load_valid & ~load_phase) begin
      load_phase <= 1'b1;
    end
    else begin
      load_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      load_beat <= '0;
      load_half <= 1'b0;
    end
    else if (load_valid & load_phase) begin
      load_beat <= load_last ? 7'd0 : load_beat + 7'd1;
      load_half <= load_half ^ load_last;
    end
  end

  assign load_half_next = load_half ^ vector_done;

  // The loaded flags are one cycle old here, which only delays the ready.
  logic ready_next;

  assign ready_next = ~accept
                    & ~(load_valid & ~load_phase & load_last)
                    & ~half_loaded[load_half_next];

  always_ff @(posedge clk) begin
    if (rst_raw | rst) begin
      act_ready   <= 1'b0;
      load_enable <= 1'b0;
    end
    else begin
      act_ready   <= ready_next;
      load_enable <= ready_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Byte sequencer
  // ---------------------------------------------------------------------------

  logic        read_half;
  logic [63:0] current_word;
  logic        current_valid;
  logic        current_pending;
  logic [63:0] next_word;
  logic        next_valid;
  logic        next_pending;
  logic [7:0]  fetch_addr;
  logic [2:0]  byte_sel;
  logic        fetch_current;
  logic        fetch_next;
  logic        fetch;
  logic        fetch_done;
  logic        fetch_to_current;
  logic        fetch_half;
  logic        advance_word;
  logic [63:0] read_data;

  // Word 0 of a pass is fetched only after the pass's last column, when the
  // half of the next pass is known.
  assign fetch_current = ~current_valid & ~current_pending & half_loaded[read_half];
  assign fetch_next    = (current_valid | current_pending) & ~next_valid & ~next_pending
                       & (fetch_addr != 8'd0);
  assign fetch         = fetch_current | fetch_next;
  assign advance_word  = col_go & (byte_sel == 3'd7) & ~col_last;

  // A fetch issued with a pass's last column is dropped, because the pass
  // may have been cut short and the next one starts again at word 0.
  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_done <= 1'b0;
    end
    else begin
      fetch_done <= fetch & ~col_last;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch) begin
      fetch_to_current <= fetch_current;
      fetch_half       <= read_half;
    end
  end

  always_ff @(posedge clk) begin
    if (rst | col_last) begin
      fetch_addr <= '0;
    end
    else if (fetch) begin
      fetch_addr <= fetch_addr + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      current_valid   <= 1'b0;
      current_pending <= 1'b0;
    end
    else if (col_last) begin
      current_valid   <= 1'b0;
      current_pending <= 1'b0;
    end
    else if (fetch_done & fetch_to_current) begin
      current_valid   <= 1'b1;
      current_pending <= 1'b0;
    end
    else if (fetch_current) begin
      current_pending <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      next_valid   <= 1'b0;
      next_pending <= 1'b0;
    end
    else if (advance_word | col_last) begin
      next_valid   <= 1'b0;
      next_pending <= 1'b0;
    end
    else if (fetch_done & ~fetch_to_current) begin
      next_valid   <= 1'b1;
      next_pending <= 1'b0;
    end
    else if (fetch_next) begin
      next_pending <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_done & fetch_to_current) begin
      current_word <= read_data;
    end
    else if (advance_word) begin
      current_word <= next_word;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_done & ~fetch_to_current) begin
      next_word <= read_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst | col_last) begin
      byte_sel <= '0;
    end
    else if (col_go) begin
      byte_sel <= byte_sel + 3'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Half flags
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      read_half <= 1'b0;
    end
    else if (col_layer_end) begin
      read_half <= ~read_half;
    end
  end

  for (genvar half = 0; half < 2; half++) begin : g_half_flag
    always_ff @(posedge clk) begin
      if (rst) begin
        half_loaded[half] <= 1'b0;
      end
      else if (vector_done & (load_half == half)) begin
        half_loaded[half] <= 1'b1;
      end
      else if (col_layer_end & (read_half == half)) begin
        half_loaded[half] <= 1'b0;
      end
    end

    // The half being read counts as loaded once its first word is on its way,
    // so a layer never starts ahead of its first byte.
    assign act_half_loaded[half] = half_loaded[half]
                                 & ((read_half != half) | current_valid | current_pending);
  end

  // ---------------------------------------------------------------------------
  // Activation macros
  // ---------------------------------------------------------------------------

  logic [63:0] macro_rdata [2];

  for (genvar half = 0; half < 2; half++) begin : g_macro
    logic       write_here;
    logic       read_here;
    logic [7:0] addr;

    assign write_here = load_valid & (load_half == half);
    assign read_here  = fetch & (read_half == half);
    assign addr       = write_here ? {load_beat, load_phase} : fetch_addr;

    qkv_sram_256x64 u_sram (
      .clk   (clk),
      .ce    (write_here | read_here),
      .we    (write_here),
      .addr  (addr),
      .wdata (load_phase ? load_data[127:64] : load_data[63:0]),
      .rdata (macro_rdata[half])
    );

    a_one_port: assert property (@(posedge clk) disable iff (rst) !(write_here && read_here))
      else $error("activation half %0d written and read in one cycle", half);
  end

  assign read_data = macro_rdata[fetch_half];

  // ---------------------------------------------------------------------------
  // Broadcast root
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (col_go) begin
      root_act <= current_word[8*byte_sel +: 8];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      root_valid <= 1'b0;
      root_first <= 1'b0;
      root_last  <= 1'b0;
    end
    else begin
      root_valid <= col_go;
      root_first <= col_first;
      root_last  <= col_last;
    end
  end

  a_byte_ready: assert property (@(posedge clk) disable iff (rst) col_go |-> current_valid)
    else $error("column issued before its activation word");
  a_word_ready: assert property (@(posedge clk) disable iff (rst) advance_word |-> next_valid)
    else $error("activation word not prefetched in time");

endmodule
