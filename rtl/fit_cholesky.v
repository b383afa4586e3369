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
  reg        [17:0] once;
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

  // Bit 13 is one exactly when 9N is at most 2^20. The setup sums are, in
  // order, 2^22 - 36N, 2^22 - 16N, -13N, -9N and -3N, each of three terms
  // and a carry in.
  wire        first_bit = (normal <= 18'd116508);
  wire [35:0] setup_term [0:14];
  wire [35:0] setup_sum  [0:4];

  assign setup_term[0]  = 36'h0_0040_0001;
  assign setup_term[1]  = ~(wide_normal << 5);
  assign setup_term[2]  = ~(wide_normal << 2);
  assign setup_term[3]  = 36'h0_0040_0000;
  assign setup_term[4]  = ~(wide_normal << 4);
  assign setup_term[5]  = 36'd0;
  assign setup_term[6]  = ~(wide_normal << 4);
  assign setup_term[7]  = wide_normal << 1;
  assign setup_term[8]  = wide_normal;
  assign setup_term[9]  = ~(wide_normal << 3);
  assign setup_term[10] = ~wide_normal;
  assign setup_term[11] = 36'd1;
  assign setup_term[12] = ~(wide_normal << 1);
  assign setup_term[13] = ~wide_normal;
  assign setup_term[14] = 36'd1;

  genvar term;
  generate
    for (term = 0; term < 5; term = term + 1) begin : g_setup
      wire unused_carry;

      fit_engine_add #(
        .WIDTH (36),
        .BLOCK (6),
        .FIRST (4)
      ) u_add (
        .x         (setup_term[3 * term] ^ setup_term[3 * term + 1] ^ setup_term[3 * term + 2]),
        .y         (((setup_term[3 * term] & setup_term[3 * term + 1]) |
                     (setup_term[3 * term] & setup_term[3 * term + 2]) |
                     (setup_term[3 * term + 1] & setup_term[3 * term + 2])) << 1),
        .carry_in  (1'b1),
        .sum       (setup_sum[term]),
        .carry_out (unused_carry)
      );
    end
  endgenerate

  // Step: r - t decides the bit, while both trials of the next step form
  wire [35:0] difference;
  wire [35:0] next_one;
  wire [35:0] next_zero;
  wire  [2:0] unused_carries;

  fit_engine_add #(
    .WIDTH (36),
    .BLOCK (6),
    .FIRST (4)
  ) u_difference (
    .x         (remainder),
    .y         (minus_trial),
    .carry_in  (1'b0),
    .sum       (difference),
    .carry_out (unused_carries[0])
  );

  fit_engine_add #(
    .WIDTH (36),
    .BLOCK (6),
    .FIRST (4)
  ) u_next_one (
    .x         ({minus_trial[34:0], 1'b0}),
    .y         (minus_three),
    .carry_in  (1'b0),
    .sum       (next_one),
    .carry_out (unused_carries[1])
  );

  fit_engine_add #(
    .WIDTH (36),
    .BLOCK (6),
    .FIRST (4)
  ) u_next_zero (
    .x         ({minus_trial[34:0], 1'b0}),
    .y         ({18'd0, once}),
    .carry_in  (1'b0),
    .sum       (next_zero),
    .carry_out (unused_carries[2])
  );

  wire digit = ~difference[35];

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
      remainder   <= first_bit ? setup_sum[0] : setup_sum[1];
      minus_trial <= first_bit ? setup_sum[2] : setup_sum[3];
      minus_three <= setup_sum[4];
      once        <= normal;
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
