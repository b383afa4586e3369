// ============================================================================
// reset_sync.v
// Reset synchroniser, held inactive in scan
// ============================================================================

module reset_sync #(
  parameter ASYNC_ASSERT = 0
) (
  input  wire clk,
  input  wire raw_rst_n,
  input  wire scan_mode,
  output wire rst_n
);

  reg stage1;
  reg stage2;

  // Assertion is normally synchronous as well as release, so that no
  // register of the domain (an SRAM's address or write enable, a register
  // sampled by a live domain) changes away from a clock edge. Only a domain
  // whose every observer is reset with it asserts at once.
  generate
    if (ASYNC_ASSERT) begin : g_async
      always @(posedge clk or negedge raw_rst_n) begin
        if (!raw_rst_n) begin
          stage1 <= 1'b0;
          stage2 <= 1'b0;
        end else begin
          stage1 <= 1'b1;
          stage2 <= stage1;
        end
      end
    end else begin : g_sync
      always @(posedge clk) begin
        stage1 <= raw_rst_n;
        stage2 <= stage1;
      end
    end
  endgenerate

  // The raw reset reaches the two stages alone, in every mode. Scan holds
  // the domain's reset tree inactive, so that no register is cleared in
  // shift or capture and none is reset from a chain.
  assign rst_n = stage2 | scan_mode;

endmodule
