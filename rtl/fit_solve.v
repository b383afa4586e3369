// ============================================================================
// fit_solve.v
// Substitution loop subtract and result stages
// ============================================================================

module fit_solve (
  input  wire               clk,
  input  wire               subtract_enable,
  input  wire               subtract_product,
  input  wire               partial_from_init,
  input  wire signed [39:0] partial,
  input  wire signed [39:0] partial_init,
  input  wire signed [31:0] newest,
  input  wire               result_enable,
  input  wire signed [31:0] scaled,
  input  wire         [4:0] shift,
  output reg  signed [15:0] difference,
  output wire signed [15:0] difference_next,
  output reg  signed [15:0] result,
  output wire signed [15:0] result_next
);

  wire signed [39:0] partial_value;
  wire signed [39:0] newest_wide;
  wire signed [39:0] remainder;
  wire signed [27:0] remainder_high;
  wire signed [31:0] shifted;
  wire               remainder_over;
  wire               remainder_under;
  wire               shifted_over;
  wire               shifted_under;

  // Subtract the newest term and round to 16 bits. A first loop row has no
  // term, and its sum is taken from the lane's initial value register one
  // cycle before the accumulator holds it.
  assign partial_value   = partial_from_init ? partial_init : partial;
  assign newest_wide     = subtract_product ? {{8{newest[31]}}, newest} : 40'sd0;
  assign remainder       = partial_value - newest_wide;
  assign remainder_high  = remainder[39:12];
  assign remainder_over  = ~remainder_high[27] & (|remainder_high[26:15]);
  assign remainder_under = remainder_high[27] & ~(&remainder_high[26:15]);

  assign difference_next = remainder_over  ? 16'sh7FFF :
                           remainder_under ? -16'sh8000 :
                                             remainder_high[15:0];

  always @(posedge clk) begin
    if (subtract_enable) begin
      difference <= difference_next;
    end
  end

  // Reciprocal scale, floor and saturate
  assign shifted       = scaled >>> shift;
  assign shifted_over  = ~shifted[31] & (|shifted[30:15]);
  assign shifted_under = shifted[31] & ~(&shifted[30:15]);

  assign result_next = shifted_over  ? 16'sh7FFF :
                       shifted_under ? 16'sh8000 :
                                       shifted[15:0];

  always @(posedge clk) begin
    if (result_enable) begin
      result <= result_next;
    end
  end

endmodule
