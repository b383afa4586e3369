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

  reg        [31:0] partial_sum;
  reg        [31:0] partial_carry;
  reg         [2:0] mode_first;
  reg         [2:0] mode_second;

  wire       [31:0] tree_sum;
  wire       [31:0] tree_carry;
  wire signed [39:0] product_wide;
  wire signed [39:0] init_value;

  assign product_wide = {{8{product[31]}}, product};
  assign init_value   = init;

  // Stage 1: partial products reduced to two rows
  fit_engine_multiply u_multiply (
    .operand_a (operand_a),
    .operand_b (operand_b),
    .sum       (tree_sum),
    .carry     (tree_carry)
  );

  always @(posedge clk) begin
    partial_sum   <= tree_sum;
    partial_carry <= tree_carry;
    mode_first    <= mode;
  end

  // Stage 2: carry-propagate add
  always @(posedge clk) begin
    product     <= partial_sum + partial_carry;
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
