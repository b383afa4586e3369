// ============================================================================
// fit_engine_multiply.v
// Signed Booth partial products in carry-save form
// ============================================================================

module fit_engine_multiply #(
  parameter A_BITS = 16,
  parameter B_BITS = 16
) (
  input  wire [A_BITS-1:0] operand_a,
  input  wire [B_BITS-1:0] operand_b,
  output wire       [31:0] sum,
  output wire       [31:0] carry
);

  localparam DIGITS = (B_BITS + 1) / 2;

  // Each radix-4 row is A + 1 bits in two's complement. Its sign bit is
  // inverted and the rows' sign weights are paid by one constant row, so
  // no row needs sign extension.
  function [31:0] sign_constant;
    input integer width;
    input integer digits;
    integer digit;
    begin
      sign_constant = 32'd0;
      for (digit = 0; digit < digits; digit = digit + 1) begin
        sign_constant = sign_constant - (32'd1 << (width + 2 * digit));
      end
    end
  endfunction

  localparam [31:0] CONSTANT = sign_constant(A_BITS, DIGITS);

  wire [17:0] digits_b = {{(17 - B_BITS){operand_b[B_BITS-1]}}, operand_b, 1'b0};
  wire [A_BITS:0] once  = {operand_a[A_BITS-1], operand_a};
  wire [A_BITS:0] twice = {operand_a, 1'b0};
  wire [31:0] row [0:8];
  wire  [8:0] negative;

  assign negative[8] = 1'b0;

  genvar index;
  generate
    for (index = 0; index < 8; index = index + 1) begin : g_row
      if (index < DIGITS) begin : g_digit
        wire [2:0]      triple   = digits_b[2 * index +: 3];
        wire            pick_one = triple[1] ^ triple[0];
        wire            pick_two = (triple[2] & ~triple[1] & ~triple[0]) | (~triple[2] & triple[1] & triple[0]);
        wire [A_BITS:0] chosen   = ({(A_BITS + 1){pick_one}} & once) | ({(A_BITS + 1){pick_two}} & twice);
        wire [A_BITS:0] signed_row = chosen ^ {(A_BITS + 1){triple[2]}};
        wire [31:0]     pattern  = {{(31 - A_BITS){1'b0}}, ~signed_row[A_BITS], signed_row[A_BITS-1:0]};
        assign negative[index] = triple[2];
        if (index == 0) begin : g_first
          assign row[index] = pattern;
        end else begin : g_next
          assign row[index] = (pattern << (2 * index)) | ({31'd0, negative[index - 1]} << (2 * index - 2));
        end
      end else begin : g_empty
        assign negative[index] = 1'b0;
        assign row[index]      = 32'd0;
      end
    end
  endgenerate

  // The +1 of the last negated row sits below the constant's lowest bit
  assign row[8] = CONSTANT | ({31'd0, negative[DIGITS - 1]} << (2 * DIGITS - 2));

  function [31:0] add_sum;
    input [31:0] x;
    input [31:0] y;
    input [31:0] z;
    begin
      add_sum = x ^ y ^ z;
    end
  endfunction

  function [31:0] add_carry;
    input [31:0] x;
    input [31:0] y;
    input [31:0] z;
    begin
      add_carry = ((x & y) | (x & z) | (y & z)) << 1;
    end
  endfunction

  // Level 1: 9 rows to 6
  wire [31:0] s1_0 = add_sum(row[0], row[1], row[2]);
  wire [31:0] c1_0 = add_carry(row[0], row[1], row[2]);
  wire [31:0] s1_1 = add_sum(row[3], row[4], row[5]);
  wire [31:0] c1_1 = add_carry(row[3], row[4], row[5]);
  wire [31:0] s1_2 = add_sum(row[6], row[7], row[8]);
  wire [31:0] c1_2 = add_carry(row[6], row[7], row[8]);

  // Level 2: 6 rows to 4
  wire [31:0] s2_0 = add_sum(s1_0, c1_0, s1_1);
  wire [31:0] c2_0 = add_carry(s1_0, c1_0, s1_1);
  wire [31:0] s2_1 = add_sum(c1_1, s1_2, c1_2);
  wire [31:0] c2_1 = add_carry(c1_1, s1_2, c1_2);

  // Levels 3 and 4: 4 rows to 2
  wire [31:0] s3_0 = add_sum(s2_0, c2_0, s2_1);
  wire [31:0] c3_0 = add_carry(s2_0, c2_0, s2_1);

  assign sum   = add_sum(s3_0, c3_0, c2_1);
  assign carry = add_carry(s3_0, c3_0, c2_1);

endmodule
