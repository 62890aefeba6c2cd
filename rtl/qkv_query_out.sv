// ============================================================================
// qkv_query_out.sv
// Query ping-pong buffer and query stream reader
// ============================================================================

module qkv_query_out (
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_raw,

  input  logic        q_wr_en,
  input  logic        q_wr_half,
  input  logic [7:0]  q_wr_addr,
  input  logic [63:0] q_wr_data,

  input  logic        layer_start,
  input  logic        layer_parity,
  input  logic        layer_done,
  input  logic        layer_done_parity,
  output logic [1:0]  qry_half_free,

  output logic        qry_valid,
  input  logic        qry_ready,
  output logic [63:0] qry_data,
  output logic        qry_last
);

  // Words in flight from a read to acceptance: the output register and two
  // queue entries. The read decision sees only this count, so qry_ready never
  // reaches the macro pins.
  localparam int CREDITS = 3;

  logic [8:0]  written [2];
  logic [1:0]  done;

  logic        read_half;
  logic [8:0]  read_count;
  logic        read_blocked;
  logic        read_available;
  logic        read_issue;
  logic        read_switch;

  logic        accept;
  logic        accept_half;
  logic [8:0]  accept_count;
  logic        accept_finish;

  logic [1:0]  pending;

  logic [1:0]  sram_ce;
  logic [1:0]  sram_we;
  logic [7:0]  sram_addr [2];
  logic [63:0] sram_rdata [2];

  logic        macro_valid;
  logic        macro_half;
  logic        macro_last;

  logic        word_valid;
  logic        word_last;
  logic [63:0] word_data;

  logic [63:0] queue_data [2];
  logic [1:0]  queue_last;
  logic        queue_head;
  logic [1:0]  queue_count;
  logic        output_load;
  logic        queue_pop;
  logic        queue_push;
  logic        queue_tail;

  // ==========================================================================
  // Query macros
  // ==========================================================================

  // The drain's write always takes the port; a read of the same half waits.
  for (genvar h = 0; h < 2; h++) begin : g_half
    logic write_here;

    assign write_here   = q_wr_en && (q_wr_half == h[0]);
    assign sram_ce[h]   = write_here || (read_issue && (read_half == h[0]));
    assign sram_we[h]   = write_here;
    assign sram_addr[h] = write_here ? q_wr_addr : read_count[7:0];

    qkv_sram_256x64 u_query (
      .clk   (clk),
      .ce    (sram_ce[h]),
      .we    (sram_we[h]),
      .addr  (sram_addr[h]),
      .wdata (q_wr_data),
      .rdata (sram_rdata[h])
    );
  end

  // ==========================================================================
  // Half bookkeeping
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      written[0]    <= '0;
      written[1]    <= '0;
      done          <= '0;
      qry_half_free <= 2'b11;
    end else begin
      if (accept_finish) begin
        written[accept_half]       <= '0;
        done[accept_half]          <= 1'b0;
        qry_half_free[accept_half] <= 1'b1;
      end

      if (q_wr_en) begin
        written[q_wr_half] <= written[q_wr_half] + 9'd1;
      end

      if (layer_done) begin
        done[layer_done_parity] <= 1'b1;
      end

      if (layer_start) begin
        qry_half_free[layer_parity] <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Stream reader
  // ==========================================================================

  assign read_blocked   = q_wr_en && (q_wr_half == read_half);
  assign read_available = read_count < written[read_half];
  assign read_issue     = read_available && !read_blocked && (pending != CREDITS[1:0]);
  assign read_switch    = done[read_half] && (read_count == written[read_half]);

  always_ff @(posedge clk) begin
    if (rst) begin
      read_half  <= 1'b0;
      read_count <= '0;
    end else if (read_switch) begin
      read_half  <= !read_half;
      read_count <= '0;
    end else if (read_issue) begin
      read_count <= read_count + 9'd1;
    end
  end

  // read tags
  always_ff @(posedge clk) begin
    if (rst) begin
      macro_valid <= 1'b0;
      macro_half  <= 1'b0;
      macro_last  <= 1'b0;
    end else begin
      macro_valid <= read_issue;
      macro_half  <= read_half;
      macro_last  <= read_count == 9'd255;
    end
  end

  // read data register
  always_ff @(posedge clk) begin
    if (rst) begin
      word_valid <= 1'b0;
      word_last  <= 1'b0;
    end else begin
      word_valid <= macro_valid;
      word_last  <= macro_last;
    end
  end

  always_ff @(posedge clk) begin
    if (macro_valid) begin
      word_data <= sram_rdata[macro_half];
    end
  end

  // ==========================================================================
  // Output register and skid queue
  // ==========================================================================

  assign accept      = qry_valid && qry_ready;
  assign output_load = !qry_valid || qry_ready;
  assign queue_pop   = output_load && (queue_count != 2'd0);
  assign queue_push  = word_valid && !(output_load && (queue_count == 2'd0));
  assign queue_tail  = queue_head ^ queue_count[0];

  always_ff @(posedge clk) begin
    if (rst_raw || rst) begin
      qry_valid <= 1'b0;
    end else if (output_load) begin
      qry_valid <= (queue_count != 2'd0) || word_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      qry_last <= 1'b0;
    end else if (queue_pop) begin
      qry_last <= queue_last[queue_head];
    end else if (output_load && word_valid) begin
      qry_last <= word_last;
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      qry_data <= queue_data[queue_head];
    end else if (output_load && word_valid) begin
      qry_data <= word_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_head  <= 1'b0;
      queue_count <= '0;
      queue_last  <= '0;
    end else begin
      if (queue_pop) begin
        queue_head <= !queue_head;
      end
      queue_count <= queue_count + {1'b0, queue_push} - {1'b0, queue_pop};
      if (queue_push) begin
        queue_last[queue_tail] <= word_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue_data[queue_tail] <= word_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= '0;
    end else begin
      pending <= pending + {1'b0, read_issue} - {1'b0, accept};
    end
  end

  // ==========================================================================
  // Acceptance tracking
  // ==========================================================================

  // A half is free once its layer is done and every word written to it has
  // been accepted; a word accepted in that cycle already belongs to the next
  // half.
  assign accept_finish = done[accept_half] && (accept_count == written[accept_half]);

  always_ff @(posedge clk) begin
    if (rst) begin
      accept_half  <= 1'b0;
      accept_count <= '0;
    end else if (accept_finish) begin
      accept_half  <= !accept_half;
      accept_count <= {8'd0, accept};
    end else if (accept) begin
      accept_count <= accept_count + 9'd1;
    end
  end

endmodule
