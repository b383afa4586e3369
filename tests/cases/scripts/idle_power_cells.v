// ============================================================================
// idle_power_cells.v
// Clock-gate cell model for netlist simulation
// ============================================================================

// The cell models made from the Liberty leave this cell out, since its
// latch is described by a state table there. The enable is held while
// the clock is high.
module sg13g2_slgcp_1 (
  input  wire CLK,
  input  wire GATE,
  input  wire SCE,
  output wire GCLK
);

  reg enable;

  always @* begin
    if (!CLK) begin
      enable = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable;

endmodule
