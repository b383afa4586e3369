// ============================================================================
// fit_cholesky.v
// Pivot clamp and radix-2 reciprocal square root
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
  reg        [35:0] remainder;
  reg        [35:0] minus_trial;
  reg        [35:0] minus_three;
  reg        [35:0] once;
  reg         [3:0] step;
  reg               running;
  reg               setup;

  wire       [31:0] clamped;
  wire        [4:0] leading;
  wire        [3:0] even_shift;
  wire       [63:0] scaled;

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

  // Carry-select sum in blocks of six bits, with the carries into the blocks
  // from a prefix tree over the block carries. A single wide adder is mapped
  // to a ripple chain by area recovery, which misses the cycle here.
  function [35:0] select_add;
    input [35:0] x;
    input [35:0] y;
    reg   [35:0] sum_zero;
    reg   [35:0] sum_one;
    reg   [35:0] chosen;
    reg    [6:0] block_zero;
    reg    [6:0] block_one;
    reg    [5:0] generate_carry;
    reg    [5:0] pass_carry;
    reg    [5:0] carry_in;
    integer      block;
    integer      span;
    begin
      for (block = 0; block < 6; block = block + 1) begin
        block_zero                = {1'b0, x[6 * block +: 6]} + {1'b0, y[6 * block +: 6]};
        block_one                 = {1'b0, x[6 * block +: 6]} + {1'b0, y[6 * block +: 6]} + 7'd1;
        sum_zero[6 * block +: 6]  = block_zero[5:0];
        sum_one[6 * block +: 6]   = block_one[5:0];
        generate_carry[block]     = block_zero[6];
        pass_carry[block]         = block_one[6];
      end

      // Carry out of blocks 0 to k, for k = 0 to 5
      for (span = 1; span < 6; span = span * 2) begin
        for (block = 5; block >= span; block = block - 1) begin
          generate_carry[block] = generate_carry[block] | (pass_carry[block] & generate_carry[block - span]);
          pass_carry[block]     = pass_carry[block] & pass_carry[block - span];
        end
      end

      carry_in = {generate_carry[4:0], 1'b0};
      for (block = 0; block < 6; block = block + 1) begin
        chosen[6 * block +: 6] = carry_in[block] ? sum_one[6 * block +: 6] : sum_zero[6 * block +: 6];
      end
      select_add = chosen;
    end
  endfunction

  // Sum of four terms through two carry-save levels
  function [35:0] add_four;
    input [35:0] a;
    input [35:0] b;
    input [35:0] c;
    input [35:0] d;
    reg   [35:0] first_sum;
    reg   [35:0] first_carry;
    reg   [35:0] second_sum;
    reg   [35:0] second_carry;
    begin
      first_sum    = a ^ b ^ c;
      first_carry  = ((a & b) | (a & c) | (b & c)) << 1;
      second_sum   = first_sum ^ first_carry ^ d;
      second_carry = ((first_sum & first_carry) | (first_sum & d) | (first_carry & d)) << 1;
      add_four     = select_add(second_sum, second_carry);
    end
  endfunction

  // ==========================================================================
  // Recurrence
  // ==========================================================================

  // M is found from bit 13 down, with bit 14 always one. Before the step of
  // bit k the remainder is r = (2^46 - M'^2 N) / 4^k and the trial is
  // t = (4 m + 1) N, with m the bits found so far. A bit is one when r >= t,
  // and then r becomes r - t. After the step, r is scaled by 4 and t becomes
  // 2t + 3N for a one and 2t - N for a zero. Both trials of the next step
  // are formed while the bit is decided, so the bit only selects results.
  // The trial is kept negated.
  wire [35:0] wide_normal = {18'd0, normal};

  // Bit 13 is one exactly when 9N is at most 2^20
  wire        first_bit   = (normal <= 18'd116508);
  wire [35:0] first_nine  = add_four(36'h0_0040_0002, ~(wide_normal << 5), ~(wide_normal << 2), 36'd0);
  wire [35:0] first_four  = add_four(36'h0_0040_0001, ~(wide_normal << 4), 36'd0, 36'd0);
  wire [35:0] trial_one   = add_four(~(wide_normal << 3), ~(wide_normal << 2), ~wide_normal, 36'd3);
  wire [35:0] trial_zero  = add_four(~(wide_normal << 3), ~wide_normal, 36'd2, 36'd0);
  wire [35:0] three_setup = add_four(~(wide_normal << 1), ~wide_normal, 36'd2, 36'd0);

  wire [35:0] difference  = select_add(remainder, minus_trial);
  wire        digit       = ~difference[35];
  wire [35:0] next_one    = select_add({minus_trial[34:0], 1'b0}, minus_three);
  wire [35:0] next_zero   = select_add({minus_trial[34:0], 1'b0}, once);

  always @(posedge clk) begin
    setup <= start;
  end

  always @(posedge clk) begin
    if (start) begin
      normal   <= scaled[31:14];
      exponent <= even_shift;
    end
  end

  always @(posedge clk) begin
    if (setup) begin
      remainder   <= first_bit ? first_nine : first_four;
      minus_trial <= first_bit ? trial_one : trial_zero;
      minus_three <= three_setup;
      once        <= wide_normal;
      mantissa    <= {14'd1, first_bit};
      step        <= 4'd0;
      running     <= 1'b1;
    end else if (running) begin
      remainder   <= digit ? {difference[33:0], 2'd0} : {remainder[33:0], 2'd0};
      minus_trial <= digit ? next_one : next_zero;
      mantissa    <= {mantissa[14:0], digit};
      step        <= step + 4'd1;
      if (step == 4'd12) begin
        running <= 1'b0;
      end
    end else begin
      running <= 1'b0;
    end
  end

  assign shift = 5'd18 - {1'b0, exponent};

endmodule
