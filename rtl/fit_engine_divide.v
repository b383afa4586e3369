// ============================================================================
// fit_engine_divide.v
// Radix-4 divider for the interpolation step
// ============================================================================

module fit_engine_divide (
  input  wire        clk,
  input  wire        start,
  input  wire [14:0] feasible,
  input  wire [15:0] solution,
  output wire [15:0] quotient
);

  reg  [18:0] remainder;
  reg  [16:0] divisor;
  reg  [15:0] digits;
  reg   [1:0] special;

  wire [18:0] shifted;
  wire [18:0] once;
  wire [18:0] twice;
  wire [18:0] thrice;
  wire  [1:0] digit;
  wire [18:0] remainder_next;
  wire [15:0] numerator;
  wire [16:0] denominator;
  wire        denominator_carry;

  // alpha = x 2^15 / (x - z), numerator x and denominator x - z
  assign numerator = {1'b0, feasible};

  fit_engine_add #(
    .WIDTH (17),
    .BLOCK (6),
    .FIRST (5)
  ) u_denominator (
    .x         ({2'b00, feasible}),
    .y         (~{solution[15], solution}),
    .carry_in  (1'b1),
    .sum       (denominator),
    .carry_out (denominator_carry)
  );

  // Trial multiples of the divisor
  assign shifted = {remainder[16:0], 2'b00};
  assign once    = {2'b00, divisor};
  assign twice   = {1'b0, divisor, 1'b0};
  assign thrice  = once + twice;

  assign digit = (shifted >= thrice) ? 2'd3 :
                 (shifted >= twice)  ? 2'd2 :
                 (shifted >= once)   ? 2'd1 :
                                       2'd0;

  assign remainder_next = (digit == 2'd3) ? shifted - thrice :
                          (digit == 2'd2) ? shifted - twice :
                          (digit == 2'd1) ? shifted - once :
                                            shifted;

  // Special results: zero numerator and a numerator not below the divisor.
  // The 17-bit denominator is at most x exactly when 0 <= z <= x, which is
  // tested on z itself to keep the subtraction off this path.
  always @(posedge clk) begin
    if (start) begin
      remainder <= {3'd0, numerator};
      divisor   <= denominator;
      digits    <= 16'd0;
      if (numerator == 16'd0) begin
        special <= 2'd1;
      end else if (!solution[15] && solution[14:0] <= feasible) begin
        special <= 2'd2;
      end else begin
        special <= 2'd0;
      end
    end else begin
      remainder <= remainder_next;
      digits    <= {digits[13:0], digit};
    end
  end

  assign quotient = (special == 2'd1) ? 16'd0 :
                    (special == 2'd2) ? 16'h7FFF :
                                        {1'b0, digits[15:1]};

endmodule
