// ============================================================================
// psd_tb.sv
// Self-checking testbench of the PSD back end
// ============================================================================

`timescale 1ns/1ps

module psd_tb;

  // ==========================================================================
  // Run settings
  // ==========================================================================

  localparam real LINK_PERIOD    = 25.0;
  localparam real APB_PERIOD     = 50.0;
  localparam real CLOCK_GRID     = 150.0;
  localparam int  CORE_RESET_CYCLES = 30;
  localparam real LINK_RESET_NS  = 4 * LINK_PERIOD;
  localparam real APB_RESET_NS   = 4 * APB_PERIOD;
  localparam int  APB_TIMEOUT    = 2000;
  localparam int  MAX_ERRORS     = 20;
  localparam int  QUIET_CYCLES   = 4000;
  localparam int  LATENCY_ALLOWANCE = 600;

  string test_name;
  int    seed;
  real   core_period;
  int    errors;

  initial begin
    test_name   = "workload";
    seed        = 1;
    core_period = 7.5;
    errors      = 0;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
  end

  // ==========================================================================
  // Clocks
  // ==========================================================================

  logic clk_core = 1'b0;
  logic clk_link = 1'b0;
  logic clk_apb  = 1'b0;

  // Phases chosen so that no two clocks ever have an edge at the same time
  initial begin
    #0.5;
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #1.7;
    forever #(LINK_PERIOD / 2.0) clk_link = ~clk_link;
  end

  initial begin
    #2.9;
    forever #(APB_PERIOD / 2.0) clk_apb = ~clk_apb;
  end

  longint core_cycle = 0;
  longint link_cycle = 0;
  longint apb_cycle  = 0;

  always @(posedge clk_core) core_cycle <= core_cycle + 1;
  always @(posedge clk_link) link_cycle <= link_cycle + 1;
  always @(posedge clk_apb)  apb_cycle  <= apb_cycle + 1;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  // The resets start high and fall 0.1 ns into the run (start_run): a reset
  // that is low from time zero has no falling edge, so a two-state
  // simulation from set initial values would not apply the asynchronous
  // resets until a clock edge, where silicon applies them at once
  logic         rst_core_n = 1'b1;
  logic         rst_link_n = 1'b1;
  logic         rst_apb_n  = 1'b1;
  logic [191:0] adc0_data  = '0;
  logic [191:0] adc1_data  = '0;
  logic [191:0] adc2_data  = '0;
  logic [191:0] adc3_data  = '0;
  logic         adc_valid  = 1'b0;
  wire  [31:0]  link_data;
  wire          link_valid;
  wire          link_last;
  logic         link_ready = 1'b0;
  logic         apb_psel    = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite  = 1'b0;
  logic [15:0]  apb_paddr   = '0;
  logic [31:0]  apb_pwdata  = '0;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  logic         scan_en   = 1'b0;
  logic         scan_mode = 1'b0;
  logic [18:0]  scan_in   = '0;
  wire  [18:0]  scan_out;

  psd_top dut (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .adc0_data   (adc0_data),
    .adc1_data   (adc1_data),
    .adc2_data   (adc2_data),
    .adc3_data   (adc3_data),
    .adc0_valid  (adc_valid),
    .adc1_valid  (adc_valid),
    .adc2_valid  (adc_valid),
    .adc3_valid  (adc_valid),
    .clk_link    (clk_link),
    .rst_link_n  (rst_link_n),
    .link_data   (link_data),
    .link_valid  (link_valid),
    .link_last   (link_last),
    .link_ready  (link_ready),
    .clk_apb     (clk_apb),
    .rst_apb_n   (rst_apb_n),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ==========================================================================
  // Messages and verdict
  // ==========================================================================

  function automatic void fail(string message);
    errors++;
    $display("ERROR %0.1f ns: %s", $realtime, message);
    if (errors >= MAX_ERRORS) begin
      $display("%0d errors, run stopped", errors);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("%0.1f ns: %s", $realtime, message);
  endfunction

  task automatic finish_run();
    repeat (20) @(posedge clk_apb);
`ifdef RTL_PROBES
    loop_summary();
`endif
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // ==========================================================================
  // Case files
  // ==========================================================================

  // Stimulus words: a 64-word header for each segment, then its frame deltas,
  // two to a word
  localparam int STIM_WORDS     = 65536;
  localparam int RECORD_WORDS   = 16384;
  localparam int HEADER_WORDS   = 64;
  localparam int MAX_SEGMENTS   = 16;
  localparam logic [23:0] SEGMENT_MARK = 24'h534547;

  logic [63:0]  stim          [0:STIM_WORDS-1];
  logic [159:0] expected      [0:RECORD_WORDS-1];
  logic [31:0]  template_word [0:255];
  logic [31:0]  template_sparse [0:255];
  bit           sparse_loaded = 1'b0;

  int segment_count;
  int segment_header [0:MAX_SEGMENTS-1];
  int segment_record [0:MAX_SEGMENTS-1];

  task automatic load_cases();
    string stem;
    int    pointer;
    int    record;
    for (int i = 0; i < STIM_WORDS; i++) stim[i] = '0;
    for (int i = 0; i < RECORD_WORDS; i++) expected[i] = '0;
    stem = {"tests/cases/", test_name};
    $readmemh("tests/cases/templates.hex", template_word);
    $readmemh("tests/cases/templates_sparse.hex", template_sparse);
    $readmemh({stem, ".stim.hex"}, stim);
    $readmemh({stem, ".records.hex"}, expected);
    pointer = 0;
    record = 0;
    segment_count = 0;
    while (stim[pointer][63:40] == SEGMENT_MARK && segment_count < MAX_SEGMENTS) begin
      segment_header[segment_count] = pointer;
      segment_record[segment_count] = record;
      record += int'(stim[pointer + 1][31:0]);
      pointer += HEADER_WORDS + (int'(stim[pointer + 1][63:32]) + 1) / 2;
      segment_count++;
    end
    if (segment_count == 0) fail({"no segment in ", stem, ".stim.hex"});
    note($sformatf("%s: %0d segments, %0d records", test_name, segment_count, record));
  endtask

  // Header fields
  function automatic int seg_frames(int s);
    return int'(stim[segment_header[s]][31:0]);
  endfunction

  function automatic int seg_deltas(int s);
    return int'(stim[segment_header[s] + 1][63:32]);
  endfunction

  function automatic int seg_records(int s);
    return int'(stim[segment_header[s] + 1][31:0]);
  endfunction

  function automatic int seg_noise(int s);
    return int'(stim[segment_header[s] + 2][63:48]);
  endfunction

  function automatic int unsigned seg_seed(int s);
    return int'(stim[segment_header[s] + 2][47:32]);
  endfunction

  function automatic bit seg_program_limits(int s);
    return stim[segment_header[s] + 2][1];
  endfunction

  function automatic logic [15:0] seg_min_gradient(int s, int p);
    return stim[segment_header[s] + 3][16*p +: 16];
  endfunction

  function automatic logic [15:0] seg_min_amplitude(int s, int p);
    return stim[segment_header[s] + 4][16*p +: 16];
  endfunction

  function automatic int seg_certain(int s, int p, int field);
    return int'(stim[segment_header[s] + 5 + p][16*(3-field) +: 16]);
  endfunction

  function automatic logic [11:0] seg_baseline(int s, int lane);
    return stim[segment_header[s] + 9 + lane / 4][16*(lane % 4) +: 12];
  endfunction

  function automatic logic [11:0] seg_pedestal(int s, int lane);
    return stim[segment_header[s] + 25 + lane / 4][16*(lane % 4) +: 12];
  endfunction

  function automatic logic [11:0] seg_threshold(int s, int lane);
    return stim[segment_header[s] + 41 + lane / 4][16*(lane % 4) +: 12];
  endfunction

  function automatic int seg_measure_first(int s);
    return int'(stim[segment_header[s] + 57][31:16]);
  endfunction

  function automatic int seg_measure_last(int s);
    return int'(stim[segment_header[s] + 57][15:0]);
  endfunction

  function automatic int seg_mark(int s, int k);
    return int'(stim[segment_header[s] + 58][16*k +: 16]);
  endfunction

  function automatic bit seg_program_change_limit(int s);
    return stim[segment_header[s] + 2][2];
  endfunction

  function automatic bit seg_sparse(int s);
    return stim[segment_header[s] + 2][3];
  endfunction

  // Template word of the image in use, the sparse one once a segment has asked for it
  function automatic logic [31:0] image_word(int w);
    return sparse_loaded ? template_sparse[w] : template_word[w];
  endfunction

  function automatic logic [15:0] seg_change_limit(int s, int p);
    return stim[segment_header[s] + 59][16*p +: 16];
  endfunction

  // ==========================================================================
  // ADC frames
  // ==========================================================================

  function automatic int unsigned noise_hash(int unsigned seed_value, int unsigned frame,
                                             int unsigned lane);
    int unsigned x;
    x = seed_value ^ (frame * 32'h9E3779B1) ^ (lane * 32'h85EBCA77);
    x = x ^ (x >> 16);
    x = x * 32'h7FEB352D;
    x = x ^ (x >> 15);
    x = x * 32'h846CA68B;
    x = x ^ (x >> 16);
    return x;
  endfunction

  function automatic int noise(int amplitude, int unsigned seed_value, int unsigned frame,
                               int unsigned lane);
    int unsigned x;
    int unsigned range;
    if (amplitude == 0) return 0;
    x = noise_hash(seed_value, frame, lane);
    range = amplitude + 1;
    return int'((x & 32'hFFFF) % range) + int'((x >> 16) % range) - amplitude;
  endfunction

  // Frame source: 0 stopped, 1 segment frames, 2 baseline frames of the segment
  int          frame_mode     = 0;
  int          frame_segment  = 0;
  int          frame_index    = 0;
  int          frame_pointer  = 0;
  int          frame_spacing  = 16;
  int          frame_jitter   = 0;
  int          since_frame    = 1000;
  int          frames_sent    = 0;
  int unsigned frame_count    = 0;
  bit          core_in_reset  = 1'b1;
  bit          frame_force    = 1'b0;
  int          jitter_wait    = 0;
  longint      frame_cycle    [0:4095];

  task automatic drive_frame();
    logic [11:0] value [0:63];
    int          extra [0:63];
    logic [31:0] delta;
    int          sample;
    int          lane;
    for (int i = 0; i < 64; i++) extra[i] = 0;
    if (frame_mode == 1) begin
      while (frame_pointer < seg_deltas(frame_segment)) begin
        delta = stim[segment_header[frame_segment] + HEADER_WORDS + frame_pointer / 2][32*(frame_pointer % 2) +: 32];
        if (int'(delta[31:20]) != frame_index) break;
        lane = int'(delta[19:14]);
        extra[lane] += int'($signed(delta[13:0]));
        frame_pointer++;
      end
    end
    for (int i = 0; i < 64; i++) begin
      sample = int'(seg_baseline(frame_segment, i)) + extra[i];
      if (frame_mode == 1)
        sample += noise(seg_noise(frame_segment), seg_seed(frame_segment), frame_index, i);
      if (sample < 0) sample = 0;
      if (sample > 4095) sample = 4095;
      value[i] = sample[11:0];
    end
    for (int c = 0; c < 16; c++) begin
      adc0_data[12*c +: 12] = value[c];
      adc1_data[12*c +: 12] = value[16 + c];
      adc2_data[12*c +: 12] = value[32 + c];
      adc3_data[12*c +: 12] = value[48 + c];
    end
    adc_valid = 1'b1;
    frames_sent++;
    if (!core_in_reset) frame_count++;
    if (frame_mode == 1) begin
      frame_cycle[frame_index] = core_cycle;
      frame_index++;
      if (frame_index >= seg_frames(frame_segment)) frame_mode = 2;
    end
  endtask

  always @(negedge clk_core) begin
    adc_valid = 1'b0;
    if (since_frame < 100000) since_frame++;
    if (frame_force) begin
      frame_force = 1'b0;
      drive_frame();
      since_frame = 0;
    end else if (frame_mode != 0 && since_frame >= frame_spacing + jitter_wait) begin
      drive_frame();
      since_frame = 0;
      jitter_wait = frame_jitter > 0 ? $urandom_range(frame_jitter, 0) : 0;
    end
  end

  task automatic start_frames(int s);
    frame_segment = s;
    frame_index   = 0;
    frame_pointer = 0;
    frame_mode    = seg_frames(s) > 0 ? 1 : 2;
  endtask

  task automatic stop_frames();
    frame_mode = 0;
    @(negedge clk_core);
  endtask

  task automatic wait_frame_index(int index);
    while (frame_mode == 1 && frame_index < index) @(posedge clk_core);
  endtask

  task automatic wait_segment_frames();
    while (frame_mode == 1) @(posedge clk_core);
  endtask

  // ==========================================================================
  // Scoreboard
  // ==========================================================================

  localparam int MAX_WINDOWS = 4096;
  localparam int MAX_ENTRIES = 8192;

  // Expected word: [63:0] record, [79:64] window, [95:80] group, [99:96]
  // partition, [103:100] choice, [107:104] choices in the group, [108] may be
  // dropped, [109] first record of its window, [110] last, [127:112] window
  // number within its partition, [143:128] cycles of its fit
  bit          sb_active      = 1'b0;
  int          sb_segment     = 0;
  int          sb_first       = 0;
  int          sb_end         = 0;
  int          sb_next        = 0;
  int          sb_received    = 0;
  int          sb_lost        = 0;
  int          sb_loss_budget = 0;
  int          sb_last_loss   = 0;
  bit          sb_closing     = 1'b0;
  real         sb_close_until = 0.0;
  logic [31:0] sb_base        = '0;
  logic [31:0] offset_now     = '0;
  logic [31:0] offset_next    = '0;
  bit          offset_switch  = 1'b0;
  byte         window_state  [0:MAX_WINDOWS-1];
  int          group_window  [0:MAX_WINDOWS-1];
  longint      window_cycle  [0:MAX_WINDOWS-1];
  bit          entry_done    [0:MAX_ENTRIES-1];
  real         presented_at   = 0.0;
  longint      last_record_cycle = 0;

  // Global order of the records on the link, by internal stamp and then
  // partition, and the latency of each window's first record
  bit          order_seen      = 1'b0;
  logic [19:0] order_stamp     = '0;
  int          order_partition = 0;
  int          latency_allowance = 0;
  int          latency_worst     = 0;

  localparam byte WINDOW_PENDING  = 0;
  localparam byte WINDOW_STARTED  = 1;
  localparam byte WINDOW_EXCLUDED = 2;

  function automatic logic [63:0] expected_record(logic [159:0] entry, logic [31:0] offset);
    logic [63:0] record;
    record = entry[63:0];
    record[19:0] = record[19:0] + sb_base[19:0] + offset[19:0];
    record[63] = ^record[62:0];
    return record;
  endfunction

  function automatic bit entry_skippable(int j);
    logic [159:0] entry;
    int window;
    int group;
    entry = expected[j];
    window = int'(entry[79:64]);
    group = int'(entry[95:80]);
    if (entry_done[j - sb_first]) return 1'b1;
    if (window_state[window] == WINDOW_EXCLUDED) return 1'b1;
    if (group_window[group] >= 0 && group_window[group] != window) return 1'b1;
    return 1'b0;
  endfunction

  function automatic void sb_begin(int s);
    if (sb_active && sb_remaining() > 0 && !sb_closing)
      fail($sformatf("segment %0d still expects %0d records", sb_segment, sb_remaining()));
    sb_active      = 1'b1;
    sb_segment     = s;
    sb_first       = segment_record[s];
    sb_end         = segment_record[s] + seg_records(s);
    sb_next        = sb_first;
    sb_received    = 0;
    sb_lost        = 0;
    sb_loss_budget = 0;
    sb_closing     = 1'b0;
    sb_base        = frame_count;
    order_seen     = 1'b0;
    for (int i = 0; i < MAX_WINDOWS; i++) begin
      window_state[i] = WINDOW_PENDING;
      group_window[i] = -1;
      window_cycle[i] = 0;
    end
    for (int i = 0; i < MAX_ENTRIES; i++) entry_done[i] = 1'b0;
  endfunction

  function automatic void sb_advance();
    while (sb_next < sb_end && entry_skippable(sb_next)) sb_next++;
  endfunction

  function automatic int sb_remaining();
    int count;
    count = 0;
    for (int j = sb_next; j < sb_end; j++)
      if (!entry_skippable(j) && !expected[j][108]) count++;
    return count;
  endfunction

  function automatic int sb_pending_optional();
    int count;
    count = 0;
    for (int j = sb_next; j < sb_end; j++)
      if (!entry_skippable(j) && expected[j][108]) count++;
    return count;
  endfunction

  function automatic bit entry_matches(int j, logic [63:0] record, output bit switched);
    switched = 1'b0;
    if (expected_record(expected[j], offset_now) == record) return 1'b1;
    if (offset_switch && expected_record(expected[j], offset_next) == record) begin
      switched = 1'b1;
      return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic void sb_receive(logic [63:0] record);
    int found;
    int lost;
    int j;
    bit switched;
    logic [159:0] entry;
    int window;
    if (^record !== 1'b0) fail($sformatf("record %h has odd parity", record));
    if (!sb_active) begin
      fail($sformatf("record %h while no record is expected", record));
      return;
    end
    if (sb_closing && presented_at > sb_close_until) begin
      fail($sformatf("record %h started on the link after the core reset had flushed the FIFO",
                     record));
      return;
    end
    found = -1;
    lost = 0;
    j = sb_next;
    while (j < sb_end && j < sb_next + 1200) begin
      entry = expected[j];
      window = int'(entry[79:64]);
      if (entry_skippable(j)) begin
        j++;
        continue;
      end
      if (entry_matches(j, record, switched)) begin
        found = j;
        break;
      end
      if (window_state[window] == WINDOW_PENDING && entry[108]) begin
        j++;
        continue;
      end
      if (lost < sb_loss_budget) begin
        lost++;
        j++;
        continue;
      end
      break;
    end
    if (found < 0) begin
      check_order(record, offset_now);
      if (sb_next < sb_end)
        fail($sformatf("record %h, expected %h (segment %0d, entry %0d, %0d received)",
                       record, expected_record(expected[sb_next], offset_now), sb_segment,
                       sb_next - sb_first, sb_received));
      else
        fail($sformatf("record %h after every expected record of segment %0d", record,
                       sb_segment));
      return;
    end

    // Skipped entries: dropped windows, or records a link reset lost
    for (int k = sb_next; k < found; k++) begin
      if (entry_skippable(k)) continue;
      entry = expected[k];
      window = int'(entry[79:64]);
      if (window_state[window] == WINDOW_PENDING && entry[108]) begin
        window_state[window] = WINDOW_EXCLUDED;
      end else begin
        entry_done[k - sb_first] = 1'b1;
        sb_lost++;
        if (window_state[window] == WINDOW_PENDING) begin
          window_state[window] = WINDOW_STARTED;
          group_window[int'(entry[95:80])] = window;
        end
      end
    end
    if (lost > 0) sb_last_loss = lost;
    sb_loss_budget = 0;

    entry = expected[found];
    window = int'(entry[79:64]);
    if (window_state[window] == WINDOW_PENDING) begin
      window_state[window] = WINDOW_STARTED;
      group_window[int'(entry[95:80])] = window;
      window_cycle[window] = core_cycle;
    end
    entry_done[found - sb_first] = 1'b1;
    check_order(record, switched ? offset_next : offset_now);
    if (latency_allowance > 0 && entry[109]) check_latency(entry);
    if (switched) begin
      offset_now = offset_next;
      offset_switch = 1'b0;
    end
    sb_received++;
    last_record_cycle = core_cycle;
    sb_advance();
  endfunction

  // The merge's rule seen from the link: a record's internal stamp is never
  // earlier than the one before, and on equal stamps its partition is never
  // lower. Stamps are compared as 20-bit differences, which the runs keep
  // far below 2^19 frames.
  function automatic void check_order(logic [63:0] record, logic [31:0] offset);
    logic [19:0] stamp;
    logic [19:0] difference;
    int          partition;
    stamp = record[19:0] - offset[19:0];
    partition = int'(record[25:24]);
    difference = stamp - order_stamp;
    if (order_seen && (difference[19] || (difference == 0 && partition < order_partition)))
      fail($sformatf("record of frame %h, partition %0d, after one of frame %h, partition %0d",
                     stamp, partition, order_stamp, order_partition));
    order_seen = 1'b1;
    order_stamp = stamp;
    order_partition = partition;
  endfunction

  // A window's first record on the link within its fit's cycles and the
  // allowance of the run after its last sample. A horizon that stood still
  // in a quiet partition would hold it in the merge.
  function automatic void check_latency(logic [159:0] entry);
    int last_sample;
    int latency;
    last_sample = int'(entry[19:0]) + 15;
    latency = int'(core_cycle - frame_cycle[last_sample]);
    if (latency - int'(entry[143:128]) > latency_worst) latency_worst = latency - int'(entry[143:128]);
    if (latency > int'(entry[143:128]) + latency_allowance)
      fail($sformatf("first record of the window at frame %0d on the link %0d cycles after its last sample, fit %0d cycles",
                     int'(entry[19:0]), latency, int'(entry[143:128])));
  endfunction

  // A core reset ends the segment: what follows on the link must be records in order
  function automatic void sb_core_reset();
    order_seen = 1'b0;
    sb_closing = 1'b1;
    sb_close_until = $realtime + 4 * LINK_PERIOD;
  endfunction

  function automatic void sb_link_reset();
    sb_loss_budget = 300;
  endfunction

  // Per-partition counts: certain windows from the header, the rest as resolved
  int count_triggers [0:3];
  int count_dropped  [0:3];
  int count_records  [0:3];
  int count_limited  [0:3];
  int count_longest  [0:3];

  function automatic void sb_counts();
    logic [159:0] entry;
    int p;
    int window;
    int group;
    for (int q = 0; q < 4; q++) begin
      count_triggers[q] = seg_certain(sb_segment, q, 0);
      count_records[q]  = seg_certain(sb_segment, q, 1);
      count_limited[q]  = seg_certain(sb_segment, q, 2);
      count_dropped[q]  = 0;
      count_longest[q]  = seg_certain(sb_segment, q, 3);
    end
    for (int j = sb_first; j < sb_end; j++) begin
      entry = expected[j];
      if (!entry[108]) continue;
      p = int'(entry[99:96]);
      window = int'(entry[79:64]);
      group = int'(entry[95:80]);
      if (window_state[window] == WINDOW_STARTED) begin
        count_records[p]++;
        if (entry[109]) begin
          count_triggers[p]++;
          count_dropped[p] += int'(entry[103:100]);
          if (entry[61]) count_limited[p]++;
          if (int'(entry[143:128]) > count_longest[p]) count_longest[p] = int'(entry[143:128]);
        end
      end else if (entry[109] && entry[103:100] == 0 && group_window[group] < 0) begin
        count_dropped[p] += int'(entry[107:104]);
      end
    end
  endfunction

  // ==========================================================================
  // Link
  // ==========================================================================

  // Ready source: 0 always, 1 stalled, 2 random at ready_percent
  int          ready_mode    = 0;
  int          ready_percent = 50;
  bit          link_in_reset = 1'b1;
  bit          held_valid    = 1'b0;
  logic [31:0] held_data     = '0;
  bit          held_last     = 1'b0;
  bit          beat_high     = 1'b0;
  logic [31:0] low_word      = '0;
  int          beats_taken   = 0;

  // First and last beat of each record, from a chosen origin
  localparam int MAX_TIMED = 1024;

  real         timed_origin  = 0.0;
  int          timed_count   = 0;
  real         timed_first   [0:MAX_TIMED-1];
  real         timed_last    [0:MAX_TIMED-1];

  always @(negedge clk_link) begin
    case (ready_mode)
      0: link_ready = 1'b1;
      1: link_ready = 1'b0;
      default: link_ready = $urandom_range(99, 0) < ready_percent;
    endcase
  end

  // From a random start with the link reset synchroniser already low, the
  // power-on reset sees no falling edge and reaches the beat registers on
  // the second clk_link edge, through the link gate. The reset is judged
  // from the third edge on.
  always @(posedge clk_link) begin
    if (!rst_link_n || link_in_reset) begin
      if (link_valid && link_cycle >= 2) fail("link_valid high while the link side is in reset");
      held_valid = 1'b0;
    end else begin
      if (held_valid) begin
        if (!link_valid)
          fail("link_valid fell before the beat was taken");
        else if (link_data !== held_data || link_last !== held_last)
          fail($sformatf("beat changed from %h/%0d to %h/%0d before it was taken",
                         held_data, held_last, link_data, link_last));
      end
      if (link_valid && !held_valid && !beat_high) presented_at = $realtime;
      if (link_valid && link_ready) begin
        beats_taken++;
        if (timed_count < MAX_TIMED) begin
          if (!beat_high) begin
            timed_first[timed_count] = $realtime - timed_origin;
          end else begin
            timed_last[timed_count] = $realtime - timed_origin;
            timed_count++;
          end
        end
        held_valid = 1'b0;
        if (!beat_high) begin
          if (link_last) fail($sformatf("link_last on the first beat (%h)", link_data));
          low_word = link_data;
          beat_high = 1'b1;
        end else begin
          if (!link_last) fail($sformatf("link_last missing on the second beat (%h)", link_data));
          beat_high = 1'b0;
          sb_receive({link_data, low_word});
        end
      end else begin
        held_valid = link_valid;
        held_data  = link_data;
        held_last  = link_last;
      end
    end
  end

  // ==========================================================================
  // APB
  // ==========================================================================

  localparam logic [15:0] REG_ID       = 16'h0000;
  localparam logic [15:0] REG_BUILD    = 16'h0004;
  localparam logic [15:0] REG_CONTROL  = 16'h0008;
  localparam logic [15:0] REG_STATUS   = 16'h000C;
  localparam logic [15:0] REG_PRESET   = 16'h0010;
  localparam logic [15:0] REG_LOAD     = 16'h0014;
  localparam logic [15:0] REG_INTERNAL = 16'h0018;
  localparam logic [15:0] REG_MERGED   = 16'h0020;

  localparam int CFG_PEDESTAL      = 12'h000;
  localparam int CFG_THRESHOLD     = 12'h010;
  localparam int CFG_MIN_GRADIENT  = 12'h020;
  localparam int CFG_MIN_AMPLITUDE = 12'h021;
  localparam int CFG_CHANGE_LIMIT  = 12'h023;
  localparam int CFG_TRIGGERS      = 12'h030;
  localparam int CFG_DROPPED       = 12'h031;
  localparam int CFG_FITS          = 12'h032;
  localparam int CFG_RECORDS       = 12'h033;
  localparam int CFG_LIMITED       = 12'h034;
  localparam int CFG_LONGEST       = 12'h035;
  localparam int CFG_QUEUE_LEVEL   = 12'h036;
  localparam int CFG_TEMPLATE      = 12'h100;

  localparam int IDLE_COUNT_FRAMES = 64;

  localparam logic [31:0] ID_VALUE = 32'h5053_4401;

  logic [15:0] unmapped_top [0:5] = '{16'h001C, 16'h0030, 16'h0040, 16'h0100, 16'h4000, 16'h7FFC};
  int          unmapped_cfg [0:6] = '{12'h022, 12'h02F, 12'h037, 12'h0FF, 12'h200, 12'h400, 12'h7FF};

  bit          apb_in_reset   = 1'b1;
  bit          apb_busy       = 1'b0;
  bit          apb_chain      = 1'b0;
  real         apb_start_time = 0.0;
  real         apb_end_time   = 0.0;
  int          apb_accesses   = 0;
  int unsigned mac_lanes      = 0;

  function automatic logic [15:0] cfg(int p, int word);
    return 16'h8000 | 16'(p << 13) | 16'(word << 2);
  endfunction

  // The APB side enters reset through its synchroniser, so apb_pready must be
  // low from the third edge after rst_apb_n falls
  int apb_reset_edges = 0;

  always @(posedge clk_apb) begin
    if (rst_apb_n) begin
      apb_reset_edges = 0;
    end else begin
      if (apb_reset_edges < 1000) apb_reset_edges++;
      if (apb_reset_edges >= 3 && apb_pready) fail("apb_pready high while the APB side is in reset");
    end
  end

  // One process runs every transfer, so that the many calls stay small
  bit          apb_request  = 1'b0;
  bit          apb_do_write = 1'b0;
  logic [15:0] apb_address  = '0;
  logic [31:0] apb_data     = '0;
  logic [31:0] apb_answer   = '0;
  bit          apb_error    = 1'b0;
  bit          apb_aborted  = 1'b0;

  // APB3 master; a transfer is aborted when rst_apb_n falls while it waits
  always begin
    int waited;
    wait (apb_request);
    apb_busy = 1'b1;
    apb_answer = '0;
    apb_error = 1'b0;
    apb_aborted = 1'b0;
    if (!apb_chain || !apb_psel) @(negedge clk_apb);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = apb_do_write;
    apb_paddr = apb_address;
    apb_pwdata = apb_do_write ? apb_data : $urandom();
    apb_start_time = $realtime;
    @(negedge clk_apb);
    if (!rst_apb_n || apb_in_reset) begin
      apb_aborted = 1'b1;
    end else begin
      apb_penable = 1'b1;
      waited = 0;
      forever begin
        @(posedge clk_apb);
        if (!rst_apb_n || apb_in_reset) begin
          apb_aborted = 1'b1;
          break;
        end
        if (apb_pready) begin
          apb_answer = apb_prdata;
          apb_error = apb_pslverr;
          break;
        end
        waited++;
        if (waited > APB_TIMEOUT) begin
          fail($sformatf("APB %s of %h never completed", apb_do_write ? "write" : "read", apb_address));
          apb_aborted = 1'b1;
          break;
        end
      end
    end
    apb_end_time = $realtime;
    apb_accesses++;
    @(negedge clk_apb);
    if (!apb_chain || apb_aborted) begin
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      apb_paddr = $urandom();
      apb_pwrite = $urandom();
    end else begin
      apb_penable = 1'b0;
      fork
        begin
          #(APB_PERIOD / 4.0);
          if (!apb_request) begin
            apb_psel = 1'b0;
            apb_paddr = $urandom();
          end
        end
      join_none
    end
    apb_busy = 1'b0;
    apb_request = 1'b0;
  end

  task automatic apb_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit error, output bit aborted);
    wait (!apb_request);
    apb_do_write = write;
    apb_address = address;
    apb_data = data;
    apb_request = 1'b1;
    wait (!apb_request);
    read_data = apb_answer;
    error = apb_error;
    aborted = apb_aborted;
  endtask

  task automatic apb_write(logic [15:0] address, logic [31:0] data);
    logic [31:0] unused;
    bit error;
    bit aborted;
    apb_access(1'b1, address, data, unused, error, aborted);
    if (aborted || error)
      fail($sformatf("APB write of %h to %h: %s", data, address, aborted ? "aborted" : "PSLVERR"));
  endtask

  task automatic apb_read(logic [15:0] address, output logic [31:0] data);
    bit error;
    bit aborted;
    apb_access(1'b0, address, 32'h0, data, error, aborted);
    if (aborted || error)
      fail($sformatf("APB read of %h: %s", address, aborted ? "aborted" : "PSLVERR"));
  endtask

  task automatic apb_check(logic [15:0] address, logic [31:0] value, string name);
    logic [31:0] data;
    apb_read(address, data);
    if (data !== value) fail($sformatf("%s (%h) reads %h, expected %h", name, address, data, value));
  endtask


  // ==========================================================================
  // Register shadows
  // ==========================================================================

  logic [11:0] shadow_pedestal  [0:63];
  logic [11:0] shadow_threshold [0:63];
  logic [15:0] shadow_gradient  [0:3];
  logic [15:0] shadow_amplitude [0:3];
  logic [15:0] shadow_changes   [0:3];
  logic [15:0] default_gradient  = 16'd320;
  logic [15:0] default_amplitude = 16'd16;
  logic [15:0] default_changes   = 16'd16;

  function automatic void shadows_reset();
    for (int i = 0; i < 64; i++) begin
      shadow_pedestal[i]  = 12'h000;
      shadow_threshold[i] = 12'hFFF;
    end
    for (int p = 0; p < 4; p++) begin
      shadow_gradient[p]  = default_gradient;
      shadow_amplitude[p] = default_amplitude;
      shadow_changes[p]   = default_changes;
    end
  endfunction

  // Thresholds of one segment; pedestals first, so no channel triggers between the writes
  task automatic configure(int s);
    // Template image of the segment
    if (seg_sparse(s) != sparse_loaded) begin
      sparse_loaded = seg_sparse(s);
      load_templates(4'hF, 1'b0);
    end
    for (int lane = 0; lane < 64; lane++) begin
      if (shadow_threshold[lane] != 12'hFFF && seg_threshold(s, lane) != shadow_threshold[lane]) begin
        apb_write(cfg(lane / 16, CFG_THRESHOLD + lane % 16), 32'hFFF);
        shadow_threshold[lane] = 12'hFFF;
      end
    end
    for (int lane = 0; lane < 64; lane++) begin
      if (seg_pedestal(s, lane) != shadow_pedestal[lane]) begin
        apb_write(cfg(lane / 16, CFG_PEDESTAL + lane % 16), {20'h0, seg_pedestal(s, lane)});
        shadow_pedestal[lane] = seg_pedestal(s, lane);
      end
    end
    if (seg_program_limits(s)) begin
      for (int p = 0; p < 4; p++) begin
        if (seg_min_gradient(s, p) != shadow_gradient[p]) begin
          apb_write(cfg(p, CFG_MIN_GRADIENT), {16'h0, seg_min_gradient(s, p)});
          shadow_gradient[p] = seg_min_gradient(s, p);
        end
        if (seg_min_amplitude(s, p) != shadow_amplitude[p]) begin
          apb_write(cfg(p, CFG_MIN_AMPLITUDE), {16'h0, seg_min_amplitude(s, p)});
          shadow_amplitude[p] = seg_min_amplitude(s, p);
        end
      end
    end

    // A segment that names no change limit runs at the reset value
    for (int p = 0; p < 4; p++) begin
      logic [15:0] changes;
      changes = seg_program_change_limit(s) ? seg_change_limit(s, p) : default_changes;
      if (changes != shadow_changes[p]) begin
        apb_write(cfg(p, CFG_CHANGE_LIMIT), {16'h0, changes});
        shadow_changes[p] = changes;
      end
    end

    for (int lane = 0; lane < 64; lane++) begin
      if (seg_threshold(s, lane) != shadow_threshold[lane]) begin
        apb_write(cfg(lane / 16, CFG_THRESHOLD + lane % 16), {20'h0, seg_threshold(s, lane)});
        shadow_threshold[lane] = seg_threshold(s, lane);
      end
    end
  endtask

  task automatic load_templates(bit [3:0] partitions, bit read_back);
    for (int p = 0; p < 4; p++) begin
      if (!partitions[p]) continue;
      for (int w = 0; w < 256; w++) apb_write(cfg(p, CFG_TEMPLATE + w), image_word(w));
      if (read_back)
        for (int w = 0; w < 256; w++)
          apb_check(cfg(p, CFG_TEMPLATE + w), image_word(w), $sformatf("TEMPLATE[%0d] of partition %0d", w, p));
    end
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  int core_resets = 0;
  int link_resets = 0;
  int apb_resets  = 0;

  task automatic core_reset_assert();
    rst_core_n = 1'b0;
    core_in_reset = 1'b1;
    core_resets++;
    frame_count = 0;
    offset_now = '0;
    offset_next = '0;
    offset_switch = 1'b0;
    shadows_reset();
    sb_core_reset();
  endtask

  task automatic core_reset_release();
    rst_core_n = 1'b1;
    fork
      begin
        repeat (2) @(posedge clk_core);
        #0.1;
        core_in_reset = 1'b0;
      end
    join_none
  endtask

  task automatic core_reset(int cycles);
    core_reset_assert();
    #(cycles * core_period);
    core_reset_release();
  endtask

  task automatic link_reset_assert();
    rst_link_n = 1'b0;
    link_in_reset = 1'b1;
    link_resets++;
    #0.2;
    if (link_valid) fail("link_valid did not fall at once on rst_link_n");
    held_valid = 1'b0;
    beat_high = 1'b0;
    sb_link_reset();
  endtask

  task automatic link_reset_release();
    rst_link_n = 1'b1;
    link_in_reset = 1'b0;
  endtask

  task automatic link_reset(real length);
    link_reset_assert();
    #(length - 0.2);
    link_reset_release();
  endtask

  task automatic apb_reset_assert();
    rst_apb_n = 1'b0;
    apb_in_reset = 1'b1;
    apb_resets++;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_reset_release();
    rst_apb_n = 1'b1;
    apb_in_reset = 1'b0;
  endtask

  task automatic apb_reset(real length);
    apb_reset_assert();
    #(length);
    apb_reset_release();
  endtask

  // Wait to the next common phase of the three clocks, then a fixed 1 ns into it
  task automatic align_clocks();
    real now;
    real rest;
    now = $realtime;
    rest = now - CLOCK_GRID * $floor(now / CLOCK_GRID);
    #(CLOCK_GRID - rest + 1.0);
  endtask

  // Power-on: every reset low, then released one by one
  task automatic start_run();
    if ($realtime == 0.0) #(0.1);
    rst_core_n = 1'b0;
    rst_link_n = 1'b0;
    rst_apb_n  = 1'b0;
    core_in_reset = 1'b1;
    link_in_reset = 1'b1;
    apb_in_reset  = 1'b1;
    shadows_reset();
    frame_count = 0;
    #(400.0);
    rst_link_n = 1'b1;
    link_in_reset = 1'b0;
    #(37.0);
    core_reset_release();
    #(61.0);
    apb_reset_release();
    repeat (8) @(posedge clk_apb);
    read_build();
  endtask

  task automatic read_build();
    logic [31:0] data;
    apb_check(REG_ID, ID_VALUE, "ID");
    apb_read(REG_BUILD, data);
    mac_lanes = data[3:0];
    if (data[3:0] < 1 || data[3:0] > 4) fail($sformatf("BUILD reports %0d lanes", data[3:0]));
    if (data[31:4] !== 28'h0000104) fail($sformatf("BUILD reads %h", data));
  endtask

  // ==========================================================================
  // Segment play and checks
  // ==========================================================================

  // Starts the scoreboard and the frames of a segment; returns after the last frame
  task automatic play(int s);
    if (beat_high) fail("a record was left half sent");
    sb_begin(s);
    start_frames(s);
    wait_segment_frames();
  endtask

  task automatic poll_status(output logic [31:0] status);
    apb_read(REG_STATUS, status);
  endtask

  // Waits for every record that is certain, then for the engines to go idle,
  // so that windows that may have been dropped are decided
  task automatic drain(int limit_cycles);
    longint start;
    logic [31:0] status;
    start = core_cycle;
    while (sb_remaining() > 0) begin
      if (core_cycle - start > limit_cycles) begin
        fail($sformatf("segment %0d: %0d records missing after %0d cycles (%0d received)",
                       sb_segment, sb_remaining(), limit_cycles, sb_received));
        return;
      end
      repeat (64) @(posedge clk_core);
    end
    if (sb_pending_optional() > 0) begin
      forever begin
        poll_status(status);
        if (status[19:16] == 4'h0 && status[8:0] == 9'h0 && !link_valid) break;
        if (core_cycle - start > limit_cycles) begin
          fail("engines never went idle");
          break;
        end
        repeat (200) @(posedge clk_core);
      end
      repeat (400) @(posedge clk_core);
    end
  endtask

  // Counters of one partition against the segment, then cleared
  task automatic check_counters(int s, bit [3:0] partitions);
    logic [31:0] data;
    sb_counts();
    for (int p = 0; p < 4; p++) begin
      if (!partitions[p]) continue;
      apb_check(cfg(p, CFG_TRIGGERS), count_triggers[p], $sformatf("TRIGGERS of partition %0d", p));
      apb_check(cfg(p, CFG_DROPPED), count_dropped[p], $sformatf("DROPPED of partition %0d", p));
      apb_check(cfg(p, CFG_FITS), count_triggers[p], $sformatf("FITS of partition %0d", p));
      apb_check(cfg(p, CFG_RECORDS), count_records[p], $sformatf("RECORDS of partition %0d", p));
      apb_check(cfg(p, CFG_LIMITED), count_limited[p], $sformatf("LIMITED of partition %0d", p));
      apb_check(cfg(p, CFG_QUEUE_LEVEL), 0, $sformatf("QUEUE_LEVEL of partition %0d", p));
      apb_check(cfg(p, CFG_LONGEST), count_longest[p], $sformatf("LONGEST_FIT of partition %0d", p));
      apb_check(REG_MERGED + 16'(4 * p), count_records[p], $sformatf("MERGED%0d", p));
      apb_write(cfg(p, CFG_TRIGGERS), $urandom());
      apb_write(cfg(p, CFG_FITS), $urandom());
      apb_write(cfg(p, CFG_RECORDS), $urandom());
      apb_write(cfg(p, CFG_LIMITED), $urandom());
      apb_write(cfg(p, CFG_LONGEST), $urandom());
      apb_write(REG_MERGED + 16'(4 * p), $urandom());

      // A write clears its own counter only
      if (count_dropped[p] != 0)
        apb_check(cfg(p, CFG_DROPPED), count_dropped[p], $sformatf("DROPPED of partition %0d after the other clears", p));
      apb_write(cfg(p, CFG_DROPPED), $urandom());
      apb_check(cfg(p, CFG_TRIGGERS), 0, "TRIGGERS after clear");
      apb_check(cfg(p, CFG_LONGEST), 0, "LONGEST_FIT after clear");
      apb_check(REG_MERGED + 16'(4 * p), 0, "MERGED after clear");
    end
  endtask

  task automatic expect_idle_status();
    logic [31:0] status;
    poll_status(status);
    if (status[19:16] != 4'h0 || status[8:0] != 9'h0)
      fail($sformatf("STATUS reads %h while idle", status));
  endtask

  // One whole segment: registers, frames, every record, counters
  task automatic run_segment(int s, bit [3:0] partitions, int limit_cycles);
    configure(s);
    play(s);
    drain(limit_cycles);
    check_counters(s, partitions);
    note($sformatf("segment %0d: %0d records checked", s, sb_received));
  endtask

  // ==========================================================================
  // Throughput at the link
  // ==========================================================================

  // Core cycles per fit of the slowest partition, from the first record of
  // each window at the link, over the windows that the header names
  function automatic int fit_cycles_at_link(int s);
    longint first_cycle [0:3];
    longint last_cycle  [0:3];
    int     worst;
    int     first;
    int     last;
    int     window;
    int     number;
    int     p;
    first = seg_measure_first(s);
    last = seg_measure_last(s);
    for (int q = 0; q < 4; q++) begin
      first_cycle[q] = -1;
      last_cycle[q] = -1;
    end
    for (int j = sb_first; j < sb_end; j++) begin
      if (!expected[j][109]) continue;
      p = int'(expected[j][99:96]);
      window = int'(expected[j][79:64]);
      number = int'(expected[j][127:112]);
      if (number == first) first_cycle[p] = window_cycle[window];
      if (number == last) last_cycle[p] = window_cycle[window];
    end
    worst = 0;
    for (int q = 0; q < 4; q++) begin
      if (first_cycle[q] < 0 || last_cycle[q] < 0) begin
        fail($sformatf("partition %0d: windows %0d and %0d not both seen", q, first, last));
        continue;
      end
      note($sformatf("partition %0d: %0d cycles per fit at the link", q,
                     int'((last_cycle[q] - first_cycle[q]) / (last - first))));
      if ((last_cycle[q] - first_cycle[q]) / (last - first) > worst)
        worst = int'((last_cycle[q] - first_cycle[q]) / (last - first));
    end
    return worst;
  endfunction

  // ==========================================================================
  // First records and first accesses
  // ==========================================================================

  // Each partition's records as the link delivers them, numbered from the
  // start of a segment. Records watch_first[p] to watch_last[p] of partition
  // p are held to that partition's own records of the segment, in order.
  // Record watch_timed[p] must reach the link within its fit's cycles and
  // the allowance of its last sample, and record watch_follow[p] must start
  // at once behind the record before it.
  localparam int  FIRST_FRAMES = 4;
  localparam real REFUSAL_NS   = 4 * APB_PERIOD;

  logic [31:0] tap_low        = '0;
  bit          tap_high       = 1'b0;
  longint      tap_start      = 0;
  int          tap_records    = 0;
  string       watch_name     = "";
  int          watch_seen     [0:3];
  int          watch_first    [0:3];
  int          watch_last     [0:3];
  int          watch_timed    [0:3];
  int          watch_follow   [0:3];
  longint      watch_previous [0:3];

  initial watch_clear();

  function automatic void watch_clear();
    for (int p = 0; p < 4; p++) begin
      watch_first[p]  = -1;
      watch_last[p]   = -1;
      watch_timed[p]  = -1;
      watch_follow[p] = -1;
    end
  endfunction

  // Called after sb_begin, before the segment's first record
  function automatic void watch_begin(string name);
    watch_name = name;
    watch_clear();
    for (int p = 0; p < 4; p++) watch_seen[p] = 0;
    for (int j = sb_first; j < sb_end; j++)
      if (expected[j][108]) begin
        fail($sformatf("%s: segment %0d has windows that may be dropped", name, sb_segment));
        break;
      end
  endfunction

  // Record number of partition p within the segment, else -1
  function automatic int partition_entry(int p, int number);
    int count;
    count = 0;
    for (int j = sb_first; j < sb_end; j++) begin
      if (int'(expected[j][99:96]) != p) continue;
      if (count == number) return j;
      count++;
    end
    return -1;
  endfunction

  // Every record of each partition's first window. The merge holds a record
  // behind every lower partition's window of an earlier or equal stamp, so
  // the first record is timed only where no such window exists.
  function automatic void watch_first_windows();
    int j;
    int count;
    bit held;
    for (int p = 0; p < 4; p++) begin
      j = partition_entry(p, 0);
      if (j < 0) continue;
      count = 0;
      held = 1'b0;
      for (int k = sb_first; k < sb_end; k++) begin
        if (int'(expected[k][99:96]) == p && expected[k][79:64] == expected[j][79:64]) count++;
        if (int'(expected[k][99:96]) < p && expected[k][19:0] <= expected[j][19:0]) held = 1'b1;
      end
      watch_first[p] = 0;
      watch_last[p]  = count - 1;
      watch_timed[p] = held ? -1 : 0;
    end
  endfunction

  function automatic void watch_record(logic [63:0] record, longint start);
    int          p;
    int          number;
    int          j;
    int          latency;
    logic [63:0] wanted;
    p = int'(record[25:24]);
    number = watch_seen[p];
    watch_seen[p]++;
    if (number >= watch_first[p] && number <= watch_last[p]) begin
      j = partition_entry(p, number);
      wanted = j < 0 ? '0 : expected_record(expected[j], offset_now);
      if (j < 0) begin
        fail($sformatf("%s: partition %0d sent record %0d, the segment gives it fewer", watch_name, p, number));
      end else if (record !== wanted) begin
        fail($sformatf("%s: record %0d of partition %0d is %h, expected %h", watch_name, number, p,
                       record, wanted));
      end else if (number == watch_timed[p]) begin
        latency = int'(core_cycle - frame_cycle[int'(expected[j][19:0]) + 15]);
        note($sformatf("%s: partition %0d's first record on the link %0d cycles after its last sample, fit %0d cycles",
                       watch_name, p, latency, int'(expected[j][143:128])));
        if (latency > int'(expected[j][143:128]) + LATENCY_ALLOWANCE)
          fail($sformatf("%s: partition %0d's first record on the link %0d cycles after its last sample, fit %0d cycles",
                         watch_name, p, latency, int'(expected[j][143:128])));
      end
      if (number == watch_follow[p]) begin
        note($sformatf("%s: record %0d of partition %0d started %0d clk_link cycles after the record before",
                       watch_name, number, p, start - watch_previous[p]));
        if (start - watch_previous[p] != 2)
          fail($sformatf("%s: record %0d of partition %0d started %0d clk_link cycles after the record before, not at once",
                         watch_name, number, p, start - watch_previous[p]));
      end
    end
    watch_previous[p] = start;
  endfunction

  // After the segment's drain: every watched record has come
  function automatic void watch_end();
    for (int p = 0; p < 4; p++)
      if (watch_last[p] >= 0 && watch_seen[p] <= watch_last[p])
        fail($sformatf("%s: partition %0d's records %0d to %0d expected, %0d of them reached the link", watch_name,
                       p, watch_first[p], watch_last[p],
                       watch_seen[p] > watch_first[p] ? watch_seen[p] - watch_first[p] : 0));
    watch_clear();
  endfunction

  always @(posedge clk_link) begin
    if (!rst_link_n) begin
      tap_high = 1'b0;
    end else if (link_valid && link_ready) begin
      if (!tap_high) begin
        tap_low   = link_data;
        tap_start = link_cycle;
        tap_high  = 1'b1;
      end else begin
        tap_high = 1'b0;
        tap_records++;
        watch_record({link_data, tap_low}, tap_start);
      end
    end
  end

  // The first access after a reset, started in the first APB cycle after the
  // reset rises. The APB side sees the raw rst_core_n through a synchroniser
  // of up to three clk_apb cycles, and may refuse an access to the core side
  // with PSLVERR until then. After a reset that includes rst_core_n an access
  // that starts later than REFUSAL_NS after the rise must be performed, and
  // after any other every access must be. A template write is read back and
  // the word restored; a read must return the given value.
  localparam int FIRST_TEMPLATE_WRITE = 0;
  localparam int FIRST_TEMPLATE_READ  = 1;
  localparam int FIRST_THRESHOLD_READ = 2;
  localparam int FIRST_STATUS_READ    = 3;

  task automatic first_access(string after, real rise, bit core, int kind, int p, int word,
                              logic [31:0] value);
    logic [15:0] address;
    logic [31:0] data;
    logic [31:0] written;
    bit          write;
    bit          error;
    bit          aborted;
    int          refused;
    string       name;
    write = kind == FIRST_TEMPLATE_WRITE;
    written = $urandom();
    case (kind)
      FIRST_TEMPLATE_WRITE: begin address = cfg(p, CFG_TEMPLATE + word);  name = "template write"; end
      FIRST_TEMPLATE_READ:  begin address = cfg(p, CFG_TEMPLATE + word);  name = "template read";  end
      FIRST_THRESHOLD_READ: begin address = cfg(p, CFG_THRESHOLD + word); name = "threshold read"; end
      default:              begin address = REG_STATUS;                   name = "STATUS read";    end
    endcase
    refused = 0;
    forever begin
      apb_access(write, address, written, data, error, aborted);
      if (aborted) begin
        fail($sformatf("first %s after %s aborted", name, after));
        return;
      end
      if (!error) break;
      if (!core || apb_start_time > rise + REFUSAL_NS || refused >= 8) begin
        fail($sformatf("first %s after %s (%h) refused, started %0.1f ns after the reset rose",
                       name, after, address, apb_start_time - rise));
        return;
      end
      refused++;
    end
    note($sformatf("first %s after %s performed from %0.1f to %0.1f ns after the reset rose, %0d refused before",
                   name, after, apb_start_time - rise, apb_end_time - rise, refused));
    if (write) begin
      apb_read(address, data);
      if (data !== written)
        fail($sformatf("first template write after %s: TEMPLATE[%0d] of partition %0d reads %h, written %h",
                       after, word, p, data, written));
      apb_write(address, image_word(word));
    end else if (data !== value) begin
      fail($sformatf("first %s after %s (%h) returned %h, expected %h", name, after, address, data, value));
    end
  endtask

  task automatic read_credits(int p, output int sent, output int merged);
    logic [31:0] data;
    apb_read(cfg(p, CFG_RECORDS), data);
    sent = int'(data);
    apb_read(REG_MERGED + 16'(4 * p), data);
    merged = int'(data);
  endtask

  // ==========================================================================
  // Run: workload
  // ==========================================================================

  task automatic test_workload();
    real start_time;
    int  cycles;
    start_run();
    $display("FIGURE mac_lanes %0d", mac_lanes);
    load_templates(4'hF, 1'b0);
    configure(0);
    start_time = $realtime;
    play(0);
    drain(400000);
    $display("FIGURE workload_start_ns %0d", int'(start_time));
    $display("FIGURE workload_end_ns %0d", int'($realtime));
    cycles = fit_cycles_at_link(0);
    $display("FIGURE fit_cycles %0d", cycles);
    check_counters(0, 4'hF);
    expect_idle_status();
    note($sformatf("workload: %0d records", sb_received));
  endtask

  // ==========================================================================
  // Run: idle
  // ==========================================================================

  task automatic test_idle();
    real start_time;
    start_run();
    configure(0);
    repeat (64) @(posedge clk_core);
    start_time = $realtime;
    sb_begin(0);
    start_frames(0);
    for (int k = 1; k <= 4; k++) begin
      wait_frame_index(k * seg_frames(0) / 5);
      expect_idle_status();
`ifdef RTL_PROBES
      if (k == 1) count_frame_edges(IDLE_COUNT_FRAMES);
`endif
    end
    wait_segment_frames();
    $display("FIGURE idle_start_ns %0d", int'(start_time));
    $display("FIGURE idle_end_ns %0d", int'($realtime));
    stop_frames();
    check_counters(0, 4'hF);
    apb_check(REG_INTERNAL, frame_count, "TIMEBASE_INTERNAL after the idle frames");

    // Control accesses after a long stretch with no frames
    quiet_stretch();
    apb_check(REG_INTERNAL, frame_count, "TIMEBASE_INTERNAL after a long idle");
    apb_check(cfg(2, CFG_THRESHOLD + 7), {20'h0, shadow_threshold[39]}, "THRESHOLD after a long idle");
    quiet_stretch();
    apb_write(cfg(3, CFG_PEDESTAL + 4), 32'h0000_0ABC);
    apb_check(cfg(3, CFG_PEDESTAL + 4), 32'h0000_0ABC, "PEDESTAL written after a long idle");
    shadow_pedestal[52] = 12'hABC;
    load_templates(4'hF, 1'b0);
    partition_access_times();

    // Frames, records and credits after a long idle. Partition 0's records
    // wait in the merge behind partition 1's, so their credits come back
    // while partition 0 is idle, and its last window needs them.
    configure(1);
    quiet_stretch();
    align_clocks();
    timed_origin = $realtime;
    timed_count = 0;
    play(1);
    drain(100000);
`ifdef RTL_PROBES
    repeat (QUIET_CYCLES / 2) @(posedge clk_core);
    count_frame_edges(IDLE_COUNT_FRAMES);
`endif
    stop_frames();
    check_counters(1, 4'hF);
`ifdef RTL_PROBES
    if (idle_credits == 0) fail("no credit came back to partition 0 while it was idle");
`endif
    link_wake(1);
    check_counters(1, 4'hF);
    quiet_stretch();
    apb_check(REG_INTERNAL, frame_count, "TIMEBASE_INTERNAL after the records");
    first_windows_after_idle(2);
  endtask

  // --------------------------------------------------------------------------
  // First windows after a long idle
  // --------------------------------------------------------------------------

  // Every clk_fit stopped for a long stretch with no frame, then windows in
  // the fifth frame, in the first and the last slot of every partition. Each
  // partition's first window must give every record right, the first within
  // its fit's cycles and the allowance of its last sample.
  task automatic first_windows_after_idle(int s);
    configure(s);
    expect_idle_status();
    quiet_stretch();
    sb_begin(s);
    watch_begin("first window after a long idle");
    watch_first_windows();
    start_frames(s);
    wait_segment_frames();
    drain(100000);
    stop_frames();
    watch_end();
    check_counters(s, 4'hF);
  endtask

  // Every partition is the same block behind the same bridge, so an access
  // to each of them, idle and started at the same phase of the three clocks,
  // takes the same time. Each kind of access is timed at the three phases
  // that the APB clock takes against the core clock.
  task automatic partition_access_times();
    real   taken [0:3];
    string kind_name [0:3] = '{"register read", "register write", "template read", "template write"};
    for (int kind = 0; kind < 4; kind++) begin
      for (int phase = 0; phase < 3; phase++) begin
        for (int p = 0; p < 4; p++) begin
          repeat (100) @(posedge clk_core);
          align_clocks();
          #(phase * APB_PERIOD);
          case (kind)
            0: apb_check(cfg(p, CFG_THRESHOLD + 7), {20'h0, shadow_threshold[16 * p + 7]},
                         "THRESHOLD of an idle partition");
            1: apb_write(cfg(p, CFG_THRESHOLD + 7), {20'h0, shadow_threshold[16 * p + 7]});
            2: apb_check(cfg(p, CFG_TEMPLATE + 90 + phase), image_word(90 + phase),
                         "TEMPLATE of an idle partition");
            default: apb_write(cfg(p, CFG_TEMPLATE + 90 + phase), image_word(90 + phase));
          endcase
          taken[p] = apb_end_time - apb_start_time;
        end
        for (int p = 1; p < 4; p++)
          if (taken[p] != taken[0])
            fail($sformatf("%s of idle partition %0d took %0.1f ns, of partition 0 %0.1f ns (phase %0d)",
                           kind_name[kind], p, taken[p], taken[0], phase));
      end
    end
  endtask

  // The readout branch's gate is closed while the link is idle and opens on
  // a registered enable, so a record that meets an idle link starts one
  // clk_link cycle later than one that finds the branch running. The segment
  // is played a second time from the same clock phase, with the record before
  // the longest pause held on the link until three cycles before the later
  // record started in the first pass, which must then follow at once.
  task automatic link_wake(int s);
    int  later;
    real pause;
    real held;
    real idle_start;
    later = -1;
    pause = 0.0;
    for (int k = 1; k < timed_count; k++) begin
      if (timed_first[k] - timed_last[k - 1] > pause) begin
        pause = timed_first[k] - timed_last[k - 1];
        later = k;
      end
    end
    if (later < 0 || pause < 20 * LINK_PERIOD) begin
      fail($sformatf("no record met an idle link (longest pause %0.1f ns)", pause));
      return;
    end
    held = timed_first[later - 1];
    idle_start = timed_first[later];
    note($sformatf("record %0d met an idle link after %0.1f ns and started at %0.1f ns",
                   later, pause, idle_start));

    // Second pass. Each ready change is made 7.5 ns before the falling edge
    // at which the ready source samples it, so that it acts on the rising
    // edge 20 ns after the change.
    quiet_stretch();
    align_clocks();
    timed_origin = $realtime;
    timed_count = 0;
    fork
      begin
        #(held - 20.0);
        ready_mode = 1;
        #(idle_start - 3 * LINK_PERIOD - held);
        ready_mode = 0;
      end
    join_none
    play(s);
    drain(100000);
    stop_frames();
    if (timed_count <= later)
      fail($sformatf("%0d records on the link in the second pass", timed_count));
    else if (timed_first[later] < idle_start - LINK_PERIOD - 1.0 ||
             timed_first[later] > idle_start - LINK_PERIOD + 1.0)
      fail($sformatf("record %0d started at %0.1f ns behind a busy link, at %0.1f ns after an idle one",
                     later, timed_first[later], idle_start));
  endtask

  // No frames, accesses or records for a while. The RTL probes count the
  // clock edges that reach gated registers in the second half.
  task automatic quiet_stretch();
    repeat (QUIET_CYCLES / 2) @(posedge clk_core);
`ifdef RTL_PROBES
    count_quiet_edges(QUIET_CYCLES / 2);
`else
    repeat (QUIET_CYCLES / 2) @(posedge clk_core);
`endif
  endtask

  // ==========================================================================
  // Run: wide
  // ==========================================================================

  // Bursts of pulses that take the fit past eight active columns, at a
  // change limit of 16 and then of 8, and drops at position 8 of ten
  // columns. Then the limit written while fits run, and sparse templates, on
  // which the fit fills all sixteen columns and drops two at once, at a
  // limit of 16 and at one that ends the fit one change after that drop.
  // The run writes 16 first, so that no segment rests on the reset value.
  localparam int LIMIT_SEGMENT = 3;

  task automatic test_wide();
    start_run();
    load_templates(4'hF, 1'b0);
    for (int p = 0; p < 4; p++) begin
      apb_write(cfg(p, CFG_CHANGE_LIMIT), 32'd16);
      shadow_changes[p] = 16'd16;
    end
    for (int s = 0; s < segment_count; s++) begin
      if (s == LIMIT_SEGMENT)
        limit_during_fits(s);
      else
        run_segment(s, 4'hF, 200000);
    end
    for (int p = 0; p < 4; p++)
      apb_check(cfg(p, CFG_CHANGE_LIMIT), {16'h0, shadow_changes[p]}, "CHANGE_LIMIT");

    // A write above 16 stores 16, bits above 4:0 aside
    for (int p = 0; p < 4; p++) begin
      logic [31:0] value;
      value = p == 3 ? 32'hFFFF_FFF1 : 32'd17 + 32'(7 * p);
      apb_write(cfg(p, CFG_CHANGE_LIMIT), value);
      apb_check(cfg(p, CFG_CHANGE_LIMIT), 32'd16, $sformatf("CHANGE_LIMIT written %h", value));
      shadow_changes[p] = 16'd16;
    end
  endtask

  // CHANGE_LIMIT written while fits run. Every partition fits three windows
  // of the segment in turn, from a limit of 16. The limit is written 8 during
  // the first fit, and 0 once the first fit's records are on the link, during
  // the second. Each fit keeps the limit that stood when it started, so the
  // first ends as at 16, the second as at 8 and the third as at 1, which the
  // records and counters show. A write must end LIMIT_MARGIN cycles before
  // its fit's first record reaches the link, more than a result takes from
  // the engine to the link.
  localparam int LIMIT_WRITE_DELAY = 600;
  localparam int LIMIT_MARGIN      = 300;

  // Core cycle at which the first record of a partition's window (its number
  // within the partition) reached the link, else -1
  function automatic longint window_seen(int p, int number);
    logic [159:0] entry;
    int window;
    for (int j = sb_first; j < sb_end; j++) begin
      entry = expected[j];
      if (!entry[109] || int'(entry[99:96]) != p || int'(entry[127:112]) != number) continue;
      window = int'(entry[79:64]);
      return window_state[window] == WINDOW_STARTED ? window_cycle[window] : -1;
    end
    return -1;
  endfunction

  task automatic limit_during_fits(int s);
    longint first_written  [0:3];
    longint second_written [0:3];
    bit     second_done    [0:3];
    int     pending;
    longint start;
    configure(s);
    sb_begin(s);
    start_frames(s);

    // Every first window complete and its fit under way
    wait_frame_index(seg_mark(s, 0));
    repeat (LIMIT_WRITE_DELAY) @(posedge clk_core);
    for (int p = 0; p < 4; p++) begin
      apb_write(cfg(p, CFG_CHANGE_LIMIT), 32'd8);
      first_written[p] = core_cycle;
      shadow_changes[p] = 16'd8;
    end

    // 0 to each partition once its first fit's records reach the link
    for (int p = 0; p < 4; p++) second_done[p] = 1'b0;
    pending = 4;
    start = core_cycle;
    while (pending > 0 && core_cycle - start < 100000) begin
      for (int p = 0; p < 4; p++) begin
        if (second_done[p] || window_seen(p, 0) < 0) continue;
        apb_write(cfg(p, CFG_CHANGE_LIMIT), 32'd0);
        second_written[p] = core_cycle;
        shadow_changes[p] = 16'd0;
        second_done[p] = 1'b1;
        pending--;
      end
      @(posedge clk_core);
    end
    if (pending > 0) fail($sformatf("%0d partitions sent no record of their first fit", pending));
    wait_segment_frames();
    drain(200000);
    check_counters(s, 4'hF);

    // Each write within the fit that it was meant for
    for (int p = 0; p < 4; p++) begin
      if (first_written[p] + LIMIT_MARGIN > window_seen(p, 0))
        fail($sformatf("partition %0d: write of 8 ended at cycle %0d, the first fit's record reached the link at %0d",
                       p, first_written[p], window_seen(p, 0)));
      if (second_done[p] && second_written[p] + LIMIT_MARGIN > window_seen(p, 1))
        fail($sformatf("partition %0d: write of 0 ended at cycle %0d, the second fit's record reached the link at %0d",
                       p, second_written[p], window_seen(p, 1)));
      apb_check(cfg(p, CFG_CHANGE_LIMIT), 32'd0, "CHANGE_LIMIT written 0");
      note($sformatf("partition %0d: limits written %0d and %0d cycles before the records of their fits",
                     p, window_seen(p, 0) - first_written[p], window_seen(p, 1) - second_written[p]));
    end
    note($sformatf("segment %0d: %0d records checked", s, sb_received));
  endtask

  // ==========================================================================
  // Run: pileup
  // ==========================================================================

  task automatic test_pileup();
    logic [31:0] data;
    start_run();
    load_templates(4'hF, 1'b0);

    // Sixteen channels of every partition in one frame
    configure(0);
    sb_begin(0);
    start_frames(0);
    wait_frame_index(seg_mark(0, 0) + 1);
    apb_check(cfg(0, CFG_QUEUE_LEVEL), 16, "QUEUE_LEVEL after sixteen triggers");
    wait_segment_frames();
    drain(200000);
    check_counters(0, 4'hF);

    // Pile-up with drops, interleaved multi-record windows and equal stamps;
    // template reads while the engines fit
    configure(1);
    sb_begin(1);
    start_frames(1);
    wait_segment_frames();
    for (int p = 0; p < 4; p++)
      for (int w = 0; w < 256; w += 37)
        apb_check(cfg(p, CFG_TEMPLATE + w), template_word[w], "TEMPLATE read during fits");
    drain(200000);
    check_counters(1, 4'hF);

    // One pulse in noise gives one record, at the reset limits
    run_segment(2, 4'hF, 200000);

    // Limits programmed
    run_segment(3, 4'hF, 200000);
    for (int p = 0; p < 4; p++) begin
      apb_check(cfg(p, CFG_MIN_GRADIENT), shadow_gradient[p], "MIN_GRADIENT");
      apb_check(cfg(p, CFG_MIN_AMPLITUDE), shadow_amplitude[p], "MIN_AMPLITUDE");
    end
  endtask

  // ==========================================================================
  // Run: queue
  // ==========================================================================

  task automatic test_queue();
    logic [31:0] data;
    start_run();
    load_templates(4'b0100, 1'b0);
    configure(0);
    sb_begin(0);
    start_frames(0);
    wait_frame_index(seg_mark(0, 0));
    for (int k = 0; k < 3; k++) begin
      apb_read(cfg(2, CFG_QUEUE_LEVEL), data);
      if (data > 85 || data < 70) fail($sformatf("QUEUE_LEVEL reads %0d with the queue full", data));
      repeat (40) @(posedge clk_core);
    end
    wait_segment_frames();
    drain(600000);
    sb_counts();
    if (count_dropped[2] == 0) fail("no trigger was dropped");
    note($sformatf("queue: %0d accepted, %0d dropped", count_triggers[2], count_dropped[2]));
    check_counters(0, 4'hF);
  endtask

  // ==========================================================================
  // Run: backpressure
  // ==========================================================================

  task automatic test_backpressure();
    logic [31:0] status;
    longint start;
    start_run();
    load_templates(4'hF, 1'b0);

    // Link stalled until the readout FIFO is full, which the merge's one
    // entry of headroom leaves at 255 records
    ready_mode = 1;
    configure(0);
    play(0);
    start = core_cycle;
    forever begin
      poll_status(status);
      if (status[8:0] == 9'd255) break;
      if (status[8:0] > 9'd255) fail($sformatf("FIFO level %0d", status[8:0]));
      if (core_cycle - start > 300000) begin
        fail($sformatf("FIFO level stays at %0d", status[8:0]));
        break;
      end
      repeat (500) @(posedge clk_core);
    end
    repeat (800) @(posedge clk_core);
    poll_status(status);
    if (status[8:0] != 9'd255) fail($sformatf("full FIFO level moved to %0d", status[8:0]));
    if (status[19:16] != 4'hF)
      fail($sformatf("fit_clk_en reads %h with every partition blocked", status[19:16]));
    if (sb_received != 0) fail("records left on a stalled link");
    credit_at_full_stall();

    // Random ready, with stalls long enough to fill the FIFO again
    ready_mode = 2;
    for (int k = 0; k < 12 && sb_remaining() > 0; k++) begin
      ready_percent = 10 + 20 * (k % 5);
      repeat (3000) @(posedge clk_core);
      if (k % 4 == 3) begin
        ready_mode = 1;
        repeat (2500) @(posedge clk_core);
        ready_mode = 2;
      end
    end
    ready_mode = 0;
    drain(300000);
    watch_end();
    check_counters(0, 4'hF);

    // Credits come back while clk_fit of the sending partition is stopped
    ready_mode = 2;
    ready_percent = 60;
    configure(1);
    play(1);
    drain(300000);
    ready_mode = 0;
    check_counters(1, 4'hF);

    // Partition 0 alone, with each window's first record on the link within
    // its fit and the allowance, while the other horizons come from ts_frame
    configure(2);
    sb_begin(2);
    latency_allowance = LATENCY_ALLOWANCE;
    latency_worst = 0;
    start_frames(2);
    wait_frame_index(seg_mark(2, 0));
    latency_allowance = 0;
    note($sformatf("partition 0 alone: first records at most %0d cycles beyond their fits", latency_worst));

    // Then partitions 0 to 2 close in time, partition 3 still quiet, on a
    // link stalled until the readout FIFO is full and then random
    ready_mode = 1;
    start = core_cycle;
    forever begin
      poll_status(status);
      if (status[8:0] == 9'd255) break;
      if (core_cycle - start > 300000) begin
        fail($sformatf("FIFO level stays at %0d with records close in time", status[8:0]));
        break;
      end
      repeat (500) @(posedge clk_core);
    end
    ready_mode = 2;
    for (int k = 0; k < 6 && sb_remaining() > 0; k++) begin
      ready_percent = 15 + 15 * k;
      repeat (2000) @(posedge clk_core);
      if (k % 2 == 1) begin
        ready_mode = 1;
        repeat (1500) @(posedge clk_core);
        ready_mode = 2;
      end
    end
    wait_segment_frames();
    ready_mode = 0;
    drain(300000);
    check_counters(2, 4'hF);
`ifdef RTL_PROBES
    expect_full_readout();
`endif

    credits_while_idle(3);
  endtask

  // --------------------------------------------------------------------------
  // First records after a credit
  // --------------------------------------------------------------------------

  // Core cycles for the FIFO to hold every partition's records after the
  // level reaches 255, and for one returned credit to release a record
  localparam int CREDIT_SETTLE = 2000;
  localparam int CREDIT_TURN   = 16;

  // One record off a full readout FIFO, then the link stalled again
  task automatic take_one_record();
    int first;
    first = beats_taken;
    ready_mode = 0;
    wait (beats_taken >= first + 2);
    ready_mode = 1;
  endtask

  // With the readout FIFO full and every partition holding records, each
  // partition has sent exactly four records that the merge has not taken,
  // one for each credit. One record taken from the link frees one FIFO
  // entry, which the merge fills with the next record in stamp order. Its
  // credit must release exactly one record of that partition, sent within
  // CREDIT_TURN cycles and one control access, which must later reach the
  // link in its place with the right fields.
  task automatic credit_at_full_stall();
    int          sent         [0:3];
    int          merged       [0:3];
    int          sent_after   [0:3];
    int          merged_after [0:3];
    int          total;
    int          next;
    logic [31:0] status;
    watch_begin("record released by a credit at a full stall");
    repeat (CREDIT_SETTLE) @(posedge clk_core);
    total = 0;
    for (int p = 0; p < 4; p++) begin
      read_credits(p, sent[p], merged[p]);
      total += merged[p];
      if (sent[p] - merged[p] != 4)
        fail($sformatf("partition %0d has %0d records in the top at a full stall (%0d sent, %0d merged), one for each of four credits expected",
                       p, sent[p] - merged[p], sent[p], merged[p]));
    end
    if (total >= sb_end - sb_first) begin
      fail($sformatf("%0d records merged at a full stall, the segment has %0d", total, sb_end - sb_first));
      return;
    end
    next = int'(expected[sb_first + total][99:96]);

    take_one_record();
    repeat (CREDIT_TURN) @(posedge clk_core);
    read_credits(next, sent_after[next], merged_after[next]);
    for (int p = 0; p < 4; p++)
      if (p != next) read_credits(p, sent_after[p], merged_after[p]);
    poll_status(status);
    if (status[8:0] != 9'd255)
      fail($sformatf("FIFO level %0d after one record left the full FIFO", status[8:0]));
    for (int p = 0; p < 4; p++) begin
      if (merged_after[p] - merged[p] != int'(p == next))
        fail($sformatf("one record off the full FIFO: MERGED%0d moved from %0d to %0d, the next record in order is partition %0d's",
                       p, merged[p], merged_after[p], next));
      if (sent_after[p] - sent[p] != int'(p == next))
        fail($sformatf("one record off the full FIFO: partition %0d sent %0d more records, %0d expected from the credit returned to partition %0d",
                       p, sent_after[p] - sent[p], int'(p == next), next));
    end
    note($sformatf("credit returned to partition %0d released its record %0d", next, sent[next]));
    watch_first[next] = sent[next];
    watch_last[next]  = sent[next];
  endtask

  // Partition 0's records wait in the merge behind two long fits of
  // partition 1, twice. The first time it has four records, one for each
  // credit, and stops its clocks while they wait, so that every credit comes
  // back while it is idle. The second time it has six: it must hold exactly
  // four in the top, keep fit_clk_en high with the fifth waiting, and send
  // the fifth at the first returned credit, on the link at once behind the
  // fourth, as the link is always ready.
  task automatic credits_while_idle(int s);
    logic [31:0] status;
    longint      start;
    int          sent;
    int          merged;
    ready_mode = 0;
    configure(s);
    sb_begin(s);
    watch_begin("first records after the credits of an idle partition");
    start_frames(s);

    // Four records held, partition 0 idle
    wait_frame_index(seg_mark(s, 0) + 16);
    start = core_cycle;
    forever begin
      read_credits(0, sent, merged);
      poll_status(status);
      if (sent == 4 && !status[16]) break;
      if (!status[17] || core_cycle - start > 20000) begin
        fail($sformatf("partition 0 not idle with four records held (%0d sent, STATUS %h)", sent, status));
        break;
      end
      repeat (100) @(posedge clk_core);
    end
    if (merged != 0) fail($sformatf("%0d records of partition 0 merged ahead of partition 1's older windows", merged));

    // Their credits come back while it stays idle
    start = core_cycle;
    forever begin
      read_credits(0, sent, merged);
      poll_status(status);
      if (status[16]) fail($sformatf("partition 0 not idle while its credits came back (%0d merged)", merged));
      if (merged == 4 || status[16]) break;
      if (core_cycle - start > 40000) begin
        fail("the records of partition 0 were never merged");
        break;
      end
      repeat (100) @(posedge clk_core);
    end
    if (sent != 4) fail($sformatf("partition 0 sent %0d records, four expected", sent));
    note($sformatf("partition 0 idle while %0d credits came back", merged));

    // Six more records behind partition 1 again
    wait_frame_index(seg_mark(s, 1) + 16);
    start = core_cycle;
    do begin
      read_credits(0, sent, merged);
      if (core_cycle - start > 20000) break;
      repeat (100) @(posedge clk_core);
    end while (sent < 8);
    repeat (CREDIT_SETTLE) @(posedge clk_core);
    read_credits(0, sent, merged);
    poll_status(status);
    if (!status[17]) fail("partition 1 no longer holds partition 0's records back");
    if (sent != 8 || merged != 4)
      fail($sformatf("partition 0 has %0d records in the top (%0d sent, %0d merged) after four credits came back while it was idle, four expected",
                     sent - merged, sent, merged));
    if (!status[16]) fail("fit_clk_en of partition 0 low with a record waiting for a credit");
    note($sformatf("partition 0: %0d records sent, %0d merged, fifth waiting", sent, merged));
    watch_first[0]  = 4;
    watch_last[0]   = 9;
    watch_follow[0] = 8;

    wait_segment_frames();
    drain(100000);
    stop_frames();
    watch_end();
    check_counters(s, 4'hF);
  endtask

  // ==========================================================================
  // Run: apb
  // ==========================================================================

  task automatic test_apb();
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] written [0:31];
    start_run();

    // Templates right after reset, with no window and clk_fit stopped
    expect_idle_status();
    load_templates(4'hF, 1'b1);
    expect_idle_status();

    // Top registers
    apb_check(REG_ID, ID_VALUE, "ID");
    apb_check(REG_ID | 16'h0003, ID_VALUE, "ID at an unaligned address");
    apb_write(REG_ID, 32'hFFFF_FFFF);
    apb_check(REG_ID, ID_VALUE, "ID after a write");
    apb_check(REG_BUILD | 16'h0001, {16'h0, 8'd16, 4'd4, 4'(mac_lanes)}, "BUILD");
    apb_check(REG_CONTROL, 0, "CONTROL after reset");
    apb_write(REG_CONTROL, 32'hFFFF_FFFF);
    apb_check(REG_CONTROL, 1, "CONTROL");
    apb_write(REG_CONTROL, 32'hFFFF_FFFE);
    apb_check(REG_CONTROL, 0, "CONTROL");
    apb_write(REG_CONTROL | 16'h0002, 32'h0000_0001);
    apb_check(REG_CONTROL, 1, "CONTROL");
    apb_check(REG_STATUS, 0, "STATUS");
    apb_check(REG_PRESET, 0, "TIMEBASE_PRESET after reset");
    apb_check(REG_INTERNAL, 0, "TIMEBASE_INTERNAL after reset");
    apb_check(REG_LOAD, 0, "TIMEBASE_LOAD");
    for (int p = 0; p < 4; p++) apb_check(REG_MERGED + 16'(4 * p), 0, "MERGED after reset");
    foreach (unmapped_top[i]) begin
      apb_check(unmapped_top[i], 0, "unmapped top address");
      apb_write(unmapped_top[i], 32'hA5A5_5A5A);
      apb_check(unmapped_top[i], 0, "unmapped top address after a write");
    end

    // Partition registers
    for (int p = 0; p < 4; p++) begin
      for (int c = 0; c < 16; c++) begin
        apb_check(cfg(p, CFG_PEDESTAL + c), 0, "PEDESTAL after reset");
        apb_check(cfg(p, CFG_THRESHOLD + c), 32'hFFF, "THRESHOLD after reset");
      end
      apb_check(cfg(p, CFG_MIN_GRADIENT), default_gradient, "MIN_GRADIENT after reset");
      apb_check(cfg(p, CFG_MIN_AMPLITUDE), default_amplitude, "MIN_AMPLITUDE after reset");
      apb_check(cfg(p, CFG_CHANGE_LIMIT), default_changes, "CHANGE_LIMIT after reset");
      for (int k = CFG_TRIGGERS; k <= CFG_QUEUE_LEVEL; k++)
        apb_check(cfg(p, k), 0, "counter after reset");
      for (int c = 0; c < 16; c++) begin
        written[c] = $urandom();
        apb_write(cfg(p, CFG_PEDESTAL + c), written[c]);
        written[16 + c] = $urandom();
        apb_write(cfg(p, CFG_THRESHOLD + c), written[16 + c]);
      end
      for (int c = 0; c < 16; c++) begin
        apb_check(cfg(p, CFG_PEDESTAL + c), written[c] & 32'hFFF, "PEDESTAL");
        apb_check(cfg(p, CFG_THRESHOLD + c), written[16 + c] & 32'hFFF, "THRESHOLD");
      end
      value = $urandom();
      apb_write(cfg(p, CFG_MIN_GRADIENT), value);
      apb_check(cfg(p, CFG_MIN_GRADIENT), value & 32'hFFFF, "MIN_GRADIENT");
      value = $urandom();
      apb_write(cfg(p, CFG_MIN_AMPLITUDE), value);
      apb_check(cfg(p, CFG_MIN_AMPLITUDE), value & 32'hFFFF, "MIN_AMPLITUDE");
      value = ($urandom() & 32'hFFFF_FFE0) | $urandom_range(16, 0);
      apb_write(cfg(p, CFG_CHANGE_LIMIT), value);
      apb_check(cfg(p, CFG_CHANGE_LIMIT), value & 32'h1F, "CHANGE_LIMIT");
      apb_write(cfg(p, CFG_QUEUE_LEVEL), 32'hFFFF_FFFF);
      apb_check(cfg(p, CFG_QUEUE_LEVEL), 0, "QUEUE_LEVEL after a write");
      foreach (unmapped_cfg[i]) begin
        apb_check(cfg(p, unmapped_cfg[i]), 0, "unmapped control word");
        apb_write(cfg(p, unmapped_cfg[i]), 32'h5A5A_A5A5);
        apb_check(cfg(p, unmapped_cfg[i]), 0, "unmapped control word after a write");
      end
    end

    // Back to the register values of the traffic segment
    for (int lane = 0; lane < 64; lane++) begin
      apb_write(cfg(lane / 16, CFG_THRESHOLD + lane % 16), 32'hFFF);
      apb_write(cfg(lane / 16, CFG_PEDESTAL + lane % 16), 32'h0);
    end
    for (int p = 0; p < 4; p++) begin
      apb_write(cfg(p, CFG_MIN_GRADIENT), default_gradient);
      apb_write(cfg(p, CFG_MIN_AMPLITUDE), default_amplitude);
      apb_write(cfg(p, CFG_CHANGE_LIMIT), default_changes);
    end

    // Traffic for the counters, back-to-back transfers while it runs
    apb_chain = 1'b1;
    configure(0);
    play(0);
    for (int p = 0; p < 4; p++)
      for (int w = 0; w < 256; w += 51)
        apb_check(cfg(p, CFG_TEMPLATE + w), template_word[w], "TEMPLATE read during fits");
    drain(200000);
    stop_frames();
    apb_chain = 1'b0;
    check_counters(0, 4'hF);

    // Queue overflow in partition 0, so that DROPPED counts and is cleared
    // by its own write only
    configure(1);
    play(1);
    drain(400000);
    stop_frames();
    sb_counts();
    if (count_dropped[0] == 0) fail("no trigger of partition 0 was dropped");
    check_counters(1, 4'hF);

    // Time base
    apb_check(REG_INTERNAL, frame_count, "TIMEBASE_INTERNAL");
    apb_check(REG_PRESET, frame_count, "TIMEBASE_PRESET read");
    apb_write(REG_PRESET, 32'h1234_5678);
    apb_check(REG_PRESET, 32'h1234_5678, "TIMEBASE_PRESET after a write");
    apb_check(REG_INTERNAL, frame_count, "TIMEBASE_INTERNAL after a preset");
    apb_write(REG_LOAD, 32'h0000_0100);
    frame_count = 32'h100;
    apb_check(REG_INTERNAL, 32'h100, "TIMEBASE_INTERNAL after a load");
    apb_check(REG_PRESET, 32'h100, "TIMEBASE_PRESET after a load");
    apb_check(REG_LOAD, 0, "TIMEBASE_LOAD");
    repeat (5) begin
      frame_force = 1'b1;
      repeat (20) @(posedge clk_core);
    end
    apb_check(REG_INTERNAL, 32'h105, "TIMEBASE_INTERNAL after five frames");
    apb_check(REG_STATUS, 0, "STATUS at the end");
  endtask


  // ==========================================================================
  // Run: reset_core
  // ==========================================================================

  // An APB access to TEMPLATE of partition 3, with rst_core_n asserted a
  // given number of core cycles after it starts. It must end within three APB
  // cycles of the reset, and a read that ends OKAY returns the stored word.
  task automatic core_reset_in_access(int delay, bit write, int word, logic [31:0] value,
                                      logic [31:0] stored, output bit okay);
    logic [31:0] data;
    bit error;
    bit aborted;
    real asserted;
    okay = 1'b0;
    asserted = 0.0;
    align_clocks();
    fork
      apb_access(write, cfg(3, CFG_TEMPLATE + word), value, data, error, aborted);
      begin
        #(delay * core_period);
        asserted = $realtime;
        core_reset_assert();
        #(CORE_RESET_CYCLES * core_period);
        core_reset_release();
      end
    join
    if (aborted) fail("access aborted without an APB reset");
    if (apb_end_time > asserted + 4 * APB_PERIOD)
      fail($sformatf("access ended %0.1f ns after the core reset (delay %0d)",
                     apb_end_time - asserted, delay));
    if (!write && !error && data !== stored)
      fail($sformatf("read of TEMPLATE[%0d] across a core reset returned %h OKAY, stored %h (delay %0d)",
                     word, data, stored, delay));
    okay = !error;
  endtask

  // The access in the first APB cycle after a core reset: refused with
  // PSLVERR until the core side is out of reset, and then performed. A
  // refused write never changes the word.
  task automatic access_after_core_reset(int word, logic [31:0] value, logic [31:0] allowed_first,
                                         logic [31:0] allowed_second);
    logic [31:0] data;
    bit error;
    bit aborted;
    int tries;
    tries = 0;
    forever begin
      apb_access(1'b1, cfg(3, CFG_TEMPLATE + word), value, data, error, aborted);
      if (aborted) fail("access aborted without an APB reset");
      if (!error) break;
      if (apb_end_time - apb_start_time > 5 * APB_PERIOD)
        fail($sformatf("refused access took %0.1f ns", apb_end_time - apb_start_time));
      apb_access(1'b0, cfg(3, CFG_TEMPLATE + word), 0, data, error, aborted);
      if (!error && data !== allowed_first && data !== allowed_second)
        fail($sformatf("a refused write changed TEMPLATE[%0d] to %h", word, data));
      tries++;
      if (tries > 20) begin
        fail("partition accesses refused long after the core reset");
        break;
      end
    end
    apb_check(cfg(3, CFG_TEMPLATE + word), value, "TEMPLATE after the access that followed a core reset");
  endtask

  task automatic after_core_reset();
    repeat (8) @(posedge clk_apb);
  endtask

  task automatic test_reset_core();
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] second;
    logic [31:0] known [0:15];
    real start;
    int duration;
    int word;
    int target;
    bit write;
    bit same;
    bit okay;
    int first_valid;
    start_run();
    load_templates(4'hF, 1'b0);

    // Length of one partition access, for the sweep
    align_clocks();
    start = $realtime;
    apb_write(cfg(3, CFG_TEMPLATE + 3), template_word[3]);
    duration = int'((apb_end_time - start) / core_period) + 48;
    note($sformatf("partition write takes %0.1f ns", apb_end_time - start));

    // rst_core_n in each core cycle of an access and of its return to idle
    for (int w = 0; w < 16; w++) known[w] = template_word[w];
    for (int delay = 0; delay < duration; delay++) begin
      word = delay % 8;
      write = delay % 3 != 2;
      same = delay % 2 == 0;
      target = same ? word : 8 + word;
      value = $urandom();
      second = $urandom();
      core_reset_in_access(delay, write, word, value, known[word], okay);
      access_after_core_reset(target, second, known[target], (same && write) ? value : known[target]);
      if (!same && write) begin
        apb_read(cfg(3, CFG_TEMPLATE + word), data);
        if (okay && data !== value)
          fail($sformatf("write acknowledged OKAY across a core reset was not performed (delay %0d)", delay));
        if (data !== value && data !== known[word])
          fail($sformatf("TEMPLATE[%0d] reads %h after an interrupted write", word, data));
        known[word] = data;
      end
      known[target] = second;
    end
    for (int w = 0; w < 16; w++) apb_write(cfg(3, CFG_TEMPLATE + w), template_word[w]);

    // Calibration: the first record of segment 0 on a link that is always ready
    core_reset(CORE_RESET_CYCLES);
    after_core_reset();
    ready_mode = 0;
    configure(0);
    align_clocks();
    start = $realtime;
    sb_begin(0);
    start_frames(0);
    while (sb_received == 0 && $realtime - start < 100000.0) @(posedge clk_core);
    first_valid = int'((presented_at - start) / core_period);
    drain(100000);
    stop_frames();
    note($sformatf("first record of segment 0 presented %0d cycles after its start", first_valid));

    // rst_core_n in each cycle around the FIFO pointer transfers of a burst
    for (int delay = -16; delay < 24; delay++) begin
      if (delay % 8 == 0) note($sformatf("core reset %0d cycles from the first record", delay));
      core_reset(CORE_RESET_CYCLES);
      after_core_reset();
      configure(0);
      align_clocks();
      sb_begin(0);
      start_frames(0);
      #(real'(first_valid + delay) * core_period);
      core_reset_assert();
      stop_frames();
      #(CORE_RESET_CYCLES * core_period);
      core_reset_release();
      repeat (12) @(posedge clk_link);
      if (beat_high) fail($sformatf("record left half sent after a core reset (delay %0d)", delay));
    end

    // Mid-traffic at random times, with frames running into the reset and one
    // frame in the first core cycle after it
    for (int k = 0; k < 6; k++) begin
      note($sformatf("core reset in traffic, %0d", k));
      core_reset(CORE_RESET_CYCLES);
      after_core_reset();
      apb_check(cfg(k % 4, CFG_THRESHOLD + k), 32'hFFF, "THRESHOLD after a core reset");
      apb_check(cfg(k % 4, CFG_TRIGGERS), 0, "TRIGGERS after a core reset");
      apb_check(REG_INTERNAL, 0, "TIMEBASE_INTERNAL after a core reset");
      ready_mode = 2;
      ready_percent = 30 + 10 * k;
      configure(1);
      sb_begin(1);
      start_frames(1);
      repeat ($urandom_range(4000, 300)) @(posedge clk_core);
      core_reset_assert();
      #(10 * core_period);
      stop_frames();
      #((CORE_RESET_CYCLES - 10) * core_period);
      @(negedge clk_core);
      #1.0;
      core_reset_release();
      drive_frame();
      repeat (20) @(posedge clk_link);
      if (beat_high) fail("record left half sent after a core reset");
      after_core_reset();
      apb_check(REG_INTERNAL, 0, "TIMEBASE_INTERNAL after frames around a core reset");
    end

    // A frame on the edge that releases the core reset is not counted
    core_reset_assert();
    #(CORE_RESET_CYCLES * core_period);
    @(negedge clk_core);
    #1.0;
    core_reset_release();
    @(posedge clk_core);
    frame_force = 1'b1;
    repeat (20) @(posedge clk_core);
    after_core_reset();
    apb_check(REG_INTERNAL, 0, "TIMEBASE_INTERNAL after a frame on the core reset's release");

    // Normal operation afterwards
    core_reset(CORE_RESET_CYCLES);
    after_core_reset();
    ready_mode = 0;
    run_segment(0, 4'hF, 100000);

    first_accesses_after_core_reset();
    first_frames_after_reset(2, 1'b0);
  endtask

  // --------------------------------------------------------------------------
  // First accesses and first frames after a core reset
  // --------------------------------------------------------------------------

  // The first access after rst_core_n alone, with no frame and every clk_fit
  // stopped, at twelve phases of the rise against clk_apb and clk_core. Each
  // partition first takes a template write, then a template read of a word
  // kept through the reset, then a threshold read of its reset value.
  task automatic first_accesses_after_core_reset();
    int kind;
    int p;
    stop_frames();
    for (int k = 0; k < 12; k++) begin
      kind = k / 4;
      p = k % 4;
      align_clocks();
      #(k * 4.3);
      core_reset(CORE_RESET_CYCLES);
      first_access("a core reset", $realtime, 1'b1, kind, p, kind == FIRST_THRESHOLD_READ ? k : 100 + k,
                   kind == FIRST_THRESHOLD_READ ? 32'hFFF : image_word(100 + k));
    end
  endtask

  // Frames 0 to 3 from the first cycle that takes frames after the reset,
  // the second rising edge after rst_core_n rises, with the first access of
  // the control port, a template write, beside them. Then the settings of
  // the segment, and its windows in frame 4, the first that can trigger.
  // Each partition's first window must give every record right, with frame
  // 0 as the oldest sample, and the first within its fit's cycles and the
  // allowance of its last sample.
  task automatic first_frames_after_reset(int s, bit every_reset);
    string after;
    real   rise;
    after = every_reset ? "every reset" : "a core reset";
    stop_frames();
    ready_mode = 0;
    align_clocks();
    fork
      begin
        core_reset_assert();
        #(CORE_RESET_CYCLES * core_period);
        core_reset_release();
        rise = $realtime;
      end
      if (every_reset) link_reset(LINK_RESET_NS);
      if (every_reset) apb_reset(APB_RESET_NS);
    join
    sb_begin(s);
    watch_begin({"first frames after ", after});
    watch_first_windows();
    fork
      begin
        repeat (2) @(posedge clk_core);
        #0.2;
        start_frames(s);
        wait_frame_index(FIRST_FRAMES);
        frame_mode = 0;
      end
      first_access(after, rise, 1'b1, FIRST_TEMPLATE_WRITE, 1, 110, 0);
    join
    configure(s);
    frame_mode = 1;
    wait_segment_frames();
    drain(100000);
    stop_frames();
    watch_end();
    check_counters(s, 4'hF);
  endtask

  // ==========================================================================
  // Run: reset_link
  // ==========================================================================

  task automatic test_reset_link();
    logic [31:0] status;
    int mark;
    int level;
    int lost_before;
    start_run();
    load_templates(4'hF, 1'b0);
    configure(0);
    sb_begin(0);
    start_frames(0);

    // rst_link_n in each core cycle over four link cycles of a stream
    for (int delay = 0; delay < 14; delay++) begin
      mark = sb_received;
      ready_mode = 2;
      ready_percent = 80;
      while (sb_received < mark + 3 && sb_remaining() > 0) @(posedge clk_core);
      if (sb_remaining() == 0) break;
      ready_mode = 0;
      @(posedge clk_link);
      #(1.0 + delay * core_period);
      link_reset(LINK_RESET_NS);
    end

    // Stalled link: every record in the FIFO is lost, and no other
    for (int k = 0; k < 3 && sb_remaining() > 0; k++) begin
      ready_mode = 1;
      repeat (3000) @(posedge clk_core);
      poll_status(status);
      level = status[8:0];
      lost_before = sb_lost;
      link_reset(LINK_RESET_NS + k * 13.0);
      @(negedge clk_link);
      ready_mode = 0;
      mark = sb_received;
      while (sb_received == mark && sb_remaining() > 0) @(posedge clk_core);
      if (sb_lost - lost_before < level || sb_lost - lost_before > level + 8)
        fail($sformatf("link reset lost %0d records with %0d in the FIFO", sb_lost - lost_before, level));
    end

    // Random resets while the stream runs
    ready_mode = 2;
    ready_percent = 70;
    while (sb_remaining() > 0 && frame_mode == 1) begin
      repeat ($urandom_range(900, 200)) @(posedge clk_core);
      #($urandom_range(70, 0) * 0.1);
      link_reset(LINK_RESET_NS + $urandom_range(3, 0) * 7.0);
    end
    wait_segment_frames();
    ready_mode = 0;
    drain(300000);
    note($sformatf("link resets lost %0d records", sb_lost));
    check_counters(0, 4'hF);

    first_accesses_after_link_reset(1);
  endtask

  // --------------------------------------------------------------------------
  // First accesses after a link reset
  // --------------------------------------------------------------------------

  // Every record of a segment merged on a stalled link, every partition
  // idle, then rst_link_n. The first access after it must find the
  // FIFO flushed, and the next, a template write, must be performed. None of
  // the flushed records may reach the link afterwards.
  task automatic first_accesses_after_link_reset(int s);
    logic [31:0] status;
    longint      start;
    int          delivered;
    int          sent;
    int          count;
    int          merged;
    real         rise;
    ready_mode = 1;
    configure(s);
    play(s);
    stop_frames();
    start = core_cycle;
    forever begin
      merged = 0;
      for (int p = 0; p < 4; p++) begin
        read_credits(p, sent, count);
        merged += count;
      end
      poll_status(status);
      if (status[19:16] == 4'h0 && merged == seg_records(s)) break;
      if (core_cycle - start > 100000) begin
        fail($sformatf("%0d of %0d records merged on a stalled link, STATUS %h", merged, seg_records(s), status));
        break;
      end
      repeat (200) @(posedge clk_core);
    end
    delivered = tap_records;
    @(posedge clk_link);
    #(9.0);
    link_reset(LINK_RESET_NS);
    rise = $realtime;
    first_access("a link reset", rise, 1'b0, FIRST_STATUS_READ, 0, 0, 32'h0);
    first_access("a link reset", rise, 1'b0, FIRST_TEMPLATE_WRITE, 2, 105, 0);
    ready_mode = 0;
    repeat (400) @(posedge clk_core);
    if (tap_records != delivered)
      fail($sformatf("%0d records that rst_link_n flushed reached the link", tap_records - delivered));
  endtask

  // ==========================================================================
  // Run: reset_apb
  // ==========================================================================

  // An access to a partition with rst_apb_n after a given delay, then the
  // first access after the reset, a write: it must be performed, and the
  // interrupted access must never land after it or answer it
  task automatic apb_reset_in_access(int delay, int first_partition, int first_word, bit first_write,
                                     logic [31:0] first_value, int second_partition, int second_word,
                                     logic [31:0] second_value);
    logic [31:0] data;
    bit error;
    bit aborted;
    align_clocks();
    fork
      apb_access(first_write, cfg(first_partition, CFG_TEMPLATE + first_word), first_value, data,
                 error, aborted);
      begin
        #(delay * core_period);
        apb_reset(APB_RESET_NS);
      end
    join
    if (!aborted && error) fail("PSLVERR on an access that an APB reset interrupted");
    if (!aborted && !first_write && data !== template_word[first_word])
      fail($sformatf("read of TEMPLATE[%0d] returned %h", first_word, data));
    apb_access(1'b1, cfg(second_partition, CFG_TEMPLATE + second_word), second_value, data, error, aborted);
    if (error || aborted) fail("first access after an APB reset failed");
    apb_check(cfg(second_partition, CFG_TEMPLATE + second_word), second_value,
              "TEMPLATE written after an APB reset");
  endtask

  // A read of partition 0 with rst_apb_n two APB cycles after it starts,
  // when the bridge has passed it to the core side, then a read of
  // partition 1. The second read must return its own word: an answer to
  // the first that the core side still owes must never complete it.
  task automatic apb_reset_in_wait(int first_word, int second_word, real offset);
    logic [31:0] data;
    bit error;
    bit aborted;
    fork
      apb_access(1'b0, cfg(0, CFG_TEMPLATE + first_word), 0, data, error, aborted);
      begin
        @(posedge apb_psel);
        #(2 * APB_PERIOD);
        apb_reset(APB_RESET_NS);
      end
    join
    if (!aborted && (error || data !== template_word[first_word]))
      fail($sformatf("read of TEMPLATE[%0d] across an APB reset returned %h", first_word, data));
    apb_access(1'b0, cfg(1, CFG_TEMPLATE + second_word), 0, data, error, aborted);
    if (error || aborted)
      fail("first access after an APB reset failed");
    else if (data !== template_word[second_word])
      fail($sformatf("first read after an APB reset returned %h for TEMPLATE[%0d], stored %h (%0.1f ns after the trigger)",
                     data, second_word, template_word[second_word], offset));
  endtask

  task automatic test_reset_apb();
    logic [31:0] data;
    logic [31:0] value;
    bit error;
    bit aborted;
    real start;
    real offset;
    int duration;
    start_run();
    load_templates(4'hF, 1'b0);

    // A read of partition 0 that meets the template port busy with the
    // correlation of a window just taken by an idle engine, rst_apb_n while
    // it waits, then a write to partition 1: the write must be performed,
    // and the read's answer must never complete it
    configure(1);
    sb_begin(1);
    start_frames(1);
    for (int k = 0; k < 16; k++) begin
      wait_frame_index(seg_mark(1, 0) + seg_mark(1, 1) * k + 12);
      repeat (4 * k) @(posedge clk_core);
      fork
        apb_access(1'b0, cfg(0, CFG_TEMPLATE + 30 + k), 0, data, error, aborted);
        begin
          #(2 * APB_PERIOD + 20.0);
          apb_reset(APB_RESET_NS);
        end
      join
      if (!aborted && (error || data !== template_word[30 + k]))
        fail($sformatf("read of TEMPLATE[%0d] across an APB reset returned %h", 30 + k, data));
      value = $urandom();
      apb_access(1'b1, cfg(1, CFG_TEMPLATE + 60 + k), value, data, error, aborted);
      if (error || aborted) fail("first access after an APB reset failed");
      apb_check(cfg(1, CFG_TEMPLATE + 60 + k), value, "TEMPLATE written after an APB reset");
      apb_check(cfg(1, CFG_TEMPLATE + 40), template_word[40], "read after an APB reset");
      apb_write(cfg(1, CFG_TEMPLATE + 60 + k), template_word[60 + k]);
    end
    wait_segment_frames();
    drain(100000);
    check_counters(1, 4'hF);

    // Records keep flowing through every APB reset
    ready_mode = 2;
    ready_percent = 70;
    configure(0);
    sb_begin(0);
    start_frames(0);
    wait_frame_index(seg_mark(0, 0));

    // A read that waits on the busy template port of partition 0: the write
    // after the reset is performed, and the old read's data never answers it
    for (int delay = 1; delay < 80; delay += 3) begin
      apb_reset_in_access(delay, 0, 20 + delay % 5, 1'b0, 0, 1, 20 + delay % 5, $urandom());
      apb_check(cfg(1, CFG_TEMPLATE + 40), template_word[40], "read after an APB reset");
    end
    for (int w = 20; w < 25; w++) apb_write(cfg(1, CFG_TEMPLATE + w), template_word[w]);

    // Length of an access to an idle partition, for the sweep
    align_clocks();
    start = $realtime;
    apb_write(cfg(3, CFG_TEMPLATE + 200), template_word[200]);
    duration = int'((apb_end_time - start) / core_period) + 16;

    // rst_apb_n in each core cycle of a write
    for (int delay = 0; delay < duration; delay++)
      apb_reset_in_access(delay, 3, 200 + delay % 8, 1'b1, $urandom(), 3, 200 + delay % 8, $urandom());
    for (int w = 200; w < 208; w++) apb_write(cfg(3, CFG_TEMPLATE + w), template_word[w]);

    // Reset with the bus idle, and top registers in the first cycle after it
    apb_reset(APB_RESET_NS);
    apb_check(REG_ID, ID_VALUE, "ID in the first cycle after an APB reset");
    apb_write(REG_CONTROL, 32'h1);
    apb_reset(APB_RESET_NS + 17.0);
    apb_write(REG_CONTROL, 32'h0);
    apb_check(REG_CONTROL, 32'h0, "CONTROL after an APB reset");

    wait_segment_frames();
    ready_mode = 0;
    drain(300000);
    check_counters(0, 4'hF);

    // rst_apb_n during reads that wait on the template port while the fit
    // reads Gram rows. The windows are alike and each meets an idle engine,
    // so the start times, 50 ns apart over 8 us, meet every phase of the fit.
    configure(2);
    sb_begin(2);
    start_frames(2);
    for (int n = 0; n < 32; n++) begin
      wait_frame_index(seg_mark(2, 0) + seg_mark(2, 1) * n + 1);
      start = $realtime;
      for (int k = 0; k < 5; k++) begin
        offset = 2000.0 + 50.0 * n + 1600.0 * k;
        if ($realtime < start + offset) #(start + offset - $realtime);
        apb_reset_in_wait(64 + (n + k) % 64, 192 + (n + k) % 64, $realtime - start);
      end
    end
    wait_segment_frames();
    drain(100000);
    check_counters(2, 4'hF);

    first_accesses_after_apb_reset();
  endtask

  // --------------------------------------------------------------------------
  // First accesses after an APB reset
  // --------------------------------------------------------------------------

  // rst_apb_n alone with no traffic, at eight phases, each followed in its
  // first APB cycle by one kind of first access, which must be performed:
  // a template write to a partition with clk_fit stopped, a template read, a
  // threshold read and STATUS.
  task automatic first_accesses_after_apb_reset();
    int kind;
    int p;
    stop_frames();
    for (int k = 0; k < 8; k++) begin
      kind = k % 4;
      p = (k + k / 4) % 4;
      align_clocks();
      #(k * 6.1);
      apb_reset(APB_RESET_NS);
      first_access("an APB reset", $realtime, 1'b0, kind, p, kind == FIRST_THRESHOLD_READ ? k : 110 + k,
                   kind == FIRST_THRESHOLD_READ ? {20'h0, shadow_threshold[16 * p + k]} :
                   kind == FIRST_STATUS_READ ? 32'h0 : image_word(110 + k));
    end
  endtask

  // ==========================================================================
  // Run: reset_all
  // ==========================================================================

  task automatic test_reset_all();
    logic [31:0] data;
    bit error;
    bit aborted;
    start_run();
    load_templates(4'hF, 1'b0);
    for (int k = 0; k < 5; k++) begin
      ready_mode = 2;
      ready_percent = 20 + 15 * k;
      configure(1);
      sb_begin(1);
      start_frames(1);
      fork
        begin
          repeat ($urandom_range(4000, 300)) @(posedge clk_core);
          #($urandom_range(70, 0) * 0.1);
          fork
            begin
              core_reset_assert();
              stop_frames();
              #(CORE_RESET_CYCLES * core_period - 1.0);
              core_reset_release();
            end
            link_reset(LINK_RESET_NS);
            apb_reset(APB_RESET_NS);
          join
        end
        begin
          for (int i = 0; i < 40 && !apb_in_reset; i++) begin
            apb_access(1'b0, i % 2 ? REG_STATUS : cfg(i % 4, CFG_TEMPLATE + i), 0, data, error, aborted);
            if (aborted) break;
          end
        end
      join
      while (apb_busy) @(posedge clk_apb);

      // First accesses after the resets
      apb_check(REG_ID, ID_VALUE, "ID after every reset");
      after_core_reset();
      apb_check(cfg(k % 4, CFG_THRESHOLD + k), 32'hFFF, "THRESHOLD after every reset");
      apb_check(REG_INTERNAL, 0, "TIMEBASE_INTERNAL after every reset");

      // The next segment comes through whole
      ready_mode = 0;
      run_segment(0, 4'hF, 100000);
      stop_frames();
      core_reset(CORE_RESET_CYCLES);
      after_core_reset();
    end

    first_accesses_after_every_reset();
    first_frames_after_reset(2, 1'b1);
  endtask

  // --------------------------------------------------------------------------
  // First accesses and first frames after every reset
  // --------------------------------------------------------------------------

  // All three resets together with no traffic, at four phases, each followed
  // by one kind of first access: a template write, a template read of a kept
  // word, a threshold read of its reset value, and STATUS.
  task automatic first_accesses_after_every_reset();
    real rise;
    stop_frames();
    for (int k = 0; k < 4; k++) begin
      align_clocks();
      #(k * 11.9);
      fork
        begin
          core_reset_assert();
          #(CORE_RESET_CYCLES * core_period);
          core_reset_release();
          rise = $realtime;
        end
        link_reset(LINK_RESET_NS);
        apb_reset(APB_RESET_NS);
      join
      first_access("every reset", rise, 1'b1, k, (k + 2) % 4, k == FIRST_THRESHOLD_READ ? 9 : 120 + k,
                   k == FIRST_THRESHOLD_READ ? 32'hFFF : k == FIRST_STATUS_READ ? 32'h0 : image_word(120 + k));
    end
  endtask

  // ==========================================================================
  // Run: timebase
  // ==========================================================================

  task automatic load_timebase(logic [31:0] value);
    stop_frames();
    apb_write(REG_LOAD, value);
    frame_count = value;
    offset_now = '0;
    apb_check(REG_INTERNAL, value, "TIMEBASE_INTERNAL after a load");
    apb_check(REG_PRESET, value, "TIMEBASE_PRESET after a load");
  endtask

  task automatic test_timebase();
    logic [31:0] reported;
    start_run();
    load_templates(4'hF, 1'b0);

    // Across the 2^20 wrap of the record's frame field
    load_timebase(32'h000F_FFC0);
    run_segment(0, 4'hF, 200000);

    // Across the 2^32 wrap of the internal count, in two forward loads
    stop_frames();
    load_timebase(32'h7FFF_FF00);
    load_timebase(32'hFFFF_FFC0);
    run_segment(1, 4'hF, 200000);

    // Backward preset with records in flight on a stalled link
    stop_frames();
    apb_check(REG_INTERNAL, frame_count, "TIMEBASE_INTERNAL across the wrap");
    ready_mode = 2;
    ready_percent = 25;
    configure(2);
    sb_begin(2);
    start_frames(2);
    wait_frame_index(seg_mark(2, 0));
    frame_mode = 0;
    @(negedge clk_core);
    reported = frame_count + offset_now - 32'd5000;
    apb_write(REG_PRESET, reported);
    offset_next = reported - frame_count;
    offset_switch = 1'b1;
    apb_check(REG_PRESET, reported, "TIMEBASE_PRESET after a backward preset");
    apb_check(REG_INTERNAL, frame_count, "TIMEBASE_INTERNAL after a backward preset");
    frame_mode = 1;
    wait_segment_frames();
    drain(200000);
    ready_mode = 0;
    check_counters(2, 4'hF);
    stop_frames();
    apb_check(REG_PRESET, frame_count + offset_next, "TIMEBASE_PRESET at the end");
  endtask

`ifdef RTL_PROBES
  // ==========================================================================
  // RTL probes
  // ==========================================================================

  // These look inside the design, whose hierarchy the netlists do not keep,
  // so they exist only in RTL builds that define RTL_PROBES

  // --------------------------------------------------------------------------
  // Readout FIFO room
  // --------------------------------------------------------------------------

  // Occupancy is the FIFO level that the write side sees plus the records
  // between the merge's pop and the FIFO write. A record that is ready may
  // be held back only when the FIFO had at most one free entry at this merge
  // edge or the one before, since the room flag is registered.
  int readout_peak      = 0;
  int readout_free_last = 256;
  int readout_near_pops = 0;
  int readout_held      = 0;

  always @(posedge dut.clk_merge) begin
    logic [8:0] level;
    int         occupancy;
    int         free;
    bit         ready;
    bit         left;
    if (dut.u_clocks.core_rst_n && dut.u_clocks.flush_pointer_n) begin
      level = dut.u_fifo.write_count - dut.u_fifo.read_count_core;
      occupancy = int'(level) + int'(dut.u_merge.pick_valid) + int'(dut.u_merge.out_valid);
      free = 256 - occupancy;
      ready = (|dut.u_merge.grant) && !dut.u_merge.pick_valid;
      left = |dut.u_merge.take;
      if (dut.u_fifo.write && level >= 9'd256)
        fail($sformatf("readout FIFO written with %0d records in it", level));
      if (occupancy > 256)
        fail($sformatf("%0d records in or bound for the readout FIFO", occupancy));
      if (ready && !left && free > 1 && readout_free_last > 1)
        fail($sformatf("merge held back with %0d free FIFO entries (%0d at the edge before)",
                       free, readout_free_last));
      if (left && free <= 2) readout_near_pops++;
      if (ready && !left) readout_held++;
      if (occupancy > readout_peak) readout_peak = occupancy;
      readout_free_last = free;
    end else begin
      readout_free_last = 256;
    end
  end

  // The room checks count only if the FIFO filled with records waiting
  task automatic expect_full_readout();
    note($sformatf("readout FIFO: peak %0d, %0d pops with two free entries or fewer, %0d edges held back",
                   readout_peak, readout_near_pops, readout_held));
    if (readout_near_pops == 0 || readout_held == 0)
      fail("the readout FIFO never ran full with records waiting");
  endtask

  // --------------------------------------------------------------------------
  // Clock edges at gated registers
  // --------------------------------------------------------------------------

  // Clock pins of the gated registers, partition p's at 7p to 7p+6 and the
  // top's from 28, each with its branch's edges in a frame below threshold.
  // With no frame, access or record every one must stay still.
  localparam int PARTITION_PINS = 7;
  localparam int EDGE_PINS      = 4 * PARTITION_PINS + 7;

  string  pin_name      [EDGE_PINS];
  int     pin_per_frame [EDGE_PINS];
  longint pin_edges     [EDGE_PINS];
  bit     edge_counting = 1'b0;

  `define COUNT_EDGES(index, pin, per_frame) \
    initial begin pin_name[index] = `"pin`"; pin_per_frame[index] = per_frame; end \
    always @(posedge pin) if (edge_counting) pin_edges[index]++;

  `define COUNT_PARTITION_EDGES(p, fit) \
    `COUNT_EDGES(PARTITION_PINS * p + 0, fit.u_ingest.clk_frame, 1) \
    `COUNT_EDGES(PARTITION_PINS * p + 1, fit.u_ingest.clk,       1) \
    `COUNT_EDGES(PARTITION_PINS * p + 2, fit.u_queue.clk,        3) \
    `COUNT_EDGES(PARTITION_PINS * p + 3, fit.u_ctrl.clk,         3) \
    `COUNT_EDGES(PARTITION_PINS * p + 4, fit.u_output.clk_core,  3) \
    `COUNT_EDGES(PARTITION_PINS * p + 5, fit.u_output.clk_fit,   0) \
    `COUNT_EDGES(PARTITION_PINS * p + 6, fit.u_engine.clk_fit,   0)

  `COUNT_PARTITION_EDGES(0, dut.u_fit0)
  `COUNT_PARTITION_EDGES(1, dut.u_fit1)
  `COUNT_PARTITION_EDGES(2, dut.u_fit2)
  `COUNT_PARTITION_EDGES(3, dut.u_fit3)
  `COUNT_EDGES(28, dut.u_timebase.clk,     1)
  `COUNT_EDGES(29, dut.u_bridge.clk,       1)
  `COUNT_EDGES(30, dut.u_merge.clk_core,   1)
  `COUNT_EDGES(31, dut.u_merge.clk_merge,  0)
  `COUNT_EDGES(32, dut.u_fifo.clk_merge,   0)
  `COUNT_EDGES(33, dut.u_fifo.clk_readout, 0)
  `COUNT_EDGES(34, dut.u_link.clk,         0)

  // From one falling edge of clk_core to another, so that no rising edge
  // meets the start or the end
  task automatic count_edges(output longint total, input int cycles);
    @(negedge clk_core);
    for (int i = 0; i < EDGE_PINS; i++) pin_edges[i] = 0;
    edge_counting = 1'b1;
    repeat (cycles) @(negedge clk_core);
    edge_counting = 1'b0;
    total = 0;
    for (int i = 0; i < EDGE_PINS; i++) total += pin_edges[i];
  endtask

  // Credits that reach partition 0 while it has stopped asking for clk_fit
  int idle_credits = 0;

  always @(posedge clk_core)
    if (dut.rec_credit[0] && !dut.fit_clk_en[0]) idle_credits++;

  // No frames: every gated pin still
  task automatic count_quiet_edges(int cycles);
    longint total;
    int     moved;
    count_edges(total, cycles);
    $display("FIGURE quiet_gated_edges %0d", total);
    moved = 0;
    for (int i = 0; i < EDGE_PINS; i++) begin
      if (pin_edges[i] != 0) begin
        note($sformatf("%s: %0d clock edges", pin_name[i], pin_edges[i]));
        moved++;
      end
    end
    if (moved > 0)
      fail($sformatf("%0d gated clock pins saw edges in %0d cycles with no frame, access or record",
                     moved, cycles));
  endtask

  // Frames below threshold: each pin its own figure a frame
  task automatic count_frame_edges(int frames);
    longint total;
    int     first;
    int     wrong;
    repeat (64) @(posedge clk_core);
    first = frames_sent;
    while (frames_sent == first) @(posedge clk_core);
    count_edges(total, frames * frame_spacing);
    $display("FIGURE idle_gated_edges %0d", total);
    wrong = 0;
    for (int i = 0; i < EDGE_PINS; i++) begin
      if (pin_edges[i] != longint'(pin_per_frame[i]) * frames) begin
        note($sformatf("%s: %0d clock edges, expected %0d", pin_name[i], pin_edges[i],
                       pin_per_frame[i] * frames));
        wrong++;
      end
    end
    if (wrong > 0)
      fail($sformatf("%0d gated clock pins saw other edge counts than their branch's in %0d frames below threshold",
                     wrong, frames));
  endtask

  // --------------------------------------------------------------------------
  // Lagging horizon
  // --------------------------------------------------------------------------

  // With +horizon_lag=N the merge's horizon register is forced to the
  // rec_horizon of N clk_merge edges before, as one more register stage
  // between the partitions and the merge would show it. The merge must keep
  // order with any lag, and records must keep flowing with a short one.
  localparam int HORIZON_LINE = 4096;

  int           horizon_lag      = 0;
  int           horizon_position = 0;
  logic [127:0] horizon_line [0:HORIZON_LINE-1];

  initial begin
    void'($value$plusargs("horizon_lag=%d", horizon_lag));
    if (horizon_lag < 0 || horizon_lag >= HORIZON_LINE) begin
      $display("ERROR horizon_lag %0d outside 0 to %0d", horizon_lag, HORIZON_LINE - 1);
      horizon_lag = 0;
      errors++;
    end
    if (horizon_lag > 0) $display("merge horizons lag by %0d clk_merge edges", horizon_lag);
  end

  // In reset the line fills with the partitions' reset value
  always @(posedge dut.clk_merge or negedge dut.u_merge.rst_n) begin
    if (horizon_lag > 0) begin
      if (!dut.u_merge.rst_n) begin
        for (int i = 0; i < HORIZON_LINE; i++) horizon_line[i] = dut.u_merge.rec_horizon;
      end else begin
        horizon_line[horizon_position] = dut.u_merge.rec_horizon;
      end
      horizon_position = (horizon_position + 1) % HORIZON_LINE;
      force dut.u_merge.horizon = horizon_line[(horizon_position + HORIZON_LINE - 1 - horizon_lag) % HORIZON_LINE];
    end
  end

  // --------------------------------------------------------------------------
  // Substitution loop
  // --------------------------------------------------------------------------

  // The result stage loads a solved element x into u_solve's result register
  // and lane 0's operand_a together. Its product with the newest coefficient
  // reaches the next row's subtraction, whose difference enters operand_a in
  // the same cycle, and the product by the reciprocal gives the next solved
  // element three cycles later. A row of period P therefore puts its
  // subtraction P - 3 cycles after the result stage of the row before, and
  // the multiply that feeds it must read x from operand_a. P is
  // max(6, n - 1) for new row n and max(6, k - 1) for a solve of k columns,
  // whose first loop row still takes six. The first element of each
  // substitution comes from outside the loop, so only its value and the rows
  // after it are held to the loop.
  localparam int LOOP_ROW_CYCLES = 6;
  localparam int LOOP_HALF       = 3;

  // Phase encodings of u_active_set
  localparam logic [2:0] LOOP_PHASE_ROW   = 3'd3;
  localparam logic [2:0] LOOP_PHASE_SOLVE = 3'd4;

  longint      loop_cycle       [0:3];
  logic [7:0]  loop_context     [0:3];
  int          loop_expected    [0:3];
  int          loop_solved      [0:3];
  int          loop_handed      [0:3];
  longint      loop_solved_at   [0:3];
  logic [15:0] loop_value       [0:3];
  bit          loop_waiting     [0:3];
  longint      loop_subtract_at [0:3];
  bit          loop_subtracted  [0:3];
  bit          loop_check_a     [0:3];
  logic [15:0] loop_operand     [0:3][0:2];
  int          loop_rows_six    = 0;
  int          loop_rows_longer = 0;
  int          loop_passes      = 0;

  initial begin
    for (int p = 0; p < 4; p++) begin
      loop_cycle[p] = 0;
      loop_context[p] = '0;
      loop_expected[p] = -1;
      loop_waiting[p] = 1'b0;
      loop_subtracted[p] = 1'b0;
      loop_check_a[p] = 1'b0;
    end
  end

  function automatic int loop_period(logic [2:0] phase, logic [3:0] row, logic [4:0] active);
    int period;
    period = LOOP_ROW_CYCLES;
    if (phase == LOOP_PHASE_ROW && int'(row) - 1 > period) period = int'(row) - 1;
    if (phase == LOOP_PHASE_SOLVE && int'(active) - 1 > period) period = int'(active) - 1;
    return period;
  endfunction

  // Row counts of a finished substitution
  function automatic void loop_close(int p);
    if (loop_expected[p] < 0) return;
    loop_passes++;
    if (loop_solved[p] != loop_expected[p])
      fail($sformatf("partition %0d: %0d elements solved in a substitution of %0d rows (context %h)",
                     p, loop_solved[p], loop_expected[p], loop_context[p]));
    if (loop_expected[p] > 0 && loop_handed[p] != loop_expected[p] - 1)
      fail($sformatf("partition %0d: %0d of %0d rows took the element before through the loop (context %h)",
                     p, loop_handed[p], loop_expected[p] - 1, loop_context[p]));
  endfunction

  // One edge of partition p's engine clock, with the values before it
  function automatic void loop_edge(int p, logic reset_n, logic [2:0] phase, logic [3:0] row,
                                    logic [4:0] active, logic subtract, logic with_term,
                                    logic from_init, logic solved, logic [15:0] solved_value,
                                    logic [15:0] difference, logic [15:0] operand);
    int         period;
    bit         looping;
    logic [7:0] current;
    loop_cycle[p]++;
    loop_operand[p][2] = loop_operand[p][1];
    loop_operand[p][1] = loop_operand[p][0];
    loop_operand[p][0] = operand;

    if (!reset_n) begin
      loop_expected[p] = -1;
      loop_context[p] = '0;
      loop_waiting[p] = 1'b0;
      loop_subtracted[p] = 1'b0;
      loop_check_a[p] = 1'b0;
      return;
    end

    // The difference enters operand_a with the subtraction
    if (loop_check_a[p] && operand !== difference)
      fail($sformatf("partition %0d: operand_a %h after the subtraction, difference %h", p, operand,
                     difference));
    loop_check_a[p] = 1'b0;

    // A new row or phase starts a new substitution
    looping = (phase == LOOP_PHASE_ROW || phase == LOOP_PHASE_SOLVE);
    current = looping ? {1'b1, phase, (phase == LOOP_PHASE_ROW) ? row : 4'd0} : 8'd0;
    if (current != loop_context[p]) begin
      loop_close(p);
      loop_context[p] = current;
      loop_expected[p] = !looping ? -1 : (phase == LOOP_PHASE_ROW) ? int'(row) : int'(active);
      loop_solved[p] = 0;
      loop_handed[p] = 0;
      loop_waiting[p] = 1'b0;
      loop_subtracted[p] = 1'b0;
    end
    if (!looping) return;

    // A solve's first loop row follows its first element by six cycles
    period = loop_period(phase, row, active);
    if (phase == LOOP_PHASE_SOLVE && loop_solved[p] == 1) period = LOOP_ROW_CYCLES;

    // Next row's subtraction of the newest term
    if (subtract && with_term) begin
      if (!loop_waiting[p]) begin
        fail($sformatf("partition %0d: newest term subtracted with no element of this substitution solved", p));
      end else if (loop_cycle[p] - loop_solved_at[p] != period - LOOP_HALF) begin
        fail($sformatf("partition %0d: subtraction %0d cycles after the element before, row period %0d (phase %0d, row %0d, %0d columns)",
                       p, loop_cycle[p] - loop_solved_at[p], period, phase, row, active));
      end else if (loop_operand[p][2] !== loop_value[p]) begin
        fail($sformatf("partition %0d: the newest term's multiply read %h from operand_a, the element solved last was %h",
                       p, loop_operand[p][2], loop_value[p]));
      end else begin
        loop_handed[p]++;
        if (period == LOOP_ROW_CYCLES) loop_rows_six++;
        else loop_rows_longer++;
      end
      loop_waiting[p] = 1'b0;
    end

    // A first row subtracts nothing from lane 1's initial value
    if (subtract && (with_term || from_init)) begin
      loop_subtracted[p] = 1'b1;
      loop_subtract_at[p] = loop_cycle[p];
      loop_check_a[p] = 1'b1;
    end

    // The row's solved element
    if (solved) begin
      if (loop_subtracted[p] && loop_cycle[p] - loop_subtract_at[p] != LOOP_HALF)
        fail($sformatf("partition %0d: element solved %0d cycles after its subtraction", p,
                       loop_cycle[p] - loop_subtract_at[p]));
      else if (!loop_subtracted[p] && loop_solved[p] > 0)
        fail($sformatf("partition %0d: element solved with no subtraction of the one before", p));
      else if (loop_solved[p] > 0 && loop_cycle[p] - loop_solved_at[p] != period)
        fail($sformatf("partition %0d: elements %0d cycles apart, row period %0d (phase %0d, row %0d, %0d columns)",
                       p, loop_cycle[p] - loop_solved_at[p], period, phase, row, active));
      loop_solved[p]++;
      loop_solved_at[p] = loop_cycle[p];
      loop_value[p] = solved_value;
      loop_waiting[p] = 1'b1;
      loop_subtracted[p] = 1'b0;
    end
  endfunction

  `define LOOP_MONITOR(p, engine) \
    always @(posedge engine.clk_fit) \
      loop_edge(p, engine.u_active_set.rst_n, engine.u_active_set.phase, engine.u_active_set.row, \
                engine.u_active_set.active, engine.u_solve.subtract_enable, \
                engine.u_solve.subtract_product, engine.u_solve.partial_from_init, \
                engine.u_solve.result_enable & \
                  (engine.u_active_set.entry_store | engine.u_active_set.solution_store), \
                engine.u_solve.result_next, engine.u_solve.difference, \
                engine.g_lane[0].u_mac.operand_a);

  `LOOP_MONITOR(0, dut.u_fit0.u_engine)
  `LOOP_MONITOR(1, dut.u_fit1.u_engine)
  `LOOP_MONITOR(2, dut.u_fit2.u_engine)
  `LOOP_MONITOR(3, dut.u_fit3.u_engine)

  // Every probe run fits windows, so it must have seen loop rows
  task automatic loop_summary();
    note($sformatf("substitution loop: %0d substitutions, %0d rows at %0d cycles, %0d rows longer",
                   loop_passes, loop_rows_six, LOOP_ROW_CYCLES, loop_rows_longer));
    if (loop_rows_six == 0) fail("no substitution row was seen");
  endtask
`endif

  // ==========================================================================
  // Main
  // ==========================================================================

  // Each run in its own process, so that no one process grows too large
  bit started = 1'b0;

  initial begin
    real limit;
    #0.1;
    if (!$value$plusargs("watchdog_us=%f", limit)) limit = 20000.0;
    void'($urandom(seed));
    load_cases();
    if (!(test_name inside {"workload", "idle", "pileup", "queue", "backpressure", "apb",
                            "reset_core", "reset_link", "reset_apb", "reset_all", "timebase",
                            "wide"})) begin
      fail({"unknown run ", test_name});
      finish_run();
    end
    started = 1'b1;
    #(limit * 1000.0);
    fail($sformatf("watchdog: run %s still busy after %0.0f us", test_name, limit));
    $display("APB request %0d busy %0d, frames %0d, segment %0d: %0d received, %0d remaining",
             apb_request, apb_busy, frame_mode, sb_segment, sb_received, sb_remaining());
    $display("BENCH FAIL");
    $finish;
  end

  initial begin wait (started); if (test_name == "workload")     begin test_workload();     finish_run(); end end
  initial begin wait (started); if (test_name == "idle")         begin test_idle();         finish_run(); end end
  initial begin wait (started); if (test_name == "pileup")       begin test_pileup();       finish_run(); end end
  initial begin wait (started); if (test_name == "queue")        begin test_queue();        finish_run(); end end
  initial begin wait (started); if (test_name == "backpressure") begin test_backpressure(); finish_run(); end end
  initial begin wait (started); if (test_name == "apb")          begin test_apb();          finish_run(); end end
  initial begin wait (started); if (test_name == "reset_core")   begin test_reset_core();   finish_run(); end end
  initial begin wait (started); if (test_name == "reset_link")   begin test_reset_link();   finish_run(); end end
  initial begin wait (started); if (test_name == "reset_apb")    begin test_reset_apb();    finish_run(); end end
  initial begin wait (started); if (test_name == "reset_all")    begin test_reset_all();    finish_run(); end end
  initial begin wait (started); if (test_name == "timebase")     begin test_timebase();     finish_run(); end end
  initial begin wait (started); if (test_name == "wide")         begin test_wide();         finish_run(); end end

endmodule
