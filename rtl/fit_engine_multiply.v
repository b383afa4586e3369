// ============================================================================
// fit_engine_multiply.v
// Signed 16x16 partial products in carry-save form
// ============================================================================

module fit_engine_multiply (
  input  wire [15:0] operand_a,
  input  wire [15:0] operand_b,
  output wire [31:0] sum,
  output wire [31:0] carry
);

  // Baugh-Wooley rows: the terms with the sign of one operand are inverted
  // and the constant 2^16 + 2^31 rides in the free top bits of row 0.
  wire [31:0] row [0:15];

  genvar index;
  generate
    for (index = 0; index < 15; index = index + 1) begin : g_row
      wire [15:0] terms = {~(operand_a[15] & operand_b[index]), operand_a[14:0] & {15{operand_b[index]}}};
      if (index == 0) begin : g_first
        assign row[index] = {1'b1, 14'd0, 1'b1, terms};
      end else begin : g_other
        assign row[index] = {16'd0, terms} << index;
      end
    end
  endgenerate

  assign row[15] = {1'b0, operand_a[15] & operand_b[15], ~(operand_a[14:0] & {15{operand_b[15]}}), 15'd0};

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

  // Level 1: 16 rows to 11
  wire [31:0] s1_0 = add_sum(row[0], row[1], row[2]);
  wire [31:0] c1_0 = add_carry(row[0], row[1], row[2]);
  wire [31:0] s1_1 = add_sum(row[3], row[4], row[5]);
  wire [31:0] c1_1 = add_carry(row[3], row[4], row[5]);
  wire [31:0] s1_2 = add_sum(row[6], row[7], row[8]);
  wire [31:0] c1_2 = add_carry(row[6], row[7], row[8]);
  wire [31:0] s1_3 = add_sum(row[9], row[10], row[11]);
  wire [31:0] c1_3 = add_carry(row[9], row[10], row[11]);
  wire [31:0] s1_4 = add_sum(row[12], row[13], row[14]);
  wire [31:0] c1_4 = add_carry(row[12], row[13], row[14]);

  // Level 2: 11 rows to 8
  wire [31:0] s2_0 = add_sum(s1_0, c1_0, s1_1);
  wire [31:0] c2_0 = add_carry(s1_0, c1_0, s1_1);
  wire [31:0] s2_1 = add_sum(c1_1, s1_2, c1_2);
  wire [31:0] c2_1 = add_carry(c1_1, s1_2, c1_2);
  wire [31:0] s2_2 = add_sum(s1_3, c1_3, s1_4);
  wire [31:0] c2_2 = add_carry(s1_3, c1_3, s1_4);

  // Level 3: 8 rows to 6
  wire [31:0] s3_0 = add_sum(s2_0, c2_0, s2_1);
  wire [31:0] c3_0 = add_carry(s2_0, c2_0, s2_1);
  wire [31:0] s3_1 = add_sum(c2_1, s2_2, c2_2);
  wire [31:0] c3_1 = add_carry(c2_1, s2_2, c2_2);

  // Level 4: 6 rows to 4
  wire [31:0] s4_0 = add_sum(s3_0, c3_0, s3_1);
  wire [31:0] c4_0 = add_carry(s3_0, c3_0, s3_1);
  wire [31:0] s4_1 = add_sum(c3_1, c1_4, row[15]);
  wire [31:0] c4_1 = add_carry(c3_1, c1_4, row[15]);

  // Levels 5 and 6: 4 rows to 2
  wire [31:0] s5_0 = add_sum(s4_0, c4_0, s4_1);
  wire [31:0] c5_0 = add_carry(s4_0, c4_0, s4_1);

  assign sum   = add_sum(s5_0, c5_0, c4_1);
  assign carry = add_carry(s5_0, c5_0, c4_1);

endmodule
