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
  output wire         windows_open,
  output wire         busy_next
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

  reg  [7:0]   allocate_base;
  reg  [7:0]   head_base;
  reg  [7:0]   read_base;
  reg  [2:0]   read_state;
  reg  [6:0]   queue_count;
  reg  [6:0]   complete_count;
  reg  [6:0]   used_count;
  reg          queue_full;

  // Level flags for the head stamp and the horizon, kept apart from the
  // counters so that no count compare lies on those paths
  (* keep *) reg queue_empty;
  (* keep *) reg queue_single;

  reg  [31:0]  head_stamp;
  reg  [127:0] taken_stamp;
  reg  [1:0]   taken_write;
  reg  [1:0]   taken_read;
  reg  [2:0]   taken_count;
  wire [2:0]   taken_next;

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

  wire         allocate;

  // ==========================================================================
  // Time base
  // ==========================================================================

  // The queue reads the partition's time-base register, 1.4 mm north beside
  // the pins, only through this copy. The copy is loaded on every edge of the
  // branch, so while a frame's slots pass the slot stage it holds the frame
  // number plus one, and the window's first sample, four frames back, is
  // time_base - 5. Between frames the same value is the last frame received
  // less four.
  (* keep *) reg [31:0] time_base;
  wire           [31:0] new_stamp;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      time_base <= 32'd0;
    end else begin
      time_base <= ts_frame;
    end
  end

  assign new_stamp = time_base - 32'd5;

  // ==========================================================================
  // Slot stage
  // ==========================================================================

  // The ingest's slot registers stand about 300 um south, so each slot is
  // registered here before any logic uses it. The channel is decoded one-hot
  // into three copies, one for each group of loads below.
  reg         stage_valid;
  reg  [3:0]  stage_channel;
  reg         stage_trigger;
  reg  [71:0] stage_samples;
  reg  [11:0] stage_pedestal;

  (* keep *) reg [15:0] select_state;
  (* keep *) reg [15:0] select_base;
  (* keep *) reg [15:0] select_update;

  wire [15:0] slot_select;

  assign slot_select = slot_valid ? (16'd1 << slot_channel) : 16'd0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid   <= 1'b0;
      stage_trigger <= 1'b0;
      select_state  <= 16'd0;
      select_base   <= 16'd0;
      select_update <= 16'd0;
    end else begin
      stage_valid   <= slot_valid;
      stage_trigger <= slot_valid & slot_trigger;
      select_state  <= slot_select;
      select_base   <= slot_select;
      select_update <= slot_select;
    end
  end

  always @(posedge clk) begin
    if (slot_valid) begin
      stage_channel  <= slot_channel;
      stage_samples  <= slot_samples;
      stage_pedestal <= slot_pedestal;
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

  assign sample_now = stage_samples[11:0];
  assign age1       = stage_samples[23:12];
  assign age2       = stage_samples[35:24];
  assign age3       = stage_samples[47:36];
  assign age4       = stage_samples[59:48];
  assign age5       = stage_samples[71:60];

  // Each channel decodes its next write from its own frame counter, so the
  // select only picks flags. The counter holds the window's last frame, and
  // the slot serves the next: header in frame 0, samples 0-5 in frame 1,
  // 6-7 in 3, 8-12 in 8 and 13-15 in 11, which closes the window.
  wire [15:0] channel_open;
  wire [15:0] open_flags;
  wire [15:0] first_flags;
  wire [15:0] second_flags;
  wire [15:0] close_flags;
  wire [15:0] upper_flags;
  wire [15:0] base_bits [0:7];

  genvar channel;
  genvar position;
  generate
    for (channel = 0; channel < 16; channel = channel + 1) begin : g_channel
      reg       open;
      reg [3:0] frame;
      reg [7:0] start;

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          open  <= 1'b0;
          frame <= 4'd0;
          start <= 8'd0;
        end else if (select_update[channel] & allocate) begin
          open  <= 1'b1;
          frame <= 4'd0;
          start <= allocate_base;
        end else if (select_update[channel] & open) begin
          open  <= frame != 4'd10;
          frame <= frame + 4'd1;
        end
      end

      assign channel_open[channel] = open;
      assign open_flags[channel]   = select_state[channel] & open;
      assign first_flags[channel]  = select_state[channel] & open & ((frame == 4'd0) | (frame == 4'd2));
      assign second_flags[channel] = select_state[channel] & open & ((frame == 4'd7) | (frame == 4'd10));
      assign close_flags[channel]  = select_state[channel] & open & (frame == 4'd10);
      assign upper_flags[channel]  = select_state[channel] & ((frame == 4'd2) | (frame == 4'd10));

      for (position = 0; position < 8; position = position + 1) begin : g_base
        assign base_bits[position][channel] = select_base[channel] & start[position];
      end
    end
  endgenerate

  // Selected channel
  wire       is_open;
  wire       upper;
  wire [7:0] base;

  assign is_open = |open_flags;
  assign upper   = |upper_flags;

  generate
    for (position = 0; position < 8; position = position + 1) begin : g_base_select
      assign base[position] = |base_bits[position];
    end
  endgenerate

  // Slot decisions
  wire drop;
  wire close;
  wire write_first;
  wire write_second;
  wire write_samples;
  wire write_header;
  wire write_now;

  assign allocate      = stage_trigger & ~is_open & ~queue_full;
  assign drop          = stage_trigger & ~is_open & queue_full;
  assign write_first   = |first_flags;
  assign write_second  = |second_flags;
  assign close         = |close_flags;
  assign write_samples = write_first | write_second;
  assign write_header  = allocate;
  assign write_now     = write_samples | write_header;

  // Word data: the mask picks the fields that each write fills
  wire [95:0] first_word;
  wire [95:0] second_word;
  wire [95:0] header_word;
  wire [7:0]  step_fields;

  assign first_word  = {sample_now, age1, sample_now, age1, age2, age3, age4, age5};
  assign second_word = {sample_now, age1, age2, sample_now, age1, age2, age3, age4};
  assign header_word = {48'd0, stage_pedestal, new_stamp, stage_channel};

  assign step_fields = write_second ? (upper ? 8'he0 : 8'h1f) :
                                      (upper ? 8'hc0 : 8'h3f);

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
      read_state <= (queue_empty | queue_single) ? READ_BEAT0 : READ_REFILL;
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

  wire       release_window;
  wire [6:0] queue_next;
  wire [6:0] used_next;

  assign release_window = read_issue & (read_state == READ_BEAT2);
  assign queue_next     = queue_count + {6'd0, allocate} - {6'd0, win_take};
  assign used_next      = used_count + {6'd0, allocate} - {6'd0, release_window};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      allocate_base  <= 8'd0;
      head_base      <= 8'd0;
      queue_count    <= 7'd0;
      complete_count <= 7'd0;
      used_count     <= 7'd0;
      queue_empty    <= 1'b1;
      queue_single   <= 1'b0;
      queue_full     <= 1'b0;
    end else begin
      if (allocate) begin
        allocate_base <= (allocate_base == LAST_BASE) ? 8'd0 : allocate_base + 8'd3;
      end
      if (win_take) begin
        head_base <= head_next;
      end
      queue_count    <= queue_next;
      complete_count <= complete_count + {6'd0, close} - {6'd0, win_take};
      used_count     <= used_next;
      queue_empty    <= queue_next == 7'd0;
      queue_single   <= queue_next == 7'd1;
      queue_full     <= used_next == WINDOWS;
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

  // The branch must stay open while any register here can change without a
  // new slot, ts_frame, win_take or win_retire: a slot in the stage, an open
  // window, a queued or taken window, a read, a memory access, or a trigger
  // count. The gate's enable register takes that as it will stand after the
  // next edge. A term left out is always covered by another: a closing
  // window writes the memory, a trigger is accepted, dropped or finds its
  // window open, and every read sets memory_enable. The gate's hold, and
  // fit_clk_en after a take or retire, carry the change on to rec_horizon.
  assign windows_open = |channel_open;
  assign busy_next    = slot_valid | windows_open | stage_trigger |
                        (~queue_empty & ~(queue_single & win_take)) | (taken_next != 3'd0) |
                        win_take | (read_state != READ_IDLE) | pipe1_valid | pipe1_refill |
                        pipe2_valid | pipe2_refill;

  // ==========================================================================
  // Horizon
  // ==========================================================================

  // A window allocated into an empty queue becomes the head at once. Any
  // other new head gets its stamp from the refill read. Until that lands the
  // old head's stamp is used, which is never later than the new one.
  wire becomes_head;

  assign becomes_head = allocate & (queue_empty | (queue_single & win_take));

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
  assign taken_next = taken_count + {2'd0, win_take} - {2'd0, win_retire};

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
      taken_count <= taken_next;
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

  // The time base is 0 after reset, so the reset value is frame -1 less four
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      horizon <= 32'hffff_fffb;
    end else if (taken_count != 3'd0) begin
      horizon <= taken_stamp[32*taken_read +: 32];
    end else if (!queue_empty) begin
      horizon <= head_stamp;
    end else begin
      horizon <= new_stamp;
    end
  end

endmodule
