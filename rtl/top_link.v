// ============================================================================
// top_link.v
// Readout link, two beats per record
// ============================================================================

module top_link (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        record_valid,
  input  wire [63:0] record_data,
  output wire        record_take,
  input  wire        link_ready,
  output reg         link_valid,
  output reg         link_last,
  output reg  [31:0] link_data
);

  reg  [31:0] high_word;
  wire        beat_taken;

  assign beat_taken  = link_valid & link_ready;
  assign record_take = record_valid & (~link_valid | (beat_taken & link_last));

  // These registers see only rst_link_n, so a core reset lets the record
  // on the link finish
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_valid <= 1'b0;
      link_last  <= 1'b0;
    end else if (record_take) begin
      link_valid <= 1'b1;
      link_last  <= 1'b0;
    end else if (beat_taken) begin
      link_valid <= ~link_last;
      link_last  <= ~link_last;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_data <= 32'd0;
    end else if (record_take) begin
      link_data <= record_data[31:0];
    end else if (beat_taken && !link_last) begin
      link_data <= high_word;
    end
  end

  always @(posedge clk) begin
    if (record_take) begin
      high_word <= record_data[63:32];
    end
  end

endmodule
