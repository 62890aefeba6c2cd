// ============================================================================
// qkv_tb_pkg.sv
// Testbench constants, generators and reference arithmetic
// ============================================================================

package qkv_tb_pkg;

  // --------------------------------------------------------------------------
  // Case limits
  // --------------------------------------------------------------------------
  localparam int MAX_PASSES   = 128;
  localparam int MAX_HEADER   = 3 * MAX_PASSES;
  localparam int MAX_VECTORS  = 32;
  localparam int MAX_LAYERS   = 64;
  localparam int MAX_Q_WORDS  = 8192;
  localparam int MAX_KV_WORDS = 8192;
  localparam int MAX_VERSIONS = 64;
  localparam int COLUMNS      = 2048;
  localparam int ACT_BEATS    = 128;

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------
  localparam logic [11:0] REG_ID         = 12'h000;
  localparam logic [11:0] REG_CONTROL    = 12'h004;
  localparam logic [11:0] REG_STATUS     = 12'h008;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h00C;
  localparam logic [11:0] REG_POSITION   = 12'h010;
  localparam logic [11:0] REG_KV_ATTR    = 12'h014;
  localparam logic [11:0] TAB_STATE_COS  = 12'h400;
  localparam logic [11:0] TAB_STATE_SIN  = 12'h500;
  localparam logic [11:0] TAB_STEP_COS   = 12'h600;
  localparam logic [11:0] TAB_STEP_SIN   = 12'h700;
  localparam logic [11:0] TAB_PAGE       = 12'h800;

  localparam logic [31:0] KV_ATTR_RESET  = 32'h000E_0003;

  localparam int STATUS_FRAME_ERR   = 0;
  localparam int STATUS_AXI_ERR     = 1;
  localparam int STATUS_STATE_VALID = 2;
  localparam int STATUS_CORE_RESET  = 3;
  localparam int STATUS_KEY_ERR     = 4;
  localparam int STATUS_UNFRAMED    = 5;

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_DECERR = 2'b11;

  // --------------------------------------------------------------------------
  // Drain write timing after a pass boundary
  // --------------------------------------------------------------------------
  localparam int WORD_A_EDGE  = 30;
  localparam int GROUP_STRIDE = 16;

  // --------------------------------------------------------------------------
  // First query word and first KV write after a pass boundary
  // --------------------------------------------------------------------------
  localparam int FIRST_OUTPUT_EDGE = 34;

  // --------------------------------------------------------------------------
  // Generators
  // --------------------------------------------------------------------------
  function automatic logic [31:0] xorshift32(input logic [31:0] x);
    logic [31:0] y;
    y = x;
    y = y ^ (y << 13);
    y = y ^ (y >> 17);
    y = y ^ (y << 5);
    return y;
  endfunction

  // --------------------------------------------------------------------------
  // Position advance arithmetic
  // --------------------------------------------------------------------------
  function automatic logic signed [20:0] round_state(input logic signed [47:0] value);
    logic signed [47:0] quotient;
    logic        [18:0] remainder;
    quotient  = value >>> 19;
    remainder = value[18:0];
    if (remainder > 19'h40000 || (remainder == 19'h40000 && quotient[0]))
      quotient = quotient + 1;
    if (quotient > 48'sd1048575)
      return 21'sd1048575;
    if (quotient < -48'sd1048576)
      return -21'sd1048576;
    return quotient[20:0];
  endfunction

  function automatic logic signed [20:0] advance_cos(input logic signed [20:0] c,
                                                     input logic signed [20:0] s,
                                                     input logic signed [20:0] step_c,
                                                     input logic signed [20:0] step_s);
    logic signed [47:0] sum;
    sum = 48'(c) * 48'(step_c) - 48'(s) * 48'(step_s);
    return round_state(sum);
  endfunction

  function automatic logic signed [20:0] advance_sin(input logic signed [20:0] c,
                                                     input logic signed [20:0] s,
                                                     input logic signed [20:0] step_c,
                                                     input logic signed [20:0] step_s);
    logic signed [47:0] sum;
    sum = 48'(s) * 48'(step_c) + 48'(c) * 48'(step_s);
    return round_state(sum);
  endfunction

endpackage
