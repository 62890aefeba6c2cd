// ==============================================================================
// qkv_drain.sv    Requantizer, rotator, word packer and position advance
// ==============================================================================

module qkv_drain #(
    parameter int LANES = 64
) (
    input  logic                   clk,
    input  logic                   rst,
    input  logic                   scan_en,

    // Pass information
    input  logic                   pass_start,
    input  logic                   pass_end,
    input  logic [LANES/16*12-1:0] pass_desc,
    input  logic [8:0]             pass_flags,
    input  logic                   pass_bank,
    input  logic                   pass_parity,
    input  logic [11:0]            pass_attr,

    // Lane groups
    output logic [2:0]             pair_sel,
    input  logic [LANES/16*56-1:0] gather_pair,

    // Rotary tables
    output logic                   scale_rd_en,
    output logic                   scale_rd_bank,
    output logic [5:0]             scale_rd_addr,
    input  logic [20:0]            scale_rd_data,
    output logic                   cs_rd_en,
    output logic [5:0]             cs_rd_addr,
    input  logic [20:0]            cos_rd_data,
    input  logic [20:0]            sin_rd_data,
    output logic                   step_rd_en,
    output logic [5:0]             step_rd_addr,
    input  logic [20:0]            step_cos_rd_data,
    input  logic [20:0]            step_sin_rd_data,
    output logic                   cs_wr_en,
    output logic [5:0]             cs_wr_addr,
    output logic [20:0]            cos_wr_data,
    output logic [20:0]            sin_wr_data,
    output logic                   advance_busy,

    // Position access
    input  logic                   pos_req,
    input  logic                   pos_we,
    input  logic [15:0]            pos_wdata,
    output logic                   pos_done,
    output logic [15:0]            pos_rdata,
    output logic                   state_valid,

    // Query half
    output logic                   q_wr_en,
    output logic                   q_wr_half,
    output logic [7:0]             q_wr_addr,
    output logic [63:0]            q_wr_data,

    // KV staging half
    output logic                   kv_wr_en,
    output logic                   kv_wr_half,
    output logic [6:0]             kv_wr_addr,
    output logic [63:0]            kv_wr_data,
    output logic [9:0]             kv_wr_offset,
    output logic                   kvpass_valid,
    output logic [15:0]            kvpass_pos,
    output logic [5:0]             kvpass_layer,
    output logic [11:0]            kvpass_attr,

    output logic                   layer_done,
    output logic                   layer_done_parity
);

    localparam int GROUPS     = LANES / 16;
    localparam int PASS_LAST  = 16 * GROUPS - 1;
    localparam int STAGES     = 10;

    localparam logic [20:0] COS_ONE = 21'h080000;

    // ==========================================================================
    // Descriptor fields
    // ==========================================================================

    // Head bit 3 and the low bits of i0 do not reach the 10-bit KV offset.
    /* verilator lint_off UNUSEDSIGNAL */
    logic [1:0] group_kind  [4];
    logic [3:0] group_head  [4];
    logic [5:0] group_first [4];
    /* verilator lint_on UNUSEDSIGNAL */

    always_comb begin
        for (int g = 0; g < 4; g++) begin
            group_kind[g]  = '0;
            group_head[g]  = '0;
            group_first[g] = '0;
        end
        for (int g = 0; g < GROUPS; g++) begin
            group_kind[g]  = pass_desc[12*g +: 2];
            group_head[g]  = pass_desc[12*g+2 +: 4];
            group_first[g] = pass_desc[12*g+6 +: 6];
        end
    end

    // ==========================================================================
    // Position
    // ==========================================================================

    logic [15:0] position;
    logic [15:0] pass_position;

    always_ff @(posedge clk) begin
        if (rst) begin
            position    <= '0;
            state_valid <= 1'b0;
        end
        else if (pos_req && pos_we) begin
            position    <= pos_wdata;
            state_valid <= 1'b1;
        end
        else if (pass_end && pass_flags[2]) begin
            position <= position + 16'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            pass_position <= '0;
        end
        else if (pass_start) begin
            pass_position <= position;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            pos_done <= 1'b0;
        end
        else begin
            pos_done <= pos_req;
        end
    end

    always_ff @(posedge clk) begin
        if (pos_req) begin
            pos_rdata <= position;
        end
    end

    // ==========================================================================
    // Pass hand-over to the KV writer
    // ==========================================================================

    always_ff @(posedge clk) begin
        if (rst) begin
            kvpass_valid <= 1'b0;
        end
        else begin
            kvpass_valid <= pass_end;
        end
    end

    assign kvpass_pos   = pass_position;
    assign kvpass_layer = pass_flags[8:3];
    assign kvpass_attr  = pass_attr;

    // ==========================================================================
    // Pair sequencer
    // ==========================================================================

    // The first pair is selected at edge 6 after the pass boundary, which is
    // four edges after pass_end is first sampled.
    logic [3:0] start_delay;
    logic       select_valid;
    logic       select_advance;
    logic [6:0] select_count;

    always_ff @(posedge clk) begin
        if (rst) begin
            start_delay <= '0;
        end
        else begin
            start_delay <= {start_delay[2:0], pass_end};
        end
    end

    // The advance follows the last pair of a flagged pass as 64 more slots of
    // two cycles, so it shares every stage offset of the rotation.
    always_ff @(posedge clk) begin
        if (rst) begin
            select_valid   <= 1'b0;
            select_advance <= 1'b0;
            select_count   <= '0;
        end
        else if (start_delay[3]) begin
            select_valid   <= 1'b1;
            select_advance <= 1'b0;
            select_count   <= '0;
        end
        else if (select_valid) begin
            if (!select_advance && select_count == 7'(PASS_LAST)) begin
                select_valid   <= pass_flags[2];
                select_advance <= pass_flags[2];
                select_count   <= '0;
            end
            else if (select_advance && select_count == 7'd127) begin
                select_valid   <= 1'b0;
                select_advance <= 1'b0;
                select_count   <= '0;
            end
            else begin
                select_count <= select_count + 7'd1;
            end
        end
    end

    assign pair_sel = select_count[3:1];

    always_ff @(posedge clk) begin
        if (rst) begin
            advance_busy <= 1'b0;
        end
        else if (pass_end && pass_flags[2]) begin
            advance_busy <= 1'b1;
        end
        else if (cs_wr_en && cs_wr_addr == 6'd63) begin
            advance_busy <= 1'b0;
        end
    end

    // ==========================================================================
    // Stage control
    // ==========================================================================

    // Stage k holds the slot selected k edges earlier. Logic that loads a
    // register at edge t+k+1 of a slot selected at edge t reads stage k.
    logic [STAGES-1:1] delay_valid;
    logic [STAGES-1:1] delay_advance;
    logic [6:0]        delay_count [1:STAGES-1];
    logic [STAGES-1:0] stage_valid;
    logic [STAGES-1:0] stage_advance;
    logic [6:0]        stage_count [STAGES];

    assign stage_valid   = {delay_valid, select_valid};
    assign stage_advance = {delay_advance, select_advance};

    always_comb begin
        stage_count[0] = select_count;
        for (int k = 1; k < STAGES; k++) begin
            stage_count[k] = delay_count[k];
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            delay_valid <= '0;
        end
        else begin
            delay_valid <= stage_valid[STAGES-2:0];
        end
    end

    always_ff @(posedge clk) begin
        delay_advance <= stage_advance[STAGES-2:0];
        for (int k = 1; k < STAGES; k++) begin
            delay_count[k] <= stage_count[k-1];
        end
    end

    logic [1:0] read_group;
    logic [1:0] operand_group;
    logic [1:0] write_group;

    assign read_group    = 2'(stage_count[3][5:4]);
    assign operand_group = 2'(stage_count[5][5:4]);
    assign write_group   = 2'(stage_count[8][5:4]);

    // ==========================================================================
    // Table reads
    // ==========================================================================

    assign scale_rd_en   = select_valid && !select_advance;
    assign scale_rd_bank = pass_bank;
    assign scale_rd_addr = select_count[5:0];

    logic read_slot;
    logic read_rotation;
    logic read_advance;

    assign read_slot     = stage_valid[3] && !stage_count[3][0];
    assign read_rotation = read_slot && !stage_advance[3] && !group_kind[read_group][1];
    assign read_advance  = read_slot && stage_advance[3];

    always_ff @(posedge clk) begin
        if (rst) begin
            cs_rd_en   <= 1'b0;
            step_rd_en <= 1'b0;
        end
        else begin
            cs_rd_en   <= read_rotation || read_advance;
            step_rd_en <= read_advance;
        end
    end

    always_ff @(posedge clk) begin
        if (read_advance) begin
            cs_rd_addr <= stage_count[3][6:1];
        end
        else if (read_rotation) begin
            cs_rd_addr <= group_first[read_group] + {3'd0, stage_count[3][3:1]};
        end
    end

    assign step_rd_addr = cs_rd_addr;

    // ==========================================================================
    // Datapath clock
    // ==========================================================================

    logic datapath_enable;
    logic datapath_clk;

    assign datapath_enable = |stage_valid;

    qkv_clock_gate u_datapath_gate (
        .clk         (clk),
        .enable      (datapath_enable),
        .test_enable (scan_en),
        .gated_clk   (datapath_clk)
    );

    // ==========================================================================
    // Gather and scales
    // ==========================================================================

    // The requantizer takes x from the group gather and y a cycle later from
    // its own register, so no select sits in front of the multiplier.
    logic        [55:0] gather_group;
    logic signed [27:0] gather_y;
    logic signed [27:0] requant_sum;
    logic        [20:0] scale;

    always_comb begin
        gather_group = '0;
        for (int g = 0; g < GROUPS; g++) begin
            if (select_count[5:4] == 2'(g)) begin
                gather_group = gather_pair[56*g +: 56];
            end
        end
    end

    always_ff @(posedge datapath_clk) begin
        if (select_count[0]) begin
            requant_sum <= gather_group[27:0];
            gather_y    <= gather_group[55:28];
        end
        else begin
            requant_sum <= gather_y;
        end
    end

    always_ff @(posedge datapath_clk) begin
        scale <= scale_rd_data;
    end

    // ==========================================================================
    // Requantizer
    // ==========================================================================

    logic signed [36:0] requant_low;
    logic signed [36:0] requant_high;
    logic        [4:0]  requant_shift_1;
    logic signed [43:0] requant_product;
    logic        [4:0]  requant_shift_2;

    // Multiplier split by bytes
    always_ff @(posedge datapath_clk) begin
        requant_low     <= requant_sum * $signed({1'b0, scale[7:0]});
        requant_high    <= requant_sum * $signed({1'b0, scale[15:8]});
        requant_shift_1 <= scale[20:16];
    end

    always_ff @(posedge datapath_clk) begin
        requant_product <= 44'(requant_low) + (44'(requant_high) <<< 8);
        requant_shift_2 <= requant_shift_1;
    end

    // Shift with round to odd, saturate to 18 bits
    logic signed [43:0] requant_shifted;
    logic        [43:0] requant_dropped;
    logic               requant_sticky;
    logic signed [43:0] requant_odd;
    logic signed [17:0] requant_result;
    logic signed [17:0] requant_x;

    assign requant_shifted = requant_product >>> requant_shift_2;
    assign requant_dropped = ~({44{1'b1}} << requant_shift_2);
    assign requant_sticky  = |(requant_product & requant_dropped);
    assign requant_odd     = {requant_shifted[43:1], requant_shifted[0] | requant_sticky};

    always_comb begin
        if (requant_odd[43:17] == {27{requant_odd[43]}}) begin
            requant_result = requant_odd[17:0];
        end
        else if (requant_odd[43]) begin
            requant_result = 18'sh20000;
        end
        else begin
            requant_result = 18'sh1ffff;
        end
    end

    always_ff @(posedge datapath_clk) begin
        if (!stage_count[4][0]) begin
            requant_x <= requant_result;
        end
    end

    // ==========================================================================
    // Rotator operands
    // ==========================================================================

    // The first slot of a pair forms x*c - y*s (or sc*c - ss*s), the second
    // y*c + x*s (or ss*c + sc*s). The operands are loaded for the first slot
    // and swapped for the second.
    logic               operand_load;
    logic               operand_swap;
    logic signed [20:0] operand_1;
    logic signed [20:0] operand_2;
    logic signed [20:0] coefficient_cos;
    logic signed [20:0] coefficient_sin;

    assign operand_load = stage_valid[5] && !stage_count[5][0];
    assign operand_swap = stage_valid[5] && stage_count[5][0];

    always_ff @(posedge datapath_clk) begin
        if (operand_load && stage_advance[5]) begin
            operand_1 <= step_cos_rd_data;
            operand_2 <= step_sin_rd_data;
        end
        else if (operand_load) begin
            operand_1 <= 21'(requant_x);
            operand_2 <= 21'(requant_result);
        end
        else if (operand_swap) begin
            operand_1 <= operand_2;
            operand_2 <= operand_1;
        end
    end

    // Value rows rotate by cosine 1.0 and sine 0 with no table read
    always_ff @(posedge datapath_clk) begin
        if (operand_load) begin
            if (!stage_advance[5] && group_kind[operand_group][1]) begin
                coefficient_cos <= COS_ONE;
                coefficient_sin <= '0;
            end
            else begin
                coefficient_cos <= cos_rd_data;
                coefficient_sin <= sin_rd_data;
            end
        end
    end

    // ==========================================================================
    // Rotator
    // ==========================================================================

    // Each product splits the coefficient at bit 11, and the next stage sums
    // the four parts.
    logic signed [32:0] rotate_low_1;
    logic signed [30:0] rotate_high_1;
    logic signed [32:0] rotate_low_2;
    logic signed [30:0] rotate_high_2;
    logic               rotate_add;

    always_ff @(posedge datapath_clk) begin
        rotate_low_1  <= operand_1 * $signed({1'b0, coefficient_cos[10:0]});
        rotate_high_1 <= operand_1 * $signed(coefficient_cos[20:11]);
        rotate_low_2  <= operand_2 * $signed({1'b0, coefficient_sin[10:0]});
        rotate_high_2 <= operand_2 * $signed(coefficient_sin[20:11]);
        rotate_add    <= stage_count[6][0];
    end

    // A subtracted term is inverted part by part, so -(l + h) = ~l + ~h + 2.
    logic        [42:0] rotate_invert;
    logic signed [42:0] rotate_sum;

    assign rotate_invert = {43{!rotate_add}};

    always_ff @(posedge datapath_clk) begin
        rotate_sum <= 43'(rotate_low_1)
                    + (43'(rotate_high_1) <<< 11)
                    + (43'(rotate_low_2) ^ rotate_invert)
                    + ((43'(rotate_high_2) <<< 11) ^ rotate_invert)
                    + {41'd0, !rotate_add, 1'b0};
    end

    // ==========================================================================
    // Rounding and saturation
    // ==========================================================================

    logic signed [19:0] output_quotient;
    logic               output_increment;
    logic signed [20:0] output_rounded;
    logic        [7:0]  output_byte;

    assign output_quotient  = rotate_sum[42:23];
    assign output_increment = rotate_sum[22] && (rotate_sum[23] || |rotate_sum[21:0]);
    assign output_rounded   = 21'(output_quotient) + 21'(output_increment);

    always_comb begin
        if (output_rounded > 21'sd127) begin
            output_byte = 8'h7f;
        end
        else if (output_rounded < -21'sd128) begin
            output_byte = 8'h80;
        end
        else begin
            output_byte = output_rounded[7:0];
        end
    end

    logic signed [23:0] state_quotient;
    logic               state_increment;
    logic signed [24:0] state_rounded;
    logic        [20:0] state_result;

    assign state_quotient  = rotate_sum[42:19];
    assign state_increment = rotate_sum[18] && (rotate_sum[19] || |rotate_sum[17:0]);
    assign state_rounded   = 25'(state_quotient) + 25'(state_increment);

    always_comb begin
        if (state_rounded > 25'sd1048575) begin
            state_result = 21'h0fffff;
        end
        else if (state_rounded < -25'sd1048576) begin
            state_result = 21'h100000;
        end
        else begin
            state_result = state_rounded[20:0];
        end
    end

    // ==========================================================================
    // Word packer
    // ==========================================================================

    logic        round_slot;
    logic        round_second;
    logic [2:0]  round_pair;
    logic [63:0] word_a;
    logic [63:0] word_b;

    assign round_slot   = stage_valid[8] && !stage_advance[8];
    assign round_second = stage_count[8][0];
    assign round_pair   = stage_count[8][3:1];

    for (genvar byte_index = 0; byte_index < 8; byte_index++) begin : g_pack
        always_ff @(posedge datapath_clk) begin
            if (round_slot && !round_second && round_pair == byte_index) begin
                word_a[8*byte_index +: 8] <= output_byte;
            end
        end

        always_ff @(posedge datapath_clk) begin
            if (round_slot && round_second && round_pair == byte_index) begin
                word_b[8*byte_index +: 8] <= output_byte;
            end
        end
    end

    // ==========================================================================
    // Word writes
    // ==========================================================================

    logic       word_write;
    logic       write_second;
    logic [5:0] kv_offset_fields;
    logic [7:0] query_address;
    logic [6:0] kv_address;

    assign word_write = round_slot && round_pair == 3'd7;

    always_ff @(posedge clk) begin
        if (rst) begin
            q_wr_en  <= 1'b0;
            kv_wr_en <= 1'b0;
        end
        else begin
            q_wr_en  <= word_write && group_kind[write_group] == 2'd0;
            kv_wr_en <= word_write && group_kind[write_group] != 2'd0;
        end
    end

    // 512*value + 128*head + 64*B + 8*(i0/8) in 10 bits, where head bit 2
    // falls on the value bit.
    always_ff @(posedge clk) begin
        if (word_write) begin
            write_second     <= round_second;
            kv_offset_fields <= {group_kind[write_group][1] ^ group_head[write_group][2],
                                 group_head[write_group][1:0],
                                 group_first[write_group][5:3]};
        end
    end

    assign kv_wr_offset = {kv_offset_fields[5:3], write_second, kv_offset_fields[2:0], 3'd0};

    // Each layer fills its halves from address 0
    always_ff @(posedge clk) begin
        if (rst) begin
            query_address <= '0;
            kv_address    <= '0;
        end
        else if (start_delay[3] && pass_flags[0]) begin
            query_address <= '0;
            kv_address    <= '0;
        end
        else begin
            if (q_wr_en) begin
                query_address <= query_address + 8'd1;
            end
            if (kv_wr_en) begin
                kv_address <= kv_address + 7'd1;
            end
        end
    end

    assign q_wr_half  = pass_parity;
    assign q_wr_addr  = query_address;
    assign q_wr_data  = write_second ? word_b : word_a;
    assign kv_wr_half = pass_parity;
    assign kv_wr_addr = kv_address;
    assign kv_wr_data = q_wr_data;

    always_ff @(posedge clk) begin
        if (rst) begin
            layer_done <= 1'b0;
        end
        else begin
            layer_done <= stage_valid[9] && !stage_advance[9]
                       && stage_count[9] == 7'(PASS_LAST) && pass_flags[1];
        end
    end

    always_ff @(posedge clk) begin
        layer_done_parity <= pass_parity;
    end

    // ==========================================================================
    // State write-back
    // ==========================================================================

    // Reads use the odd edges of the advance and writes the even ones, so the
    // cosine is held one pair longer than the sine.
    logic [20:0] cos_next;

    always_ff @(posedge datapath_clk) begin
        if (stage_valid[8] && stage_advance[8]) begin
            if (stage_count[8][0]) begin
                sin_wr_data <= state_result;
            end
            else begin
                cos_next <= state_result;
            end
        end
    end

    always_ff @(posedge datapath_clk) begin
        if (stage_valid[9] && stage_advance[9] && stage_count[9][0]) begin
            cos_wr_data <= cos_next;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            cs_wr_en <= 1'b0;
        end
        else begin
            cs_wr_en <= stage_valid[9] && stage_advance[9] && stage_count[9][0];
        end
    end

    always_ff @(posedge clk) begin
        if (stage_valid[9] && stage_advance[9] && stage_count[9][0]) begin
            cs_wr_addr <= stage_count[9][6:1];
        end
    end

    // ==========================================================================
    // Assertions
    // ==========================================================================

    // Word A is written 10 edges and word B 11 edges after the group's last
    // pair select.
    word_a_latency : assert property (
        @(posedge clk) disable iff (rst)
        (q_wr_en || kv_wr_en) && !write_second
            |-> $past(select_valid && !select_advance && select_count[3:0] == 4'd14, 9)
    );

    word_b_latency : assert property (
        @(posedge clk) disable iff (rst)
        (q_wr_en || kv_wr_en) && write_second
            |-> $past(select_valid && !select_advance && select_count[3:0] == 4'd14, 10)
    );

endmodule
