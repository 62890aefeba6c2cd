// =============================================================================
// qkv_mac_lane.sv
// One output row: product, accumulator and shadow
// =============================================================================

module qkv_mac_lane (
  input  logic        clk,
  input  logic        shadow_clk,
  input  logic [7:0]  weight_group,
  input  logic [7:0]  act_byte_group,
  input  logic        valid_group,
  input  logic        first_group,
  output logic [27:0] shadow
);

  // ---------------------------------------------------------------------------
  // Lane copies
  // ---------------------------------------------------------------------------

  logic [7:0] weight_lane;
  logic [7:0] act_byte_lane;
  logic       valid_lane;
  logic       first_lane;

  always_ff @(posedge clk) begin
    weight_lane   <= weight_group;
    act_byte_lane <= act_byte_group;
    valid_lane    <= valid_group;
    first_lane    <= first_group;
  end

  // ---------------------------------------------------------------------------
  // Product
  // ---------------------------------------------------------------------------

  logic signed [15:0] product;
  logic               valid_product;
  logic               first_product;

  always_ff @(posedge clk) begin
    if (valid_lane) begin
      product <= $signed(weight_lane) * $signed(act_byte_lane);
    end
  end

  // The control bits wait one register so that they meet their own product.
  always_ff @(posedge clk) begin
    valid_product <= valid_lane;
    first_product <= first_lane;
  end

  // ---------------------------------------------------------------------------
  // Accumulator and shadow
  // ---------------------------------------------------------------------------

  logic signed [27:0] accumulator;
  logic signed [27:0] sum;

  // The first column loads the product behind the adder, so the select is
  // off the carry path.
  assign sum = accumulator + 28'(product);

  always_ff @(posedge clk) begin
    if (valid_product) begin
      accumulator <= first_product ? 28'(product) : sum;
    end
  end

  // The shadow clock runs only on the last column of a pass.
  always_ff @(posedge shadow_clk) begin
    shadow <= sum;
  end

endmodule
