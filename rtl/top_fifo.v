// ============================================================================
// top_fifo.v
// Dual-clock readout FIFO of 256 records
// ============================================================================

module top_fifo (
  input  wire        clk_merge,
  input  wire        clk_core,
  input  wire        clk_readout,
  input  wire        clk_link,
  input  wire        flush_core_n,
  input  wire        flush_pointer_n,
  input  wire        flush_link_n,
  input  wire        write,
  input  wire [63:0] write_data,
  output wire        write_ready,
  output wire [8:0]  level,
  output reg  [8:0]  status_level,
  output wire        record_valid,
  output wire [63:0] record_data,
  input  wire        record_take,
  output wire        read_need
);

  reg        ready;
  reg  [8:0] write_count;
  reg  [8:0] write_gray;
  wire [8:0] write_next;
  wire [8:0] read_gray_core;
  reg  [8:0] read_count_core;
  wire [8:0] read_count_decoded;

  reg  [8:0] read_count;
  reg  [8:0] read_gray;
  wire [8:0] read_next;
  wire [8:0] write_gray_link;
  wire       empty;
  wire       fetch;
  reg        fetch_pending;
  reg        buffer_valid;

  // ==========================================================================
  // Write side
  // ==========================================================================

  // Writes stop one cycle after the flush is requested, long before the
  // pointer is cleared, and resume once the pointer is out of reset
  always @(posedge clk_core or negedge flush_pointer_n) begin
    if (!flush_pointer_n) begin
      ready <= 1'b0;
    end else begin
      ready <= flush_core_n;
    end
  end

  assign write_ready = ready;
  assign write_next  = write_count + 9'd1;

  always @(posedge clk_merge or negedge flush_pointer_n) begin
    if (!flush_pointer_n) begin
      write_count <= 9'd0;
      write_gray  <= 9'd0;
    end else if (write) begin
      write_count <= write_next;
      write_gray  <= write_next ^ {1'b0, write_next[8:1]};
    end
  end

  sram_2p_256x32 u_ram_low (
    .write_clk    (clk_merge),
    .write_enable (write),
    .write_addr   (write_count[7:0]),
    .write_data   (write_data[31:0]),
    .read_clk     (clk_readout),
    .read_enable  (fetch),
    .read_addr    (read_count[7:0]),
    .read_data    (record_data[31:0])
  );

  sram_2p_256x32 u_ram_high (
    .write_clk    (clk_merge),
    .write_enable (write),
    .write_addr   (write_count[7:0]),
    .write_data   (write_data[63:32]),
    .read_clk     (clk_readout),
    .read_enable  (fetch),
    .read_addr    (read_count[7:0]),
    .read_data    (record_data[63:32])
  );

  // Read pointer into the core domain, on the free clock
  genvar bit_index;
  generate
    for (bit_index = 0; bit_index < 9; bit_index = bit_index + 1) begin : g_sync_read
      sync_bit u_sync (
        .clk      (clk_core),
        .rst_n    (flush_pointer_n),
        .async_in (read_gray[bit_index]),
        .sync_out (read_gray_core[bit_index])
      );
    end

    for (bit_index = 0; bit_index < 9; bit_index = bit_index + 1) begin : g_decode_read
      assign read_count_decoded[bit_index] = ^read_gray_core[8:bit_index];
    end
  endgenerate

  always @(posedge clk_core or negedge flush_pointer_n) begin
    if (!flush_pointer_n) begin
      read_count_core <= 9'd0;
    end else begin
      read_count_core <= read_count_decoded;
    end
  end

  assign level = write_count - read_count_core;

  always @(posedge clk_core or negedge flush_pointer_n) begin
    if (!flush_pointer_n) begin
      status_level <= 9'd0;
    end else begin
      status_level <= level;
    end
  end

  // ==========================================================================
  // Read side
  // ==========================================================================

  // Write pointer into the link domain and the empty compare, on the free
  // clock, because they decide whether the link gate opens
  generate
    for (bit_index = 0; bit_index < 9; bit_index = bit_index + 1) begin : g_sync_write
      sync_bit u_sync (
        .clk      (clk_link),
        .rst_n    (flush_link_n),
        .async_in (write_gray[bit_index]),
        .sync_out (write_gray_link[bit_index])
      );
    end
  endgenerate

  assign empty = read_gray == write_gray_link;

  // The read data register of the SRAM wrappers holds one record. A read
  // is issued only when that record has gone or goes in this cycle.
  assign fetch     = ~empty & ~fetch_pending & (~buffer_valid | record_take);
  assign read_next = read_count + 9'd1;

  always @(posedge clk_readout or negedge flush_link_n) begin
    if (!flush_link_n) begin
      read_count    <= 9'd0;
      read_gray     <= 9'd0;
      fetch_pending <= 1'b0;
      buffer_valid  <= 1'b0;
    end else begin
      if (fetch) begin
        read_count <= read_next;
        read_gray  <= read_next ^ {1'b0, read_next[8:1]};
      end
      fetch_pending <= fetch;
      buffer_valid  <= fetch_pending | (buffer_valid & ~record_take);
    end
  end

  assign record_valid = buffer_valid;
  assign read_need    = ~empty | fetch_pending | buffer_valid;

endmodule
