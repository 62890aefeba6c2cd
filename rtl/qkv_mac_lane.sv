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
  logic               valid_product_low;
  logic               valid_product_high;
  logic               first_product_low;
  logic               first_product_high;

  always_ff @(posedge clk) begin
    if (valid_lane) begin
      product <= $signed(weight_lane) * $signed(act_byte_lane);
    end
  end

  // The control bits wait one register so that they meet their own product.
  // Each is kept twice, one copy for each half of the accumulator, so that no
  // copy drives more than 48 sinks.
  always_ff @(posedge clk) begin
    valid_product_low  <= valid_lane;
    valid_product_high <= valid_lane;
    first_product_low  <= first_lane;
    first_product_high <= first_lane;
  end

  // ---------------------------------------------------------------------------
  // Accumulator and shadow
  // ---------------------------------------------------------------------------

  logic signed [27:0] accumulator;
  logic signed [27:0] product_wide;
  logic signed [27:0] sum;

  // The first column loads the product behind the adder, so the select is
  // off the carry path.
  assign product_wide = 28'(product);
  assign sum = accumulator + product_wide;

  always_ff @(posedge clk) begin
    if (valid_product_low) begin
      accumulator[13:0] <= first_product_low ? product_wide[13:0] : sum[13:0];
    end
  end

  always_ff @(posedge clk) begin
    if (valid_product_high) begin
      accumulator[27:14] <= first_product_high ? product_wide[27:14] : sum[27:14];
    end
  end

  // The shadow clock runs only on the last column of a pass.
  always_ff @(posedge shadow_clk) begin
    shadow <= sum;
  end

endmodule
