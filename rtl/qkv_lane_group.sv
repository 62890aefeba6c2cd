// =============================================================================
// qkv_lane_group.sv
// Sixteen MAC lanes with their copies and pair gather
// =============================================================================

module qkv_lane_group (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // Distribution root
  input  logic [127:0] root_weight,
  input  logic [7:0]   root_act,
  input  logic         root_valid,
  input  logic         root_first,
  input  logic         root_last,

  // Pair gather
  input  logic [2:0]   pair_sel,
  output logic [55:0]  gather_pair
);

  // ---------------------------------------------------------------------------
  // Group copies
  // ---------------------------------------------------------------------------

  logic [127:0] weight_group;
  logic [7:0]   act_byte_group;
  logic         valid_group;
  logic         first_group;
  logic         last_group;

  always_ff @(posedge clk) begin
    weight_group   <= root_weight;
    act_byte_group <= root_act;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_group <= 1'b0;
      first_group <= 1'b0;
      last_group  <= 1'b0;
    end
    else begin
      valid_group <= root_valid;
      first_group <= root_first;
      last_group  <= root_last;
    end
  end

  // ---------------------------------------------------------------------------
  // Shadow clock gate
  // ---------------------------------------------------------------------------

  // The last-column bit is delayed to the product stage, so the gate opens
  // for exactly the edge that loads the accumulator with the last product.
  logic last_lane_stage;
  logic last_product_stage;
  logic shadow_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      last_lane_stage    <= 1'b0;
      last_product_stage <= 1'b0;
    end
    else begin
      last_lane_stage    <= last_group;
      last_product_stage <= last_lane_stage;
    end
  end

  qkv_clock_gate u_shadow_gate (
    .clk         (clk),
    .enable      (last_product_stage),
    .test_enable (scan_en),
    .gated_clk   (shadow_clk)
  );

  // ---------------------------------------------------------------------------
  // Lanes
  // ---------------------------------------------------------------------------

  logic [27:0] shadow [16];

  for (genvar lane = 0; lane < 16; lane++) begin : g_lane
    qkv_mac_lane u_lane (
      .clk            (clk),
      .shadow_clk     (shadow_clk),
      .weight_group   (weight_group[8*lane +: 8]),
      .act_byte_group (act_byte_group),
      .valid_group    (valid_group),
      .first_group    (first_group),
      .shadow         (shadow[lane])
    );
  end

  // ---------------------------------------------------------------------------
  // Pair gather
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    gather_pair <= {shadow[{pair_sel, 1'b1}], shadow[{pair_sel, 1'b0}]};
  end

endmodule
