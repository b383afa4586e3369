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
  output reg  signed [15:0] result,
  output wire signed [15:0] result_next,
  output wire        [15:0] loop_operand
);

  wire signed [15:0] difference_next;
  wire signed [31:0] shifted;
  wire               shifted_over;
  wire               shifted_under;

  // Accumulator units to 16 bits, saturated
  function [15:0] round_sum;
    input [39:0] total;
    begin
      if (!total[39] && (|total[38:27])) begin
        round_sum = 16'h7FFF;
      end else if (total[39] && !(&total[38:27])) begin
        round_sum = 16'h8000;
      end else begin
        round_sum = total[27:12];
      end
    end
  endfunction

  // Subtract the newest term from the low word. The term is 32 bits, so
  // the high byte is the partial sum's own, one more or one less, and the
  // term's sign does not spread over the top of the adder.
  wire [31:0] low_sum;
  wire        low_carry;
  wire  [7:0] high       = partial[39:32];
  wire  [7:0] high_more  = high + 8'd1;
  wire  [7:0] high_less  = high - 8'd1;

  fit_engine_add #(
    .WIDTH (32),
    .BLOCK (8),
    .FIRST (4),
    .INNER (4)
  ) u_subtract (
    .x         (partial[31:0]),
    .y         (~newest),
    .carry_in  (1'b1),
    .sum       (low_sum),
    .carry_out (low_carry)
  );

  // High byte and saturation, decided for each of the three bytes beside
  // the adder. The own byte stands when the carry and the term's sign differ.
  wire        keep_high   = (low_carry != newest[31]);
  wire        low_any     = |low_sum[31:27];
  wire        low_all     = &low_sum[31:27];
  wire  [2:0] byte_sign   = {high_less[7], high_more[7], high[7]};
  wire  [2:0] byte_any    = {|high_less[6:0], |high_more[6:0], |high[6:0]};
  wire  [2:0] byte_all    = {&high_less[6:0], &high_more[6:0], &high[6:0]};
  wire  [2:0] over_byte   = ~byte_sign & (byte_any | {3{low_any}});
  wire  [2:0] under_byte  = byte_sign & ~(byte_all & {3{low_all}});
  wire        sum_over    = keep_high ? over_byte[0] : low_carry ? over_byte[1] : over_byte[2];
  wire        sum_under   = keep_high ? under_byte[0] : low_carry ? under_byte[1] : under_byte[2];
  wire [15:0] sum_rounded = sum_over  ? 16'h7FFF :
                            sum_under ? 16'h8000 :
                                        low_sum[27:12];

  // Round to 16 bits. The sum alone is taken when there is no term, from the
  // lane's initial value register for a first loop row, one cycle before the
  // accumulator holds it.
  wire [15:0] alone_rounded = partial_from_init ? round_sum(partial_init) : round_sum(partial);

  assign difference_next = subtract_product ? sum_rounded : alone_rounded;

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

  // Lane 0's next operand from the loop, by stage
  assign loop_operand = subtract_enable ? difference_next : result_next;

endmodule
