// ============================================================================
// fit_engine_bank.v
// Gradient column sums for both lanes
// ============================================================================

module fit_engine_bank (
  input  wire        clk,

  // Lane terms, column given a cycle before the lane's accumulate stage
  input  wire        write0,
  input  wire  [3:0] column0,
  input  wire        write1,
  input  wire  [3:0] column1,
  input  wire [39:0] total0,
  input  wire [39:0] total1,
  output reg  [39:0] sum0,
  output reg  [39:0] sum1
);

  reg  [39:0] column_sum [0:15];

  // Column selects, one-hot, one copy for each byte of the sums that they
  // read, so that every select net drives eight gates. The keep attribute
  // stops synthesis from merging the copies.
  (* keep *) reg [15:0] read0_pick [0:4];
  (* keep *) reg [15:0] read1_pick [0:4];
  reg        [15:0] write0_pick;
  reg        [15:0] write1_pick;

  integer copy;
  integer entry;

  always @(posedge clk) begin
    for (copy = 0; copy < 5; copy = copy + 1) begin
      read0_pick[copy] <= 16'd1 << column0;
      read1_pick[copy] <= 16'd1 << column1;
    end
    write0_pick <= {16{write0}} & (16'd1 << column0);
    write1_pick <= {16{write1}} & (16'd1 << column1);
  end

  // ==========================================================================
  // Reads
  // ==========================================================================

  always @* begin
    sum0 = 40'd0;
    sum1 = 40'd0;
    for (copy = 0; copy < 5; copy = copy + 1) begin
      for (entry = 0; entry < 16; entry = entry + 1) begin
        sum0[8 * copy +: 8] = sum0[8 * copy +: 8] | ({8{read0_pick[copy][entry]}} & column_sum[entry][8 * copy +: 8]);
        sum1[8 * copy +: 8] = sum1[8 * copy +: 8] | ({8{read1_pick[copy][entry]}} & column_sum[entry][8 * copy +: 8]);
      end
    end
  end

  // ==========================================================================
  // Writes
  // ==========================================================================

  // The two lanes never write one column in the same cycle
  always @(posedge clk) begin
    for (entry = 0; entry < 16; entry = entry + 1) begin
      if (write0_pick[entry]) begin
        column_sum[entry] <= total0;
      end else if (write1_pick[entry]) begin
        column_sum[entry] <= total1;
      end
    end
  end

endmodule
