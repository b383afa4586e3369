// ============================================================================
// fit_mac.v
// Multiply-accumulate lane with operand registers
// ============================================================================

module fit_mac (
  input  wire               clk,
  input  wire               load_a,
  input  wire        [15:0] select_a,
  input  wire               take_loop,
  input  wire        [15:0] loop_operand,
  input  wire               load_b,
  input  wire        [15:0] select_b,
  input  wire         [2:0] mode,
  input  wire        [39:0] init,
  output reg  signed [31:0] product,
  output reg  signed [39:0] accumulator,
  output reg         [39:0] init_held
);

  // Accumulator modes, taken with the operand selects and applied three
  // cycles later
  localparam MODE_NONE      = 3'd0;
  localparam MODE_INIT_SUB  = 3'd1;
  localparam MODE_SUB       = 3'd2;
  localparam MODE_INIT_ADD  = 3'd3;
  localparam MODE_INIT_ONLY = 3'd4;

  reg        [15:0] operand_a;
  reg        [15:0] operand_b;
  reg        [31:0] partial_sum;
  reg        [31:0] partial_carry;
  reg         [2:0] mode_operand;
  reg         [2:0] mode_first;
  reg         [2:0] mode_second;

  wire       [31:0] tree_sum;
  wire       [31:0] tree_carry;

  // ==========================================================================
  // Operand stage
  // ==========================================================================

  // The substitution loop's operand comes straight from its stage
  always @(posedge clk) begin
    if (load_a) begin
      operand_a <= take_loop ? loop_operand : select_a;
    end
    if (load_b) begin
      operand_b <= select_b;
    end
    mode_operand <= mode;
  end

  // ==========================================================================
  // Multiply: partial products reduced to two rows, then carry-propagate add
  // ==========================================================================

  fit_engine_multiply u_multiply (
    .operand_a (operand_a),
    .operand_b (operand_b),
    .sum       (tree_sum),
    .carry     (tree_carry)
  );

  always @(posedge clk) begin
    partial_sum   <= tree_sum;
    partial_carry <= tree_carry;
    mode_first    <= mode_operand;
  end

  always @(posedge clk) begin
    product     <= partial_sum + partial_carry;
    mode_second <= mode_first;
  end

  // ==========================================================================
  // Accumulate
  // ==========================================================================

  // The initial value is taken a cycle before it is used
  always @(posedge clk) begin
    init_held <= init;
  end

  wire        subtract     = (mode_second == MODE_INIT_SUB) || (mode_second == MODE_SUB);
  wire [39:0] base         = (mode_second == MODE_SUB) ? accumulator : init_held;
  wire [39:0] product_wide = (mode_second == MODE_INIT_ONLY) ? 40'd0 : {{8{product[31]}}, product};
  wire [39:0] addend       = subtract ? ~product_wide : product_wide;
  wire [39:0] total;
  wire        total_carry;

  fit_engine_add #(
    .WIDTH (40),
    .BLOCK (8),
    .FIRST (4)
  ) u_add (
    .x         (base),
    .y         (addend),
    .carry_in  (subtract),
    .sum       (total),
    .carry_out (total_carry)
  );

  always @(posedge clk) begin
    if (mode_second != MODE_NONE) begin
      accumulator <= total;
    end
  end

endmodule
