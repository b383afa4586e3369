// ============================================================================
// fit_engine_bank.v
// Gradient column sums with an adder per column half
// ============================================================================

module fit_engine_bank (
  input  wire               clk,

  // Terms of one Gram word, given a cycle before the lanes' products
  input  wire               low_write,
  input  wire               low_from_lane1,
  input  wire               high_write,
  input  wire               high_from_lane1,
  input  wire         [2:0] pair,
  input  wire               first,

  // Lane products and the new sums
  input  wire signed [31:0] product0,
  input  wire signed [31:0] product1,
  output wire        [34:0] low_total,
  output wire        [34:0] high_total
);

  // The even column of a Gram word goes to the low half and the odd one to
  // the high half, so each half takes at most one term a cycle. A sum holds
  // at most 15 products of 2^30 or less in magnitude, so 35 bits hold it
  // exactly.
  reg  [34:0] low_sum  [0:7];
  reg  [34:0] high_sum [0:7];
  reg   [7:0] low_pick;
  reg   [7:0] high_pick;
  reg   [7:0] low_enable;
  reg   [7:0] high_enable;
  reg         low_lane1;
  reg         high_lane1;
  reg         restart;

  integer entry;

  always @(posedge clk) begin
    low_pick    <= 8'd1 << pair;
    high_pick   <= 8'd1 << pair;
    low_enable  <= {8{low_write}} & (8'd1 << pair);
    high_enable <= {8{high_write}} & (8'd1 << pair);
    low_lane1   <= low_from_lane1;
    high_lane1  <= high_from_lane1;
    restart     <= first;
  end

  // ==========================================================================
  // Sums
  // ==========================================================================

  reg  [34:0] low_read;
  reg  [34:0] high_read;

  always @* begin
    low_read  = 35'd0;
    high_read = 35'd0;
    for (entry = 0; entry < 8; entry = entry + 1) begin
      low_read  = low_read  | ({35{low_pick[entry]}} & low_sum[entry]);
      high_read = high_read | ({35{high_pick[entry]}} & high_sum[entry]);
    end
  end

  // The first term of a solve starts the sum from zero
  wire [34:0] low_base  = restart ? 35'd0 : low_read;
  wire [34:0] high_base = restart ? 35'd0 : high_read;
  wire [31:0] low_term  = low_lane1 ? product1 : product0;
  wire [31:0] high_term = high_lane1 ? product1 : product0;
  wire  [1:0] unused_carry;

  fit_engine_add #(
    .WIDTH (35),
    .BLOCK (8),
    .FIRST (3)
  ) u_low (
    .x         (low_base),
    .y         (~{{3{low_term[31]}}, low_term}),
    .carry_in  (1'b1),
    .sum       (low_total),
    .carry_out (unused_carry[0])
  );

  fit_engine_add #(
    .WIDTH (35),
    .BLOCK (8),
    .FIRST (3)
  ) u_high (
    .x         (high_base),
    .y         (~{{3{high_term[31]}}, high_term}),
    .carry_in  (1'b1),
    .sum       (high_total),
    .carry_out (unused_carry[1])
  );

  always @(posedge clk) begin
    for (entry = 0; entry < 8; entry = entry + 1) begin
      if (low_enable[entry]) begin
        low_sum[entry] <= low_total;
      end
      if (high_enable[entry]) begin
        high_sum[entry] <= high_total;
      end
    end
  end

endmodule
