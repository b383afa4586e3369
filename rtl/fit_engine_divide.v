// ============================================================================
// fit_engine_divide.v
// Radix-4 divider for the interpolation step
// ============================================================================

module fit_engine_divide (
  input  wire        clk,
  input  wire        start,
  input  wire [15:0] numerator,
  input  wire [16:0] denominator,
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

  // Special results: zero numerator and a numerator not below the divisor
  always @(posedge clk) begin
    if (start) begin
      remainder <= {3'd0, numerator};
      divisor   <= denominator;
      digits    <= 16'd0;
      if (numerator == 16'd0) begin
        special <= 2'd1;
      end else if ({1'b0, numerator} >= denominator) begin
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
