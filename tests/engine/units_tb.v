// ============================================================================
// units_tb.v
// Reciprocal square root and multiplier checks
// ============================================================================

`timescale 1ns/1ps

module units_tb;

  reg         clk;
  reg         start;
  reg  [39:0] pivot;
  wire [15:0] mantissa;
  wire  [4:0] shift;

  reg  [15:0] multiplicand;
  reg  [15:0] multiplier;
  reg  [12:0] sample;
  wire [31:0] wide_sum;
  wire [31:0] wide_carry;
  wire [31:0] narrow_sum;
  wire [31:0] narrow_carry;

  integer     normal;
  integer     trial;
  integer     seed;
  integer     rsqrt_errors;
  integer     multiply_errors;
  reg  [63:0] square;
  reg  [63:0] above;
  reg  [31:0] product;
  reg  [31:0] wanted;

  fit_cholesky u_cholesky (
    .clk      (clk),
    .start    (start),
    .pivot    (pivot),
    .mantissa (mantissa),
    .shift    (shift)
  );

  fit_engine_multiply u_wide (
    .operand_a (multiplicand),
    .operand_b (multiplier),
    .sum       (wide_sum),
    .carry     (wide_carry)
  );

  fit_engine_multiply #(
    .A_BITS (16),
    .B_BITS (13)
  ) u_narrow (
    .operand_a (multiplicand),
    .operand_b (sample),
    .sum       (narrow_sum),
    .carry     (narrow_carry)
  );

  initial begin
    clk = 1'b0;
    forever #1 clk = ~clk;
  end

  initial begin
    rsqrt_errors    = 0;
    multiply_errors = 0;
    seed            = 11;
    start           = 1'b0;
    pivot           = 40'd0;

    // Every normalised pivot: M is the largest value up to 32767 with
    // M^2 N no greater than 2^46
    for (normal = 65536; normal < 262144; normal = normal + 1) begin
      @(negedge clk);
      pivot = normal << 14;
      start = 1'b1;
      @(negedge clk);
      start = 1'b0;
      repeat (15) @(negedge clk);
      square = mantissa * mantissa * normal;
      above  = (mantissa + 1) * (mantissa + 1) * normal;
      if (square > 64'd70368744177664 || (mantissa != 16'd32767 && above <= 64'd70368744177664) ||
          shift !== 5'd18) begin
        rsqrt_errors = rsqrt_errors + 1;
        if (rsqrt_errors <= 5) begin
          $display("rsqrt of %0d gives %0d shift %0d", normal, mantissa, shift);
        end
      end
    end

    // Random and corner operands of both multipliers
    for (trial = 0; trial < 2000000; trial = trial + 1) begin
      multiplicand = $random(seed);
      multiplier   = $random(seed);
      if (trial < 64) begin
        multiplicand = (trial[2:0] == 3'd0) ? 16'h8000 : (trial[2:0] == 3'd1) ? 16'h7FFF : (trial[2:0] == 3'd2) ? 16'hFFFF : 16'd0;
        multiplier   = (trial[5:3] == 3'd0) ? 16'h8000 : (trial[5:3] == 3'd1) ? 16'h7FFF : (trial[5:3] == 3'd2) ? 16'hFFFF : 16'd1;
      end
      sample = multiplier[12:0];
      #1;
      product = wide_sum + wide_carry;
      wanted  = $signed(multiplicand) * $signed(multiplier);
      if (product !== wanted) begin
        multiply_errors = multiply_errors + 1;
      end
      product = narrow_sum + narrow_carry;
      wanted  = $signed(multiplicand) * $signed(sample);
      if (product[28:0] !== wanted[28:0]) begin
        multiply_errors = multiply_errors + 1;
      end
    end

    $display("rsqrt errors %0d, multiply errors %0d", rsqrt_errors, multiply_errors);
    if (rsqrt_errors == 0 && multiply_errors == 0) begin
      $display("UNITS PASS");
    end else begin
      $display("UNITS FAIL");
    end
    $finish;
  end

endmodule
