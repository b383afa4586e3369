// ============================================================================
// fit_cholesky.v
// Pivot clamp and radix-4 reciprocal square root
// ============================================================================

module fit_cholesky (
  input  wire               clk,
  input  wire               start,
  input  wire signed [39:0] pivot,
  output reg         [15:0] mantissa,
  output wire         [4:0] shift
);

  reg        [17:0] normal;
  reg         [3:0] exponent;
  reg        [37:0] remainder;
  reg        [37:0] base_once;
  reg        [37:0] base_thrice;
  reg        [20:0] carried;
  reg        [22:0] carried_thrice;
  reg        [18:0] minus_once;
  reg        [20:0] minus_thrice;
  reg        [22:0] minus_ninefold;
  reg         [2:0] step;
  reg               running;
  reg               setup;

  wire        [31:0] clamped;
  wire         [4:0] leading;
  wire         [3:0] even_shift;
  wire        [63:0] scaled;
  wire         [3:0] bit_position;

  // Clamp to [2^12, 2^32 - 1]
  assign clamped = pivot[39]               ? 32'h0000_1000 :
                   (|pivot[38:32])         ? 32'hFFFF_FFFF :
                   (pivot[31:12] == 20'd0) ? 32'h0000_1000 :
                                             pivot[31:0];

  // Leading one and even normalising shift
  function [4:0] leading_one;
    input [31:0] value;
    integer index;
    begin
      leading_one = 5'd0;
      for (index = 0; index < 32; index = index + 1) begin
        if (value[index]) begin
          leading_one = index[4:0];
        end
      end
    end
  endfunction

  function [3:0] leading_pair;
    input [4:0] position;
    reg   [4:0] distance;
    begin
      distance     = 5'd31 - position;
      leading_pair = distance[4:1];
    end
  endfunction

  assign leading    = leading_one(clamped);
  assign even_shift = leading_pair(leading);
  assign scaled     = {32'd0, clamped} << {even_shift, 1'b0};

  // Trials R - d W - d^2 N for the digits 1, 2 and 3. W is kept as the base
  // 4 W' of the step before plus 8 d' N, where d' is the digit of the step
  // before, so the digit of this step only selects and never feeds an adder.
  // The bases and the multiples of N are stored negated, modulo 2^38, and
  // d' N is registered as the carried term.
  wire [37:0] once    = {{19{minus_once[18]}}, minus_once};
  wire [37:0] thrice  = {{17{minus_thrice[20]}}, minus_thrice};
  wire [37:0] nine    = {{15{minus_ninefold[22]}}, minus_ninefold};

  function [37:0] add_sum;
    input [37:0] x;
    input [37:0] y;
    input [37:0] z;
    begin
      add_sum = x ^ y ^ z;
    end
  endfunction

  function [37:0] add_carry;
    input [37:0] x;
    input [37:0] y;
    input [37:0] z;
    begin
      add_carry = ((x & y) | (x & z) | (y & z)) << 1;
    end
  endfunction

  // Carry-select sum in blocks of six bits, with the carries into the blocks
  // from a prefix tree over the block carries. A single wide adder is mapped
  // to a ripple chain by area recovery, which misses the cycle here.
  function [37:0] select_add;
    input [37:0] x;
    input [37:0] y;
    reg   [41:0] wide_x;
    reg   [41:0] wide_y;
    reg   [41:0] sum_zero;
    reg   [41:0] sum_one;
    reg    [6:0] block_zero;
    reg    [6:0] block_one;
    reg    [6:0] generate_carry;
    reg    [6:0] pass_carry;
    reg    [6:0] carry_in;
    integer      block;
    integer      span;
    begin
      wide_x = {4'd0, x};
      wide_y = {4'd0, y};
      for (block = 0; block < 7; block = block + 1) begin
        block_zero                = {1'b0, wide_x[6 * block +: 6]} + {1'b0, wide_y[6 * block +: 6]};
        block_one                 = {1'b0, wide_x[6 * block +: 6]} + {1'b0, wide_y[6 * block +: 6]} + 7'd1;
        sum_zero[6 * block +: 6]  = block_zero[5:0];
        sum_one[6 * block +: 6]   = block_one[5:0];
        generate_carry[block]     = block_zero[6];
        pass_carry[block]         = block_one[6];
      end

      // Carry out of blocks 0 to k, for k = 0 to 6
      for (span = 1; span < 7; span = span * 2) begin
        for (block = 6; block >= span; block = block - 1) begin
          generate_carry[block] = generate_carry[block] | (pass_carry[block] & generate_carry[block - span]);
          pass_carry[block]     = pass_carry[block] & pass_carry[block - span];
        end
      end

      carry_in = {generate_carry[5:0], 1'b0};
      for (block = 0; block < 7; block = block + 1) begin
        wide_x[6 * block +: 6] = carry_in[block] ? sum_one[6 * block +: 6] : sum_zero[6 * block +: 6];
      end
      select_add = wide_x[37:0];
    end
  endfunction

  function [37:0] trial;
    input [37:0] x;
    input [37:0] y;
    input [37:0] z;
    input [37:0] w;
    reg   [37:0] first_sum;
    reg   [37:0] first_carry;
    begin
      first_sum   = add_sum(x, y, z);
      first_carry = add_carry(x, y, z);
      trial       = select_add(add_sum(first_sum, first_carry, w), add_carry(first_sum, first_carry, w));
    end
  endfunction

  wire [37:0] carried_once   = {{17{carried[20]}}, carried};
  wire [37:0] carried_three  = {{15{carried_thrice[22]}}, carried_thrice};

  wire [37:0] trial_one   = trial(remainder, base_once, {carried_once[34:0], 3'd0}, once);
  wire [37:0] trial_two   = trial(remainder, {base_once[36:0], 1'b0}, {carried_once[33:0], 4'd0}, {once[35:0], 2'd0});
  wire [37:0] trial_three = trial(remainder, base_thrice, {carried_three[34:0], 3'd0}, nine);

  wire  [1:0] digit = ~trial_three[37] ? 2'd3 :
                      ~trial_two[37]   ? 2'd2 :
                      ~trial_one[37]   ? 2'd1 :
                                         2'd0;

  wire [37:0] remainder_next = (digit == 2'd3) ? trial_three :
                               (digit == 2'd2) ? trial_two :
                               (digit == 2'd1) ? trial_one :
                                                 remainder;

  wire [20:0] carried_next        = (digit == 2'd3) ? thrice[20:0] :
                                    (digit == 2'd2) ? {once[19:0], 1'b0} :
                                    (digit == 2'd1) ? once[20:0] :
                                                      21'd0;
  wire [22:0] carried_thrice_next = (digit == 2'd3) ? nine[22:0] :
                                    (digit == 2'd2) ? {thrice[21:0], 1'b0} :
                                    (digit == 2'd1) ? thrice[22:0] :
                                                      23'd0;

  wire [37:0] base_once_next   = base_once + {carried_once[34:0], 3'd0};
  wire [37:0] base_thrice_next = base_thrice + {carried_three[34:0], 3'd0};

  assign bit_position = 4'd12 - {step[2:0], 1'b0};

  always @(posedge clk) begin
    setup <= start;
  end

  always @(posedge clk) begin
    if (start) begin
      normal   <= scaled[31:14];
      exponent <= even_shift;
    end
  end

  // Bit 14 of the mantissa is always one, so the recurrence starts at bit 12
  // with W = 8 N, given as a zero base and a carried term of one N.
  always @(posedge clk) begin
    if (setup) begin
      remainder      <= 38'd4194304 - {16'd0, normal, 4'd0};
      base_once      <= 38'd0;
      base_thrice    <= 38'd0;
      carried        <= {2'b11, 19'd0 - {1'b0, normal}};
      carried_thrice <= {2'b11, 21'd0 - ({3'd0, normal} + {2'd0, normal, 1'b0})};
      minus_once     <= 19'd0 - {1'b0, normal};
      minus_thrice   <= 21'd0 - ({3'd0, normal} + {2'd0, normal, 1'b0});
      minus_ninefold <= 23'd0 - ({5'd0, normal} + {2'd0, normal, 3'd0});
      mantissa       <= 16'h4000;
      step           <= 3'd0;
      running        <= 1'b1;
    end else if (running) begin
      remainder      <= {remainder_next[33:0], 4'd0};
      base_once      <= {base_once_next[35:0], 2'd0};
      base_thrice    <= {base_thrice_next[35:0], 2'd0};
      carried        <= carried_next;
      carried_thrice <= carried_thrice_next;
      mantissa       <= mantissa | ({14'd0, digit} << bit_position);
      step           <= step + 3'd1;
      if (step == 3'd6) begin
        running <= 1'b0;
      end
    end else begin
      running <= 1'b0;
    end
  end

  assign shift = 5'd18 - {1'b0, exponent};

endmodule
