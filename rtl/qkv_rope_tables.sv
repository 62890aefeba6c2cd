// ==============================================================================
// qkv_rope_tables.sv    Scale, rotary state and step tables
// ==============================================================================

module qkv_rope_tables (
    input  logic        clk,
    input  logic        rst,
    input  logic        cfg_rst,

    // Header capture
    input  logic        scale_wr_en,
    input  logic        scale_wr_bank,
    input  logic [5:0]  scale_wr_addr,
    input  logic [20:0] scale_wr_data,

    // Drain
    input  logic        scale_rd_en,
    input  logic        scale_rd_bank,
    input  logic [5:0]  scale_rd_addr,
    output logic [20:0] scale_rd_data,
    input  logic        cs_rd_en,
    input  logic [5:0]  cs_rd_addr,
    output logic [20:0] cos_rd_data,
    output logic [20:0] sin_rd_data,
    input  logic        step_rd_en,
    input  logic [5:0]  step_rd_addr,
    output logic [20:0] step_cos_rd_data,
    output logic [20:0] step_sin_rd_data,
    input  logic        cs_wr_en,
    input  logic [5:0]  cs_wr_addr,
    input  logic [20:0] cos_wr_data,
    input  logic [20:0] sin_wr_data,
    input  logic        advance_busy,

    // Configuration table access
    input  logic        tab_req_tgl,
    input  logic        tab_we,
    input  logic [2:0]  tab_sel,
    input  logic [7:0]  tab_addr,
    input  logic [27:0] tab_wdata,
    output logic        tab_ack_tgl,
    output logic [27:0] tab_rdata,

    // Page table access
    output logic        page_req,
    output logic        page_we,
    output logic [7:0]  page_addr,
    output logic [27:0] page_wdata,
    input  logic        page_done,
    input  logic [27:0] page_rdata,

    // Position access
    output logic        pos_req,
    output logic        pos_we,
    output logic [15:0] pos_wdata,
    input  logic        pos_done,
    input  logic [15:0] pos_rdata
);

    localparam logic [2:0] SEL_STATE_COS = 3'd0;
    localparam logic [2:0] SEL_STATE_SIN = 3'd1;
    localparam logic [2:0] SEL_STEP_COS  = 3'd2;
    localparam logic [2:0] SEL_STEP_SIN  = 3'd3;

    // ==========================================================================
    // Access handshake
    // ==========================================================================

    // Both clocks come from one source, so the toggles are sampled directly.
    // Either reset clears this end, as it clears the configuration end.
    logic        handshake_rst;
    logic        request_seen;
    logic        access_busy;
    logic        access_we;
    logic [2:0]  access_sel;
    logic [7:0]  access_addr;
    logic [27:0] access_wdata;
    logic        request_new;
    logic        access_table;
    logic        access_forward;
    logic        table_free;
    logic        table_fire;
    logic        table_fired;
    logic        forward_sent;
    logic        forward_pending;
    logic        forward_fire;
    logic        forward_complete;
    logic        access_done;

    assign handshake_rst = rst || cfg_rst;
    assign request_new   = tab_req_tgl != request_seen && !access_busy;

    always_ff @(posedge clk) begin
        if (handshake_rst) begin
            request_seen <= 1'b0;
            access_busy  <= 1'b0;
        end
        else if (request_new) begin
            request_seen <= tab_req_tgl;
            access_busy  <= 1'b1;
        end
        else if (access_done) begin
            access_busy <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (request_new) begin
            access_we    <= tab_we;
            access_sel   <= tab_sel;
            access_addr  <= tab_addr;
            access_wdata <= tab_wdata;
        end
    end

    // Selects 6 and 7 are never sent and alias the page table and position.
    assign access_table   = !access_sel[2];
    assign access_forward = access_sel[2];

    // ==========================================================================
    // Table accesses
    // ==========================================================================

    // An access waits for a cycle in which the datapath leaves the macro
    // free, and for the whole advance, so a write is applied after it.
    always_comb begin
        if (access_sel[1]) begin
            table_free = !step_rd_en && !advance_busy;
        end
        else begin
            table_free = !cs_rd_en && !cs_wr_en && !advance_busy;
        end
    end

    assign table_fire = access_busy && access_table && !table_fired && table_free;

    always_ff @(posedge clk) begin
        if (handshake_rst) begin
            table_fired <= 1'b0;
        end
        else begin
            table_fired <= table_fire;
        end
    end

    // ==========================================================================
    // Forwarded accesses
    // ==========================================================================

    // The page table and the position answer in their own time. A request
    // cut off by a configuration reset is still awaited before the next one
    // is sent, so its late answer cannot complete another access.
    assign forward_fire = access_busy && access_forward && !forward_sent && !forward_pending;

    always_ff @(posedge clk) begin
        if (handshake_rst) begin
            forward_sent <= 1'b0;
        end
        else if (forward_fire) begin
            forward_sent <= 1'b1;
        end
        else if (page_done || pos_done) begin
            forward_sent <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            forward_pending <= 1'b0;
        end
        else if (forward_fire) begin
            forward_pending <= 1'b1;
        end
        else if (page_done || pos_done) begin
            forward_pending <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (handshake_rst) begin
            page_req <= 1'b0;
            pos_req  <= 1'b0;
        end
        else begin
            page_req <= forward_fire && !access_sel[0];
            pos_req  <= forward_fire && access_sel[0];
        end
    end

    always_ff @(posedge clk) begin
        if (forward_fire) begin
            page_we    <= access_we;
            page_addr  <= access_addr;
            page_wdata <= access_wdata;
        end
    end

    assign pos_we    = page_we;
    assign pos_wdata = page_wdata[15:0];

    assign forward_complete = forward_sent && (page_done || pos_done);

    // ==========================================================================
    // Completion
    // ==========================================================================

    assign access_done = table_fired || forward_complete;

    always_ff @(posedge clk) begin
        if (handshake_rst) begin
            tab_ack_tgl <= 1'b0;
        end
        else if (access_done) begin
            tab_ack_tgl <= !tab_ack_tgl;
        end
    end

    always_ff @(posedge clk) begin
        if (access_done) begin
            case (access_sel)
                SEL_STATE_COS : tab_rdata <= {7'd0, cos_rd_data};
                SEL_STATE_SIN : tab_rdata <= {7'd0, sin_rd_data};
                SEL_STEP_COS  : tab_rdata <= {7'd0, step_cos_rd_data};
                SEL_STEP_SIN  : tab_rdata <= {7'd0, step_sin_rd_data};
                default       : tab_rdata <= access_sel[0] ? {12'd0, pos_rdata} : page_rdata;
            endcase
        end
    end

    // ==========================================================================
    // Scale banks
    // ==========================================================================

    // The header of the next pass fills one bank while the drain reads the
    // other, so a bank never sees a write and a read in one cycle.
    logic [1:0]  scale_ce;
    logic [1:0]  scale_we;
    logic [5:0]  scale_addr [2];
    logic [20:0] scale_rdata [2];
    logic        scale_rd_bank_q;

    always_comb begin
        for (int b = 0; b < 2; b++) begin
            scale_we[b]   = scale_wr_en && scale_wr_bank == 1'(b);
            scale_ce[b]   = scale_we[b] || (scale_rd_en && scale_rd_bank == 1'(b));
            scale_addr[b] = scale_we[b] ? scale_wr_addr : scale_rd_addr;
        end
    end

    qkv_sram_64x21 u_scale_0 (
        .clk   (clk),
        .ce    (scale_ce[0]),
        .we    (scale_we[0]),
        .addr  (scale_addr[0]),
        .wdata (scale_wr_data),
        .rdata (scale_rdata[0])
    );

    qkv_sram_64x21 u_scale_1 (
        .clk   (clk),
        .ce    (scale_ce[1]),
        .we    (scale_we[1]),
        .addr  (scale_addr[1]),
        .wdata (scale_wr_data),
        .rdata (scale_rdata[1])
    );

    always_ff @(posedge clk) begin
        if (scale_rd_en) begin
            scale_rd_bank_q <= scale_rd_bank;
        end
    end

    assign scale_rd_data = scale_rd_bank_q ? scale_rdata[1] : scale_rdata[0];

    // ==========================================================================
    // Cosine and sine state
    // ==========================================================================

    logic        state_cos_fire;
    logic        state_sin_fire;
    logic        state_cos_ce;
    logic        state_sin_ce;
    logic        state_cos_we;
    logic        state_sin_we;
    logic [5:0]  state_addr;
    logic [20:0] state_cos_wdata;
    logic [20:0] state_sin_wdata;

    assign state_cos_fire = table_fire && access_sel == SEL_STATE_COS;
    assign state_sin_fire = table_fire && access_sel == SEL_STATE_SIN;

    assign state_cos_ce    = cs_rd_en || cs_wr_en || state_cos_fire;
    assign state_sin_ce    = cs_rd_en || cs_wr_en || state_sin_fire;
    assign state_cos_we    = cs_wr_en || (state_cos_fire && access_we);
    assign state_sin_we    = cs_wr_en || (state_sin_fire && access_we);
    assign state_cos_wdata = cs_wr_en ? cos_wr_data : access_wdata[20:0];
    assign state_sin_wdata = cs_wr_en ? sin_wr_data : access_wdata[20:0];

    always_comb begin
        if (cs_rd_en) begin
            state_addr = cs_rd_addr;
        end
        else if (cs_wr_en) begin
            state_addr = cs_wr_addr;
        end
        else begin
            state_addr = access_addr[5:0];
        end
    end

    qkv_sram_64x21 u_state_cos (
        .clk   (clk),
        .ce    (state_cos_ce),
        .we    (state_cos_we),
        .addr  (state_addr),
        .wdata (state_cos_wdata),
        .rdata (cos_rd_data)
    );

    qkv_sram_64x21 u_state_sin (
        .clk   (clk),
        .ce    (state_sin_ce),
        .we    (state_sin_we),
        .addr  (state_addr),
        .wdata (state_sin_wdata),
        .rdata (sin_rd_data)
    );

    // ==========================================================================
    // Step tables
    // ==========================================================================

    logic        step_cos_fire;
    logic        step_sin_fire;
    logic [5:0]  step_addr;

    assign step_cos_fire = table_fire && access_sel == SEL_STEP_COS;
    assign step_sin_fire = table_fire && access_sel == SEL_STEP_SIN;
    assign step_addr     = step_rd_en ? step_rd_addr : access_addr[5:0];

    qkv_sram_64x21 u_step_cos (
        .clk   (clk),
        .ce    (step_rd_en || step_cos_fire),
        .we    (step_cos_fire && access_we),
        .addr  (step_addr),
        .wdata (access_wdata[20:0]),
        .rdata (step_cos_rd_data)
    );

    qkv_sram_64x21 u_step_sin (
        .clk   (clk),
        .ce    (step_rd_en || step_sin_fire),
        .we    (step_sin_fire && access_we),
        .addr  (step_addr),
        .wdata (access_wdata[20:0]),
        .rdata (step_sin_rd_data)
    );

    // ==========================================================================
    // Assertions
    // ==========================================================================

    scale_bank_port : assert property (
        @(posedge clk) disable iff (rst)
        !(scale_wr_en && scale_rd_en && scale_wr_bank == scale_rd_bank)
    );

    state_port : assert property (
        @(posedge clk) disable iff (rst)
        !(cs_rd_en && cs_wr_en)
    );

endmodule
