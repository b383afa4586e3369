// ============================================================================
// top_timebase.v
// Frame counter and reported frame offset
// ============================================================================

module top_timebase (
  input  wire        clk_core,
  input  wire        clk,
  input  wire        rst_n,
  input  wire        frame_valid,
  input  wire        preset_write,
  input  wire        load_write,
  input  wire [31:0] write_data,
  output reg  [31:0] frame_count,
  output reg  [31:0] offset,
  output reg  [31:0] reported
);

  reg         frame_seen;
  wire [31:0] count_next;

  // frame_count is ts_frame, so it changes two cycles after the strobe. The
  // strobe register is on the free clock, and the gated clock passes the
  // edge after it.
  always @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      frame_seen <= 1'b0;
    end else begin
      frame_seen <= frame_valid;
    end
  end

  assign count_next = frame_count + {31'd0, frame_seen};

  // A load in the cycle that counts a frame wins, and that frame keeps no
  // number of its own
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_count <= 32'd0;
    end else if (load_write) begin
      frame_count <= write_data;
    end else begin
      frame_count <= count_next;
    end
  end

  // Preset moves only the offset, so the merge order is kept. It is taken
  // against the count after any frame of the same cycle, so that the next
  // frame reports exactly the value written.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offset <= 32'd0;
    end else if (load_write) begin
      offset <= 32'd0;
    end else if (preset_write) begin
      offset <= write_data - count_next;
    end
  end

  // Kept equal to frame_count + offset
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reported <= 32'd0;
    end else if (load_write || preset_write) begin
      reported <= write_data;
    end else if (frame_seen) begin
      reported <= reported + 32'd1;
    end
  end

endmodule
