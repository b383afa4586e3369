// ============================================================================
// fit_mac.v
// Multiply-accumulate lane with operand registers
// ============================================================================

module fit_mac (
  input  wire               clk,
  input  wire               load_a,
  input  wire        [15:0] select_a,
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

  // Carry-select sum with carry in, blocks of eight bits
  function [39:0] select_add;
    input [39:0] x;
    input [39:0] y;
    input        carry;
    reg   [39:0] sum_zero;
    reg   [39:0] sum_one;
    reg    [8:0] block_zero;
    reg    [8:0] block_one;
    reg    [4:0] generate_carry;
    reg    [4:0] pass_carry;
    reg    [4:0] carry_in;
    integer      block;
    integer      span;
    begin
      for (block = 0; block < 5; block = block + 1) begin
        block_zero               = {1'b0, x[8 * block +: 8]} + {1'b0, y[8 * block +: 8]};
        block_one                = {1'b0, x[8 * block +: 8]} + {1'b0, y[8 * block +: 8]} + 9'd1;
        sum_zero[8 * block +: 8] = block_zero[7:0];
        sum_one[8 * block +: 8]  = block_one[7:0];
        generate_carry[block]    = block_zero[8];
        pass_carry[block]        = block_one[8];
      end
      generate_carry[0] = carry ? pass_carry[0] : generate_carry[0];

      // Carry out of blocks 0 to k
      for (span = 1; span < 5; span = span * 2) begin
        for (block = 4; block >= span; block = block - 1) begin
          generate_carry[block] = generate_carry[block] | (pass_carry[block] & generate_carry[block - span]);
          pass_carry[block]     = pass_carry[block] & pass_carry[block - span];
        end
      end

      carry_in = {generate_carry[3:0], carry};
      for (block = 0; block < 5; block = block + 1) begin
        select_add[8 * block +: 8] = carry_in[block] ? sum_one[8 * block +: 8] : sum_zero[8 * block +: 8];
      end
    end
  endfunction

  // ==========================================================================
  // Operand stage
  // ==========================================================================

  always @(posedge clk) begin
    if (load_a) begin
      operand_a <= select_a;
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

  wire        subtract = (mode_second == MODE_INIT_SUB) || (mode_second == MODE_SUB);
  wire [39:0] base     = (mode_second == MODE_SUB) ? accumulator : init_held;
  wire [39:0] product_wide = (mode_second == MODE_INIT_ONLY) ? 40'd0 : {{8{product[31]}}, product};
  wire [39:0] addend   = subtract ? ~product_wide : product_wide;

  always @(posedge clk) begin
    if (mode_second != MODE_NONE) begin
      accumulator <= select_add(base, addend, subtract);
    end
  end

endmodule
