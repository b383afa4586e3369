// ============================================================================
// fit_queue.v
// Window queue and record horizon
// ============================================================================

module fit_queue (
  input  wire         clk,
  input  wire         rst_n,
  input  wire [31:0]  ts_frame,
  input  wire         slot_valid,
  input  wire [3:0]   slot_channel,
  input  wire         slot_trigger,
  input  wire [71:0]  slot_samples,
  input  wire [11:0]  slot_pedestal,
  output reg          win_ready,
  input  wire         win_take,
  output reg          win_beat_valid,
  output reg  [1:0]   win_beat_index,
  output wire [95:0]  win_beat_data,
  input  wire         win_retire,
  output reg  [31:0]  horizon,
  output reg          trigger_accepted,
  output reg          trigger_dropped,
  output wire [7:0]   queue_level,
  output wire         need_clock,
  output reg  [31:0]  ts_copy,
  output wire         windows_open,
  output wire         busy
);

  // Window layout: three words from a base address of 3w
  localparam [7:0] LAST_BASE = 8'd252;
  localparam [6:0] WINDOWS   = 7'd85;

  localparam [2:0] READ_IDLE   = 3'd0;
  localparam [2:0] READ_REFILL = 3'd1;
  localparam [2:0] READ_BEAT0  = 3'd2;
  localparam [2:0] READ_BEAT1  = 3'd3;
  localparam [2:0] READ_BEAT2  = 3'd4;

  // ==========================================================================
  // Declarations
  // ==========================================================================

  wire [15:0]  channel_open;
  wire [63:0]  channel_step;
  wire [127:0] channel_base;

  reg  [7:0]   allocate_base;
  reg  [7:0]   head_base;
  reg  [7:0]   read_base;
  reg  [2:0]   read_state;
  reg  [6:0]   queue_count;
  reg  [6:0]   complete_count;
  reg  [6:0]   used_count;

  reg  [31:0]  head_stamp;
  reg  [127:0] taken_stamp;
  reg  [1:0]   taken_write;
  reg  [1:0]   taken_read;
  reg  [2:0]   taken_count;

  reg          memory_enable;
  reg          memory_write;
  reg  [7:0]   memory_addr;
  reg  [95:0]  memory_wdata;
  reg  [7:0]   memory_fields;
  wire [95:0]  memory_wmask;
  wire [95:0]  memory_rdata;

  reg          pipe1_valid;
  reg          pipe1_refill;
  reg  [1:0]   pipe1_index;
  reg          pipe2_valid;
  reg          pipe2_refill;
  reg  [1:0]   pipe2_index;
  reg          pipe3_refill;

  // ==========================================================================
  // Time base
  // ==========================================================================

  wire [31:0] new_stamp;

  // ts_frame comes from the partition's free-running port register. In every
  // slot it holds the frame number plus one, so the window's first sample,
  // four frames back, is ts_frame - 5. Between frames the same value is the
  // last frame received less four.
  assign new_stamp = ts_frame - 32'd5;

  // The value that the horizon last saw, for the partition's clock request
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ts_copy <= 32'd0;
    end else begin
      ts_copy <= ts_frame;
    end
  end

  // ==========================================================================
  // Channel slots
  // ==========================================================================

  // Channel c owns cycle c of the sixteen after the frame, and writes at most
  // once a frame, so no write ever waits.
  wire [11:0] sample_now;
  wire [11:0] age1;
  wire [11:0] age2;
  wire [11:0] age3;
  wire [11:0] age4;
  wire [11:0] age5;

  assign sample_now = slot_samples[11:0];
  assign age1       = slot_samples[23:12];
  assign age2       = slot_samples[35:24];
  assign age3       = slot_samples[47:36];
  assign age4       = slot_samples[59:48];
  assign age5       = slot_samples[71:60];

  // Channel state
  wire       is_open;
  wire [3:0] step;
  wire [7:0] base;
  wire       full;
  wire       triggered;
  wire       allocate;
  wire       drop;
  wire       close;
  wire       write_first;
  wire       write_second;
  wire       write_samples;
  wire       write_header;
  wire       write_now;

  assign is_open   = channel_open[slot_channel];
  assign step      = channel_step[4*slot_channel +: 4] + 4'd1;
  assign base      = channel_base[8*slot_channel +: 8];
  assign full      = used_count == WINDOWS;
  assign triggered = slot_valid & ~is_open & slot_trigger;
  assign allocate  = triggered & ~full;
  assign drop      = triggered & full;

  // Write schedule by frame of the window (trigger frame is step 0):
  // step 0 header, 1 samples 0-5, 3 samples 6-7, 8 samples 8-12, 11 samples 13-15
  assign write_first   = slot_valid & is_open & ((step == 4'd1) | (step == 4'd3));
  assign write_second  = slot_valid & is_open & ((step == 4'd8) | (step == 4'd11));
  assign close         = slot_valid & is_open & (step == 4'd11);
  assign write_samples = write_first | write_second;
  assign write_header  = allocate;
  assign write_now     = write_samples | write_header;

  genvar channel;
  generate
    for (channel = 0; channel < 16; channel = channel + 1) begin : g_channel
      reg       open;
      reg [3:0] frame;
      reg [7:0] start;
      wire      selected;

      assign selected = slot_channel == channel;

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          open  <= 1'b0;
          frame <= 4'd0;
          start <= 8'd0;
        end else if (selected & allocate) begin
          open  <= 1'b1;
          frame <= 4'd0;
          start <= allocate_base;
        end else if (selected & slot_valid & open) begin
          open  <= ~close;
          frame <= step;
        end
      end

      assign channel_open[channel]         = open;
      assign channel_step[4*channel +: 4]  = frame;
      assign channel_base[8*channel +: 8]  = start;
    end
  endgenerate

  // Word data: the mask picks the fields that each step writes
  wire [95:0] first_word;
  wire [95:0] second_word;
  wire [95:0] header_word;
  wire [7:0]  step_fields;

  assign first_word  = {sample_now, age1, sample_now, age1, age2, age3, age4, age5};
  assign second_word = {sample_now, age1, age2, sample_now, age1, age2, age3, age4};
  assign header_word = {48'd0, slot_pedestal, new_stamp, slot_channel};

  assign step_fields = (step == 4'd1) ? 8'h3f :
                       (step == 4'd3) ? 8'hc0 :
                       (step == 4'd8) ? 8'h1f :
                                        8'he0;

  // ==========================================================================
  // Window reads
  // ==========================================================================

  wire       read_issue;
  wire [7:0] read_addr;
  wire [7:0] head_next;
  wire [1:0] beat_index;

  assign read_issue = (read_state != READ_IDLE) & ~write_now;
  assign head_next  = (head_base == LAST_BASE) ? 8'd0 : head_base + 8'd3;

  assign beat_index = (read_state == READ_BEAT1) ? 2'd1 :
                      (read_state == READ_BEAT2) ? 2'd2 :
                                                   2'd0;

  assign read_addr  = (read_state == READ_REFILL) ? head_base + 8'd2 :
                      (read_state == READ_BEAT0)  ? read_base :
                      (read_state == READ_BEAT1)  ? read_base + 8'd1 :
                                                    read_base + 8'd2;

  // The next head's stamp is read ahead of the beats, so it has landed
  // before the engine can take again.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_state <= READ_IDLE;
      read_base  <= 8'd0;
    end else if (win_take) begin
      read_state <= (queue_count > 7'd1) ? READ_REFILL : READ_BEAT0;
      read_base  <= head_base;
    end else if (read_issue) begin
      read_state <= (read_state == READ_BEAT2) ? READ_IDLE : read_state + 3'd1;
    end
  end

  // Read landing: address register, then the wrapper's two-cycle read
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pipe1_valid    <= 1'b0;
      pipe1_refill   <= 1'b0;
      pipe1_index    <= 2'd0;
      pipe2_valid    <= 1'b0;
      pipe2_refill   <= 1'b0;
      pipe2_index    <= 2'd0;
      pipe3_refill   <= 1'b0;
      win_beat_valid <= 1'b0;
      win_beat_index <= 2'd0;
    end else begin
      pipe1_valid    <= read_issue & (read_state != READ_REFILL);
      pipe1_refill   <= read_issue & (read_state == READ_REFILL);
      pipe1_index    <= beat_index;
      pipe2_valid    <= pipe1_valid;
      pipe2_refill   <= pipe1_refill;
      pipe2_index    <= pipe1_index;
      pipe3_refill   <= pipe2_refill;
      win_beat_valid <= pipe2_valid;
      win_beat_index <= pipe2_index;
    end
  end

  // Beats come straight from the wrapper's read register
  assign win_beat_data = memory_rdata;

  // ==========================================================================
  // Memory port
  // ==========================================================================

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      memory_enable <= 1'b0;
      memory_write  <= 1'b0;
      memory_addr   <= 8'd0;
      memory_fields <= 8'd0;
      memory_wdata  <= 96'd0;
    end else begin
      memory_enable <= write_now | read_issue;
      memory_write  <= write_now;
      if (write_header) begin
        memory_addr   <= allocate_base + 8'd2;
        memory_fields <= 8'hff;
        memory_wdata  <= header_word;
      end else if (write_samples) begin
        memory_addr   <= write_second ? base + 8'd1 : base;
        memory_fields <= step_fields;
        memory_wdata  <= write_second ? second_word : first_word;
      end else if (read_issue) begin
        memory_addr   <= read_addr;
      end
    end
  end

  genvar field;
  generate
    for (field = 0; field < 8; field = field + 1) begin : g_mask
      assign memory_wmask[12*field +: 12] = {12{memory_fields[field]}};
    end
  endgenerate

  // Two 256x48 macros side by side as one 96-bit word
  sram_1p #(
    .ADDR_BITS (8),
    .DATA_BITS (48)
  ) u_window_low (
    .clk    (clk),
    .enable (memory_enable),
    .write  (memory_write),
    .addr   (memory_addr),
    .wdata  (memory_wdata[47:0]),
    .wmask  (memory_wmask[47:0]),
    .rdata  (memory_rdata[47:0])
  );

  sram_1p #(
    .ADDR_BITS (8),
    .DATA_BITS (48)
  ) u_window_high (
    .clk    (clk),
    .enable (memory_enable),
    .write  (memory_write),
    .addr   (memory_addr),
    .wdata  (memory_wdata[95:48]),
    .wmask  (memory_wmask[95:48]),
    .rdata  (memory_rdata[95:48])
  );

  // ==========================================================================
  // Queue counts
  // ==========================================================================

  wire release_window;

  assign release_window = read_issue & (read_state == READ_BEAT2);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      allocate_base  <= 8'd0;
      head_base      <= 8'd0;
      queue_count    <= 7'd0;
      complete_count <= 7'd0;
      used_count     <= 7'd0;
    end else begin
      if (allocate) begin
        allocate_base <= (allocate_base == LAST_BASE) ? 8'd0 : allocate_base + 8'd3;
      end
      if (win_take) begin
        head_base <= head_next;
      end
      queue_count    <= queue_count + {6'd0, allocate} - {6'd0, win_take};
      complete_count <= complete_count + {6'd0, close} - {6'd0, win_take};
      used_count     <= used_count + {6'd0, allocate} - {6'd0, release_window};
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      win_ready <= 1'b0;
    end else begin
      win_ready <= (complete_count != 7'd0) & (read_state == READ_IDLE);
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trigger_accepted <= 1'b0;
      trigger_dropped  <= 1'b0;
    end else begin
      trigger_accepted <= allocate;
      trigger_dropped  <= drop;
    end
  end

  assign queue_level = {1'b0, queue_count};
  assign need_clock  = (complete_count != 7'd0) | (taken_count != 3'd0);

  // ==========================================================================
  // Clock requests
  // ==========================================================================

  // Every register here that can change without a new slot, ts_frame,
  // win_take or win_retire is covered by busy. The gate's hold, and
  // fit_clk_en after a take or retire, carry the horizon through both
  // rec_horizon stages.
  assign windows_open = |channel_open;
  assign busy         = windows_open | (queue_count != 7'd0) | (taken_count != 3'd0) |
                        (read_state != READ_IDLE) | pipe1_valid | pipe1_refill | pipe2_valid |
                        pipe2_refill | pipe3_refill | win_beat_valid | memory_enable |
                        trigger_accepted | trigger_dropped;

  // ==========================================================================
  // Horizon
  // ==========================================================================

  // A window allocated into an empty queue becomes the head at once. Any
  // other new head gets its stamp from the refill read. Until that lands the
  // old head's stamp is used, which is never later than the new one.
  wire becomes_head;

  assign becomes_head = allocate & ((queue_count == 7'd0) | ((queue_count == 7'd1) & win_take));

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_stamp <= 32'd0;
    end else if (becomes_head) begin
      head_stamp <= new_stamp;
    end else if (pipe3_refill) begin
      head_stamp <= memory_rdata[35:4];
    end
  end

  // Taken windows, oldest first, until their last record is on the port.
  // The engine holds two and the output stage one, so four entries suffice.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      taken_write <= 2'd0;
      taken_read  <= 2'd0;
      taken_count <= 3'd0;
    end else begin
      if (win_take) begin
        taken_write <= taken_write + 2'd1;
      end
      if (win_retire) begin
        taken_read <= taken_read + 2'd1;
      end
      taken_count <= taken_count + {2'd0, win_take} - {2'd0, win_retire};
    end
  end

  genvar entry;
  generate
    for (entry = 0; entry < 4; entry = entry + 1) begin : g_taken
      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          taken_stamp[32*entry +: 32] <= 32'd0;
        end else if (win_take & (taken_write == entry)) begin
          taken_stamp[32*entry +: 32] <= head_stamp;
        end
      end
    end
  endgenerate

  // ts_frame is 0 after reset, so the reset value is frame -1 less four
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      horizon <= 32'hffff_fffb;
    end else if (taken_count != 3'd0) begin
      horizon <= taken_stamp[32*taken_read +: 32];
    end else if (queue_count != 7'd0) begin
      horizon <= head_stamp;
    end else begin
      horizon <= new_stamp;
    end
  end

endmodule
