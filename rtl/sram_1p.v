// ============================================================================
// sram_1p.v
// Single-port SRAM wrapper, read data registered at the pins
// ============================================================================

module sram_1p #(
  parameter ADDR_BITS = 8,
  parameter DATA_BITS = 48
) (
  input  wire                 clk,
  input  wire                 enable,
  input  wire                 write,
  input  wire [ADDR_BITS-1:0] addr,
  input  wire [DATA_BITS-1:0] wdata,
  input  wire [DATA_BITS-1:0] wmask,
  output reg  [DATA_BITS-1:0] rdata
);

  wire [DATA_BITS-1:0] macro_dout;
  wire                 macro_write;
  wire                 macro_read;
  reg                  read_q;

  assign macro_write = enable & write;
  assign macro_read  = enable & ~write;

  // Macro by size
  generate
    if (ADDR_BITS == 8 && DATA_BITS == 48) begin : g_256x48
      RM_IHPSG13_1P_256x48_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (enable),
        .A_WEN       (macro_write),
        .A_REN       (macro_read),
        .A_ADDR      (addr),
        .A_DIN       (wdata),
        .A_DLY       (1'b1),
        .A_DOUT      (macro_dout),
        .A_BM        (wmask),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR ({ADDR_BITS{1'b0}}),
        .A_BIST_DIN  ({DATA_BITS{1'b0}}),
        .A_BIST_BM   ({DATA_BITS{1'b0}})
      );
    end else if (ADDR_BITS == 8 && DATA_BITS == 32) begin : g_256x32
      RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (enable),
        .A_WEN       (macro_write),
        .A_REN       (macro_read),
        .A_ADDR      (addr),
        .A_DIN       (wdata),
        .A_DLY       (1'b1),
        .A_DOUT      (macro_dout),
        .A_BM        (wmask),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR ({ADDR_BITS{1'b0}}),
        .A_BIST_DIN  ({DATA_BITS{1'b0}}),
        .A_BIST_BM   ({DATA_BITS{1'b0}})
      );
    end else begin : g_64x64
      RM_IHPSG13_1P_64x64_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (enable),
        .A_WEN       (macro_write),
        .A_REN       (macro_read),
        .A_ADDR      (addr),
        .A_DIN       (wdata),
        .A_DLY       (1'b1),
        .A_DOUT      (macro_dout),
        .A_BM        (wmask),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR ({ADDR_BITS{1'b0}}),
        .A_BIST_DIN  ({DATA_BITS{1'b0}}),
        .A_BIST_BM   ({DATA_BITS{1'b0}})
      );
    end
  endgenerate

  // The macro's clock-to-output is 5.3 ns at the slow corner, so its
  // output goes straight into a register with no logic in between.
  always @(posedge clk) begin
    read_q <= macro_read;
  end

  always @(posedge clk) begin
    if (read_q) begin
      rdata <= macro_dout;
    end
  end

endmodule
