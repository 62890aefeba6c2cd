// =============================================================================
// qkv_weight_intake.sv
// Weight port, skid FIFO, beat counter and header capture
// =============================================================================

module qkv_weight_intake #(
  parameter int LANES = 64
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     rst_raw,
  input  logic                     status_rst,
  input  logic                     scan_en,

  // Weight stream
  input  logic                     wgt_valid,
  output logic                     wgt_ready,
  input  logic [511:0]             wgt_data,
  input  logic                     wgt_last,

  // Layer start conditions
  input  logic [1:0]               act_half_loaded,
  input  logic [1:0]               qry_half_free,
  input  logic [1:0]               kv_half_free,
  input  logic                     cfg_run,
  input  logic [11:0]              cfg_kv_attr,

  // Column issue
  output logic                     col_go,
  output logic                     col_first,
  output logic                     col_last,
  output logic                     col_layer_end,
  output logic [LANES*8-1:0]       root_weight,

  // Pass information for the drain
  output logic                     pass_start,
  output logic                     pass_end,
  output logic [LANES/16*12-1:0]   pass_desc,
  output logic [8:0]               pass_flags,
  output logic                     pass_bank,
  output logic                     pass_parity,
  output logic [11:0]              pass_attr,

  // Scale bank writes
  output logic                     scale_wr_en,
  output logic                     scale_wr_bank,
  output logic [5:0]               scale_wr_addr,
  output logic [20:0]              scale_wr_data,

  // Layer and status
  output logic                     layer_start,
  output logic                     layer_parity,
  output logic                     frame_err_tgl,
  output logic                     unframed
);

  localparam int GROUPS       = LANES / 16;
  localparam int HEADER_BEATS = (LANES >= 48) ? 3 : 2;
  localparam int DESC_BASE    = 21 * LANES;
  localparam int FLAG_BASE    = DESC_BASE + 16 * GROUPS;
  localparam int HEADER_BITS  = FLAG_BASE + 9;
  localparam int LAST_BEAT    = HEADER_BEATS + 2047;
  localparam int INDEX_BITS   = $clog2(LANES);

  typedef enum logic [1:0] {
    FLOW  = 2'd0,
    FILL  = 2'd1,
    STOP  = 2'd2,
    DRAIN = 2'd3
  } intake_state_t;

  // ---------------------------------------------------------------------------
  // Port register
  // ---------------------------------------------------------------------------

  logic [511:0] port_data;
  logic         port_last;
  logic         port_valid;

  always_ff @(posedge clk) begin
    port_data <= wgt_data;
    port_last <= wgt_last;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid <= 1'b0;
    end
    else begin
      port_valid <= wgt_valid & wgt_ready;
    end
  end

  // ---------------------------------------------------------------------------
  // Head of the stream
  // ---------------------------------------------------------------------------

  intake_state_t          state;
  logic [511:0]           fifo_rdata;
  logic                   fifo_read_done;
  logic                   fifo_read_last;
  logic                   head_valid;
  logic [511:0]           head_data;
  logic                   head_last;
  logic [11:0]            beat_count;
  logic                   beat_header;
  logic                   beat_first_column;
  logic                   beat_last_column;
  logic                   resync;
  logic                   start_ready;
  logic [HEADER_BITS-1:0] header_data;
  logic                   flag_first;
  logic                   flag_last;
  logic                   layer_column;
  logic                   hold;
  logic                   consume;
  logic                   frame_error;
  logic                   issue_column;
  logic                   capture_header;
  logic                   header_done;
  logic                   layer_begin;
  logic                   layer_parity_next;
  logic [11:0]            layer_attr;

  assign head_valid = (state == DRAIN) ? fifo_read_done : (state == FLOW) & port_valid;
  assign head_data  = (state == DRAIN) ? fifo_rdata : port_data;
  assign head_last  = (state == DRAIN) ? fifo_read_last : port_last;

  assign flag_first   = header_data[FLAG_BASE];
  assign flag_last    = header_data[FLAG_BASE + 1];
  assign layer_column = beat_first_column & flag_first;

  // A layer's first column waits in the port register only for the cycle in
  // which it is moved into the FIFO.
  assign hold           = (state == FLOW) & port_valid & ~resync & layer_column & ~start_ready;
  assign consume        = head_valid & ~hold;
  assign frame_error    = consume & ~resync & (head_last != beat_last_column);
  assign issue_column   = consume & ~resync & ~beat_header;
  assign capture_header = consume & ~resync & beat_header & ~head_last;
  assign header_done    = capture_header & (beat_count[1:0] == 2'(HEADER_BEATS - 1));

  // ---------------------------------------------------------------------------
  // Beat counter and framing check
  // ---------------------------------------------------------------------------

  logic [11:0] beat_count_next;

  always_comb begin
    beat_count_next = beat_count;
    if (consume) begin
      if (head_last | (beat_last_column & ~resync)) begin
        beat_count_next = '0;
      end
      else if (~resync) begin
        beat_count_next = beat_count + 12'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_count        <= '0;
      beat_header       <= 1'b1;
      beat_first_column <= 1'b0;
      beat_last_column  <= 1'b0;
    end
    else begin
      beat_count        <= beat_count_next;
      beat_header       <= beat_count_next < 12'(HEADER_BEATS);
      beat_first_column <= beat_count_next == 12'(HEADER_BEATS);
      beat_last_column  <= beat_count_next == 12'(LAST_BEAT);
    end
  end

  // A misframed pass is closed at its wgt_last or at its last column,
  // whichever comes first, so the activation sequencer and the drain stay in
  // step. Beats after a missing wgt_last are dropped up to the next one.
  always_ff @(posedge clk) begin
    if (rst) begin
      resync <= 1'b0;
    end
    else if (consume & head_last) begin
      resync <= 1'b0;
    end
    else if (consume & beat_last_column) begin
      resync <= 1'b1;
    end
  end

  // Faults can come in consecutive cycles (wgt_last on every header beat),
  // and toggles one cycle apart would cancel on cfg_clk. A fault in the cycle
  // after a toggle is therefore merged into it.
  logic frame_recent;

  always_ff @(posedge clk) begin
    if (status_rst) begin
      frame_err_tgl <= 1'b0;
      frame_recent  <= 1'b0;
    end
    else begin
      frame_recent <= frame_error & ~frame_recent;
      if (frame_error & ~frame_recent) begin
        frame_err_tgl <= ~frame_err_tgl;
      end
    end
  end

  // Framing lost until the core reset
  always_ff @(posedge clk) begin
    if (rst) begin
      unframed <= 1'b0;
    end
    else if (frame_error) begin
      unframed <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Flow control
  // ---------------------------------------------------------------------------

  logic [5:0] fifo_count;
  logic [6:0] fill_level;
  logic       fifo_write;
  logic       fifo_read;
  logic       drain_done;
  logic       ready_next;

  assign fill_level = 7'(fifo_count) + 7'(port_valid);
  assign drain_done = (fifo_count == 6'd0) & ~fifo_read_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      start_ready <= 1'b0;
    end
    else begin
      start_ready <= act_half_loaded[layer_parity_next] & qry_half_free[layer_parity_next]
                   & kv_half_free[layer_parity_next] & cfg_run;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= FLOW;
    end
    else begin
      case (state)
        FLOW:    if (hold) state <= FILL;
        FILL:    if (start_ready) state <= STOP;
        STOP:    if (~port_valid) state <= DRAIN;
        default: if (drain_done) state <= FLOW;
      endcase
    end
  end

  // At most two beats are in flight behind the ready, so the FIFO never
  // holds more than 62.
  always_comb begin
    case (state)
      FLOW:    ready_next = 1'b1;
      FILL:    ready_next = ~start_ready & (fill_level + 7'(wgt_ready) <= 7'd61);
      STOP:    ready_next = 1'b0;
      default: ready_next = drain_done;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst_raw | rst) begin
      wgt_ready <= 1'b0;
    end
    else begin
      wgt_ready <= ready_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Skid FIFO
  // ---------------------------------------------------------------------------

  logic [5:0]  write_ptr;
  logic [5:0]  read_ptr;
  logic [63:0] fifo_last;

  assign fifo_write = hold | (((state == FILL) | (state == STOP)) & port_valid);
  assign fifo_read  = (state == DRAIN) & (fifo_count != 6'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr      <= '0;
      read_ptr       <= '0;
      fifo_count     <= '0;
      fifo_read_done <= 1'b0;
    end
    else begin
      if (fifo_write) begin
        write_ptr <= write_ptr + 6'd1;
      end
      if (fifo_read) begin
        read_ptr <= read_ptr + 6'd1;
      end
      fifo_count     <= fifo_count + 6'(fifo_write) - 6'(fifo_read);
      fifo_read_done <= fifo_read;
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_write) begin
      fifo_last[write_ptr] <= port_last;
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_read) begin
      fifo_read_last <= fifo_last[read_ptr];
    end
  end

  for (genvar half = 0; half < 2; half++) begin : g_fifo
    qkv_sram_64x256 u_sram (
      .clk   (clk),
      .ce    (fifo_write | fifo_read),
      .we    (fifo_write),
      .addr  (fifo_write ? write_ptr : read_ptr),
      .wdata (port_data[256*half +: 256]),
      .rdata (fifo_rdata[256*half +: 256])
    );
  end

  a_fifo_one_port: assert property (@(posedge clk) disable iff (rst) !(fifo_write && fifo_read))
    else $error("skid FIFO written and read in one cycle");
  a_fifo_room: assert property (@(posedge clk) disable iff (rst) fifo_write |-> fifo_count < 6'd62)
    else $error("skid FIFO past 62 entries");

  // ---------------------------------------------------------------------------
  // Distribution root
  // ---------------------------------------------------------------------------

  assign col_go        = issue_column;
  assign col_first     = issue_column & beat_first_column;
  assign col_last      = issue_column & (beat_last_column | head_last);
  assign col_layer_end = col_last & flag_last;

  always_ff @(posedge clk) begin
    if (issue_column) begin
      root_weight <= head_data[LANES*8-1:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Header capture
  // ---------------------------------------------------------------------------

  for (genvar beat = 0; beat < HEADER_BEATS; beat++) begin : g_header_beat
    localparam int LOW   = 512 * beat;
    localparam int WIDTH = (HEADER_BITS - LOW < 512) ? HEADER_BITS - LOW : 512;

    logic             capture_clk;
    logic [WIDTH-1:0] slice;

    qkv_clock_gate u_capture_gate (
      .clk         (clk),
      .enable      (capture_header & (beat_count[1:0] == 2'(beat))),
      .test_enable (scan_en),
      .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      slice <= head_data[WIDTH-1:0];
    end

    assign header_data[LOW +: WIDTH] = slice;
  end

  // ---------------------------------------------------------------------------
  // Scale writer
  // ---------------------------------------------------------------------------

  logic [20:0] scale_field [LANES];
  logic        scale_busy;
  logic [5:0]  scale_index;
  logic        header_bank;
  logic        write_bank;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_scale_field
    assign scale_field[lane] = header_data[21*lane +: 21];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      scale_busy  <= 1'b0;
      header_bank <= 1'b0;
      write_bank  <= 1'b0;
    end
    else if (header_done) begin
      scale_busy  <= 1'b1;
      write_bank  <= header_bank;
      header_bank <= ~header_bank;
    end
    else if (scale_index == 6'(LANES - 1)) begin
      scale_busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (header_done) begin
      scale_index <= '0;
    end
    else if (scale_busy) begin
      scale_index <= scale_index + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      scale_wr_en <= 1'b0;
    end
    else begin
      scale_wr_en <= scale_busy;
    end
  end

  always_ff @(posedge clk) begin
    scale_wr_bank <= write_bank;
    scale_wr_addr <= scale_index;
    scale_wr_data <= scale_field[scale_index[INDEX_BITS-1:0]];
  end

  // ---------------------------------------------------------------------------
  // Layer start
  // ---------------------------------------------------------------------------

  assign layer_begin = issue_column & layer_column;

  always_ff @(posedge clk) begin
    if (rst) begin
      layer_start       <= 1'b0;
      layer_parity      <= 1'b0;
      layer_parity_next <= 1'b0;
    end
    else begin
      layer_start <= layer_begin;
      if (layer_begin) begin
        layer_parity      <= layer_parity_next;
        layer_parity_next <= ~layer_parity_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (layer_begin) begin
      layer_attr <= cfg_kv_attr;
    end
  end

  // ---------------------------------------------------------------------------
  // Pass hand-over
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      pass_start <= 1'b0;
      pass_end   <= 1'b0;
    end
    else begin
      pass_start <= col_first;
      pass_end   <= col_last;
    end
  end

  always_ff @(posedge clk) begin
    if (col_last) begin
      for (int group = 0; group < GROUPS; group++) begin
        pass_desc[12*group +: 12] <= header_data[DESC_BASE + 16*group +: 12];
      end
      pass_flags  <= header_data[FLAG_BASE +: 9];
      pass_bank   <= write_bank;
      pass_parity <= layer_parity;
      pass_attr   <= layer_attr;
    end
  end

endmodule
