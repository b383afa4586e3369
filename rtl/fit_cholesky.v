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
  reg signed [37:0] remainder;
  reg        [35:0] twice;
  reg        [36:0] thrice;
  reg        [21:0] ninefold;
  reg        [20:0] six;
  reg        [22:0] eighteen;
  reg         [2:0] step;
  reg               running;
  reg               setup;

  wire        [31:0] clamped;
  wire         [4:0] leading;
  wire         [3:0] even_shift;
  wire        [63:0] scaled;
  wire signed [37:0] trial_one;
  wire signed [37:0] trial_two;
  wire signed [37:0] trial_three;
  wire         [1:0] digit;
  wire signed [37:0] remainder_next;
  wire        [35:0] twice_step;
  wire        [36:0] thrice_step;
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

  // Trials for digits 1, 2 and 3
  assign trial_one   = remainder - $signed({2'b00, twice}) - $signed({20'd0, normal});
  assign trial_two   = remainder - $signed({1'b0, twice, 1'b0}) - $signed({18'd0, normal, 2'b00});
  assign trial_three = remainder - $signed({1'b0, thrice}) - $signed({16'd0, ninefold});

  assign digit = ~trial_three[37] ? 2'd3 :
                 ~trial_two[37]   ? 2'd2 :
                 ~trial_one[37]   ? 2'd1 :
                                    2'd0;

  assign remainder_next = (digit == 2'd3) ? trial_three :
                          (digit == 2'd2) ? trial_two :
                          (digit == 2'd1) ? trial_one :
                                            remainder;

  assign twice_step  = (digit == 2'd3) ? {15'd0, six} :
                       (digit == 2'd2) ? {16'd0, normal, 2'b00} :
                       (digit == 2'd1) ? {17'd0, normal, 1'b0} :
                                         36'd0;
  assign thrice_step = (digit == 2'd3) ? {14'd0, eighteen} :
                       (digit == 2'd2) ? {15'd0, six, 1'b0} :
                       (digit == 2'd1) ? {16'd0, six} :
                                         37'd0;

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
  always @(posedge clk) begin
    if (setup) begin
      remainder <= 38'sd4194304 - $signed({16'd0, normal, 4'd0});
      twice     <= {15'd0, normal, 3'd0};
      thrice    <= {14'd0, normal, 4'd0} + {15'd0, normal, 3'd0};
      ninefold  <= {1'b0, normal, 3'd0} + {4'd0, normal};
      six       <= {2'b00, normal, 1'b0} + {1'b0, normal, 2'b00};
      eighteen  <= {1'b0, normal, 4'd0} + {4'd0, normal, 1'b0};
      mantissa  <= 16'h4000;
      step      <= 3'd0;
      running   <= 1'b1;
    end else if (running) begin
      remainder <= remainder_next <<< 4;
      twice     <= (twice + twice_step) << 2;
      thrice    <= (thrice + thrice_step) << 2;
      mantissa  <= mantissa | ({14'd0, digit} << bit_position);
      step      <= step + 3'd1;
      if (step == 3'd6) begin
        running <= 1'b0;
      end
    end else begin
      running <= 1'b0;
    end
  end

  assign shift = 5'd18 - {1'b0, exponent};

endmodule
