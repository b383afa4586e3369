// ============================================================================
// fit_engine_add.v
// Carry-select adder over kept block adders
// ============================================================================

module fit_engine_add #(
  parameter WIDTH = 40,
  parameter BLOCK = 8,
  parameter FIRST = BLOCK,
  parameter INNER = 0
) (
  input  wire [WIDTH-1:0] x,
  input  wire [WIDTH-1:0] y,
  input  wire             carry_in,
  output wire [WIDTH-1:0] sum,
  output wire             carry_out
);

  // Each block is an instance of this module of its own, so that area
  // recovery in synthesis, which works module by module, cannot fold the
  // carry select back into one ripple chain across the whole width. The
  // first block can be narrower, because its carry starts the select chain,
  // and the blocks can be carry-select adders of INNER-bit blocks in turn.
  localparam SPLIT = (INNER > 0 && INNER < BLOCK) ? INNER : BLOCK;

  generate
    if (WIDTH <= FIRST) begin : g_ripple
      assign {carry_out, sum} = {1'b0, x} + {1'b0, y} + {{WIDTH{1'b0}}, carry_in};
    end else begin : g_select
      localparam BLOCKS = 1 + (WIDTH - FIRST + BLOCK - 1) / BLOCK;

      wire [WIDTH-1:0]  sum_zero;
      wire [WIDTH-1:0]  sum_one;
      wire [BLOCKS-1:0] carry_zero;
      wire [BLOCKS-1:0] carry_one;
      wire [BLOCKS:0]   carry;

      assign carry[0]             = carry_in;
      assign sum_zero[FIRST-1:0]  = {FIRST{1'b0}};
      assign sum_one[FIRST-1:0]   = {FIRST{1'b0}};
      assign carry_zero[0]        = 1'b0;
      assign carry_one[0]         = 1'b0;

      fit_engine_add #(
        .WIDTH (FIRST),
        .BLOCK (SPLIT),
        .FIRST (SPLIT)
      ) u_first (
        .x         (x[FIRST-1:0]),
        .y         (y[FIRST-1:0]),
        .carry_in  (carry_in),
        .sum       (sum[FIRST-1:0]),
        .carry_out (carry[1])
      );

      genvar block;
      for (block = 1; block < BLOCKS; block = block + 1) begin : g_block
        localparam OFFSET = FIRST + BLOCK * (block - 1);
        localparam SIZE   = (WIDTH - OFFSET < BLOCK) ? WIDTH - OFFSET : BLOCK;

        fit_engine_add #(
          .WIDTH (SIZE),
          .BLOCK (SPLIT),
          .FIRST (SPLIT)
        ) u_zero (
          .x         (x[OFFSET +: SIZE]),
          .y         (y[OFFSET +: SIZE]),
          .carry_in  (1'b0),
          .sum       (sum_zero[OFFSET +: SIZE]),
          .carry_out (carry_zero[block])
        );

        fit_engine_add #(
          .WIDTH (SIZE),
          .BLOCK (SPLIT),
          .FIRST (SPLIT)
        ) u_one (
          .x         (x[OFFSET +: SIZE]),
          .y         (y[OFFSET +: SIZE]),
          .carry_in  (1'b1),
          .sum       (sum_one[OFFSET +: SIZE]),
          .carry_out (carry_one[block])
        );

        assign sum[OFFSET +: SIZE] = carry[block] ? sum_one[OFFSET +: SIZE] : sum_zero[OFFSET +: SIZE];
        assign carry[block + 1]    = carry[block] ? carry_one[block] : carry_zero[block];
      end

      assign carry_out = carry[BLOCKS];
    end
  endgenerate

endmodule
