// ============================================================================
// fit_mac.v
// Multiply-accumulate lane, two-stage multiply
// ============================================================================

module fit_mac (
  input  wire               clk,
  input  wire        [15:0] operand_a,
  input  wire        [15:0] operand_b,
  input  wire         [2:0] mode,
  input  wire        [39:0] init,
  output reg  signed [31:0] product,
  output reg  signed [39:0] accumulator
);

  // Accumulator modes, taken with the operands and applied two cycles later
  localparam MODE_NONE      = 3'd0;
  localparam MODE_INIT_SUB  = 3'd1;
  localparam MODE_SUB       = 3'd2;
  localparam MODE_INIT_ADD  = 3'd3;
  localparam MODE_INIT_ONLY = 3'd4;

  reg signed [23:0] partial_low;
  reg signed [23:0] partial_high;
  reg         [2:0] mode_first;
  reg         [2:0] mode_second;

  wire signed [15:0] signed_a;
  wire signed  [8:0] low_byte;
  wire signed  [7:0] high_byte;
  wire signed [39:0] product_wide;
  wire signed [39:0] init_value;

  assign signed_a     = operand_a;
  assign low_byte     = {1'b0, operand_b[7:0]};
  assign high_byte    = operand_b[15:8];
  assign product_wide = {{8{product[31]}}, product};
  assign init_value   = init;

  // Stage 1: two 16x8 partial products
  always @(posedge clk) begin
    partial_low  <= signed_a * low_byte;
    partial_high <= signed_a * high_byte;
    mode_first   <= mode;
  end

  // Stage 2: sum of the partial products
  always @(posedge clk) begin
    product     <= {{8{partial_high[23]}}, partial_high} * 256 + {{8{partial_low[23]}}, partial_low};
    mode_second <= mode_first;
  end

  // Accumulate
  always @(posedge clk) begin
    case (mode_second)
      MODE_INIT_SUB:  accumulator <= init_value - product_wide;
      MODE_SUB:       accumulator <= accumulator - product_wide;
      MODE_INIT_ADD:  accumulator <= init_value + product_wide;
      MODE_INIT_ONLY: accumulator <= init_value;
      default:        accumulator <= accumulator;
    endcase
  end

endmodule
