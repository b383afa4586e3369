// ============================================================================
// top_clocks.v
// Root clock gates and reset synchronisers
// ============================================================================

module top_clocks (
  input  wire       clk_core,
  input  wire       clk_link,
  input  wire       clk_apb,
  input  wire       rst_core_n,
  input  wire       rst_link_n,
  input  wire       rst_apb_n,
  input  wire       scan_en,
  input  wire       scan_mode,
  input  wire [3:0] fit_clk_en,
  input  wire       frame_valid,
  input  wire       bridge_need,
  input  wire       merge_need,
  input  wire       link_need,
  output wire [3:0] clk_fit,
  output wire       clk_top,
  output wire       clk_merge,
  output wire       clk_readout,
  output reg  [3:0] fit_enable,
  output wire       core_rst_n,
  output wire       link_rst_n,
  output wire       apb_rst_n,
  output wire       flush_core_n,
  output wire       flush_pointer_n,
  output wire       flush_link_n
);

  // ==========================================================================
  // Reset synchronisers
  // ==========================================================================

  wire flush_raw_n;
  wire read_side_live;
  reg  pointer_live;

  assign flush_raw_n = rst_core_n & rst_link_n;

  reset_sync u_sync_core (
    .clk       (clk_core),
    .raw_rst_n (rst_core_n),
    .scan_mode (scan_mode),
    .rst_n     (core_rst_n)
  );

  // The serializer is reset with rst_link_n, so link_valid may drop at once
  reset_sync #(
    .ASYNC_ASSERT (1)
  ) u_sync_link (
    .clk       (clk_link),
    .raw_rst_n (rst_link_n),
    .scan_mode (scan_mode),
    .rst_n     (link_rst_n)
  );

  reset_sync u_sync_apb (
    .clk       (clk_apb),
    .raw_rst_n (rst_apb_n),
    .scan_mode (scan_mode),
    .rst_n     (apb_rst_n)
  );

  // Readout FIFO flush, one synchroniser in each domain
  reset_sync u_sync_flush_core (
    .clk       (clk_core),
    .raw_rst_n (flush_raw_n),
    .scan_mode (scan_mode),
    .rst_n     (flush_core_n)
  );

  reset_sync u_sync_flush_link (
    .clk       (clk_link),
    .raw_rst_n (flush_raw_n),
    .scan_mode (scan_mode),
    .rst_n     (flush_link_n)
  );

  // The write pointer is cleared only once the read side is in reset.
  // A read side still running would otherwise see the pointer jump back,
  // read stale words as new records, or sample a mixed Gray value.
  // The synchroniser has no reset because it must run through every reset.
  sync_bit #(
    .RESET_VALUE (1'b0)
  ) u_sync_read_live (
    .clk      (clk_core),
    .rst_n    (1'b1),
    .async_in (flush_link_n),
    .sync_out (read_side_live)
  );

  always @(posedge clk_core) begin
    pointer_live <= flush_core_n | read_side_live;
  end

  assign flush_pointer_n = pointer_live | scan_mode;

  // ==========================================================================
  // Partition gates
  // ==========================================================================

  // Every root gate stands open while its domain is in reset, so that the
  // registers behind it see clock edges with their reset asserted. A gate
  // that closed in reset would leave them, in a two-state simulation from
  // random initial values, in their power-up state after release.
  always @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      fit_enable <= 4'hF;
    end else begin
      fit_enable <= fit_clk_en;
    end
  end

  clock_gate u_gate_fit0 (
    .clk         (clk_core),
    .enable      (fit_enable[0]),
    .test_enable (scan_en),
    .gated_clk   (clk_fit[0])
  );

  clock_gate u_gate_fit1 (
    .clk         (clk_core),
    .enable      (fit_enable[1]),
    .test_enable (scan_en),
    .gated_clk   (clk_fit[1])
  );

  clock_gate u_gate_fit2 (
    .clk         (clk_core),
    .enable      (fit_enable[2]),
    .test_enable (scan_en),
    .gated_clk   (clk_fit[2])
  );

  clock_gate u_gate_fit3 (
    .clk         (clk_core),
    .enable      (fit_enable[3]),
    .test_enable (scan_en),
    .gated_clk   (clk_fit[3])
  );

  // ==========================================================================
  // Merge and FIFO write gate
  // ==========================================================================

  // Each enable stays high four cycles past the last need, so that every
  // one-cycle pulse from a gated register (credits, SRAM read strobes) is
  // cleared by a later edge.
  reg [2:0] merge_hold;
  reg       merge_enable;

  always @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      merge_hold   <= 3'd0;
      merge_enable <= 1'b1;
    end else begin
      if (merge_need) begin
        merge_hold <= 3'd4;
      end else if (merge_hold != 3'd0) begin
        merge_hold <= merge_hold - 3'd1;
      end
      merge_enable <= merge_need | (merge_hold != 3'd0);
    end
  end

  clock_gate u_gate_merge (
    .clk         (clk_core),
    .enable      (merge_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_merge)
  );

  // ==========================================================================
  // Core gate of the top's own registers
  // ==========================================================================

  // Open whenever the merge gate is, so that the merged-record counters see
  // each one-cycle credit. A frame opens it for the one edge on which the
  // count steps and leaves no pulse behind, so it starts no hold.
  reg [2:0] core_hold;
  reg       core_enable;

  always @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_hold   <= 3'd0;
      core_enable <= 1'b1;
    end else begin
      if (bridge_need) begin
        core_hold <= 3'd4;
      end else if (core_hold != 3'd0) begin
        core_hold <= core_hold - 3'd1;
      end
      core_enable <= frame_valid | bridge_need | (core_hold != 3'd0) | merge_need | (merge_hold != 3'd0);
    end
  end

  clock_gate u_gate_core (
    .clk         (clk_core),
    .enable      (core_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_top)
  );

  // ==========================================================================
  // Link gate
  // ==========================================================================

  reg [2:0] link_hold;
  reg       link_enable;

  always @(posedge clk_link or negedge link_rst_n) begin
    if (!link_rst_n) begin
      link_hold   <= 3'd0;
      link_enable <= 1'b1;
    end else begin
      if (link_need) begin
        link_hold <= 3'd4;
      end else if (link_hold != 3'd0) begin
        link_hold <= link_hold - 3'd1;
      end
      link_enable <= link_need | (link_hold != 3'd0);
    end
  end

  clock_gate u_gate_link (
    .clk         (clk_link),
    .enable      (link_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_readout)
  );

endmodule
