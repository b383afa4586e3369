// ============================================================================
// sram_2p_256x32.v
// Dual-clock FIFO SRAM, write on A, read on B
// ============================================================================

module sram_2p_256x32 (
  input  wire        write_clk,
  input  wire        write_enable,
  input  wire [7:0]  write_addr,
  input  wire [31:0] write_data,
  input  wire        read_clk,
  input  wire        read_enable,
  input  wire [7:0]  read_addr,
  output reg  [31:0] read_data
);

  wire [31:0] macro_dout;
  reg         read_q;

  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK       (write_clk),
    .A_MEN       (write_enable),
    .A_WEN       (write_enable),
    .A_REN       (1'b0),
    .A_ADDR      (write_addr),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (),
    .A_BM        (32'hffffffff),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (read_clk),
    .B_MEN       (read_enable),
    .B_WEN       (1'b0),
    .B_REN       (read_enable),
    .B_ADDR      (read_addr),
    .B_DIN       (32'd0),
    .B_DLY       (1'b1),
    .B_DOUT      (macro_dout),
    .B_BM        (32'd0),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (8'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

  // Read data registered at the macro pins, as for the single-port wrapper
  always @(posedge read_clk) begin
    read_q <= read_enable;
  end

  always @(posedge read_clk) begin
    if (read_q) begin
      read_data <= macro_dout;
    end
  end

endmodule
