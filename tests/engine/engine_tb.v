// ============================================================================
// engine_tb.v
// Fit engine unit bench against the model's vectors
// ============================================================================

`timescale 1ns/1ps

module engine_tb;

  localparam WORDS = 40;
  localparam MAX_WINDOWS = 1200;

  reg          clk;
  reg          rst_n;
  reg   [15:0] min_gradient;
  reg    [4:0] change_limit;

  reg          win_ready;
  wire         win_take;
  reg          win_beat_valid;
  reg    [1:0] win_beat_index;
  reg   [95:0] win_beat_data;

  wire         res_valid;
  reg          res_ready;
  wire   [3:0] res_channel;
  wire  [31:0] res_stamp;
  wire [255:0] res_amplitude;
  wire         res_limit;
  wire         res_saturated;
  wire         fit_done;
  wire  [15:0] fit_cycles;
  wire         fit_limited;
  wire         busy;

  reg          tpl_req;
  reg          tpl_we;
  reg    [7:0] tpl_addr;
  reg   [31:0] tpl_wdata;
  wire         tpl_ack;
  wire  [31:0] tpl_rdata;

  reg   [31:0] vectors  [0:2 + WORDS * MAX_WINDOWS];
  reg   [31:0] template [0:255];

  integer windows;
  integer sent;
  integer received;
  integer timed;
  integer errors;
  integer cycle_errors;
  integer seed;
  integer isolated;
  integer gap_percent;
  integer ready_percent;
  integer index;
  integer word;
  integer cycle;
  integer longest;
  integer budget;
  reg     loaded;

  fit_engine dut (
    .clk_fit        (clk),
    .rst_n          (rst_n),
    .min_gradient   (min_gradient),
    .change_limit   (change_limit),
    .win_ready      (win_ready),
    .win_take       (win_take),
    .win_beat_valid (win_beat_valid),
    .win_beat_index (win_beat_index),
    .win_beat_data  (win_beat_data),
    .res_valid      (res_valid),
    .res_ready      (res_ready),
    .res_channel    (res_channel),
    .res_stamp      (res_stamp),
    .res_amplitude  (res_amplitude),
    .res_limit      (res_limit),
    .res_saturated  (res_saturated),
    .fit_done       (fit_done),
    .fit_cycles     (fit_cycles),
    .fit_limited    (fit_limited),
    .busy           (busy),
    .tpl_req        (tpl_req),
    .tpl_we         (tpl_we),
    .tpl_addr       (tpl_addr),
    .tpl_wdata      (tpl_wdata),
    .tpl_ack        (tpl_ack),
    .tpl_rdata      (tpl_rdata)
  );

  initial begin
    clk = 1'b0;
    forever #3.75 clk = ~clk;
  end

  // ==========================================================================
  // Template access over the four-phase port
  // ==========================================================================

  task template_access;
    input         write;
    input   [7:0] address;
    input  [31:0] data;
    output [31:0] value;
    begin
      @(posedge clk);
      tpl_we    <= write;
      tpl_addr  <= address;
      tpl_wdata <= data;
      tpl_req   <= 1'b1;
      while (!tpl_ack) @(posedge clk);
      value = tpl_rdata;
      tpl_req <= 1'b0;
      while (tpl_ack) @(posedge clk);
    end
  endtask

  // ==========================================================================
  // Window source: three beats with random gaps after each take
  // ==========================================================================

  task send_beat;
    input [1:0] number;
    input [95:0] data;
    begin
      while (($random(seed) & 32'h7FFF_FFFF) % 100 < gap_percent) @(posedge clk);
      win_beat_valid <= 1'b1;
      win_beat_index <= number;
      win_beat_data  <= data;
      @(posedge clk);
      win_beat_valid <= 1'b0;
    end
  endtask

  task send_window;
    input integer number;
    reg [95:0] beat;
    integer base;
    integer sample;
    begin
      base = 2 + WORDS * number;
      for (sample = 0; sample < 8; sample = sample + 1) begin
        beat[12 * sample +: 12] = vectors[base + sample][11:0];
      end
      send_beat(2'd0, beat);
      for (sample = 0; sample < 8; sample = sample + 1) begin
        beat[12 * sample +: 12] = vectors[base + 8 + sample][11:0];
      end
      send_beat(2'd1, beat);
      beat        = 96'd0;
      beat[3:0]   = vectors[base + 17][3:0];
      beat[35:4]  = vectors[base + 18];
      beat[47:36] = vectors[base + 16][11:0];
      send_beat(2'd2, beat);
    end
  endtask

  initial begin : source
    win_ready      = 1'b0;
    win_beat_valid = 1'b0;
    win_beat_index = 2'd0;
    win_beat_data  = 96'd0;
    sent           = 0;
    wait (rst_n === 1'b1);
    wait (loaded === 1'b1);
    while (sent < windows) begin
      if (isolated) begin
        while (busy) @(posedge clk);
      end
      @(posedge clk);
      win_ready <= 1'b1;
      @(posedge clk);
      while (!win_take) @(posedge clk);
      win_ready <= 1'b0;
      send_window(sent);
      sent = sent + 1;
    end
  end

  // ==========================================================================
  // Result check
  // ==========================================================================

  always @(posedge clk) begin
    res_ready <= (($random(seed) & 32'h7FFF_FFFF) % 100) < ready_percent;
  end

  always @(posedge clk) begin
    if (rst_n && res_valid && res_ready) begin : check
      integer base;
      integer column;
      reg mismatch;
      base     = 2 + WORDS * received;
      mismatch = 1'b0;
      for (column = 0; column < 16; column = column + 1) begin
        if (res_amplitude[16 * column +: 16] !== vectors[base + 19 + column][15:0]) begin
          mismatch = 1'b1;
        end
      end
      if (res_limit !== vectors[base + 35][0] || res_saturated !== vectors[base + 36][0] ||
          res_channel !== vectors[base + 17][3:0] || res_stamp !== vectors[base + 18]) begin
        mismatch = 1'b1;
      end
      if (mismatch) begin
        errors = errors + 1;
        if (errors <= 10) begin
          $display("window %0d: mismatch", received);
          for (column = 0; column < 16; column = column + 1) begin
            $display("  column %2d  rtl %6d  model %6d", column, res_amplitude[16 * column +: 16], vectors[base + 19 + column][15:0]);
          end
          $display("  limit %0d/%0d saturated %0d/%0d channel %0d/%0d", res_limit, vectors[base + 35][0],
                   res_saturated, vectors[base + 36][0], res_channel, vectors[base + 17][3:0]);
        end
      end
      received = received + 1;
    end
  end

  always @(posedge clk) begin
    if (rst_n && fit_done) begin : cycles
      integer base;
      base = 2 + WORDS * timed;
      if (fit_cycles !== vectors[base + 37][15:0]) begin
        cycle_errors = cycle_errors + 1;
        if (cycle_errors <= 10) begin
          $display("window %0d: fit_cycles rtl %0d model %0d", timed, fit_cycles, vectors[base + 37]);
        end
      end
      if (fit_cycles > longest) begin
        longest = fit_cycles;
      end
      timed = timed + 1;
    end
  end

  // ==========================================================================
  // b waits for the factor port no longer than the next value
  // ==========================================================================

  always @(posedge clk) begin
    if (rst_n && dut.u_correlator.store && dut.b_write && !dut.b_write_grant) begin
      errors = errors + 1;
      $display("b value overtaken while waiting for the factor port");
    end
  end

  // ==========================================================================
  // Substitution loop: one solved element every six cycles
  // ==========================================================================

  // A solved element enters lane 0's operand register in its result stage,
  // and in a phase of six-cycle rows the next one follows six cycles later
  integer ticks;
  integer solved_tick;
  integer solved_count;
  integer loop_rows;
  reg     solved_check;
  initial begin
    ticks        = 0;
    solved_tick  = -100;
    solved_count = 0;
    loop_rows    = 0;
    solved_check = 1'b0;
  end
  always @(posedge clk) begin
    ticks = ticks + 1;
    if (solved_check && dut.g_lane[0].u_mac.operand_a !== dut.u_solve.result) begin
      errors = errors + 1;
      $display("solved element %0d missed lane 0's operand register", dut.u_solve.result);
    end
    solved_check = 1'b0;
    if (rst_n && dut.u_active_set.lane0_take_loop && dut.result_enable) begin
      if (dut.u_active_set.period == 4'd6 && dut.u_active_set.count > solved_count &&
          ticks - solved_tick < 12) begin
        loop_rows = loop_rows + 1;
        if (ticks - solved_tick != 6) begin
          errors = errors + 1;
          $display("solved elements %0d cycles apart", ticks - solved_tick);
        end
      end
      solved_tick  = ticks;
      solved_count = dut.u_active_set.count;
      solved_check = 1'b1;
    end
  end

  // ==========================================================================
  // Trace of one fit
  // ==========================================================================

  integer beat_cycle;
  integer correlation;
  reg     ready_seen;
  initial begin
    correlation = 0;
    ready_seen  = 1'b0;
  end
  always @(posedge clk) begin
    if (win_beat_valid && win_beat_index == 2'd2) begin
      beat_cycle = cycle;
    end
    if (dut.window_ready && !ready_seen && correlation == 0 && received == 0 && cycle > 0) begin
      correlation = cycle - beat_cycle;
    end
    ready_seen = dut.window_ready;
  end

  integer trace;
  integer started;
  initial started = 0;
  always @(posedge clk) begin
    if (dut.fit_start) begin
      started = started + 1;
    end
    if (started - 1 == trace && dut.rsqrt_start) begin
      $display("pivot %0d", $signed(dut.lane_accumulator[0]));
    end
    if (started - 1 == trace && dut.fit_done) begin : show_solution
      integer slot;
      for (slot = 0; slot < 16; slot = slot + 1) begin
        $display("slot %0d column %0d forward %0d solution %0d", slot, dut.u_active_set.column[slot],
                 $signed(dut.u_active_set.forward[slot]), $signed(dut.u_active_set.solution[slot]));
      end
    end
  end

  // ==========================================================================
  // Run
  // ==========================================================================

  reg [1023:0] vector_file;
  reg [1023:0] template_file;
  reg   [31:0] value;

  initial begin
    errors        = 0;
    cycle_errors  = 0;
    received      = 0;
    timed         = 0;
    longest       = 0;
    loaded        = 1'b0;
    rst_n         = 1'b0;
    tpl_req       = 1'b0;
    tpl_we        = 1'b0;
    tpl_addr      = 8'd0;
    tpl_wdata     = 32'd0;
    res_ready     = 1'b0;
    if (!$value$plusargs("vectors=%s", vector_file)) vector_file = "build/engine/vectors.hex";
    if (!$value$plusargs("template=%s", template_file)) template_file = "build/engine/template.hex";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("trace=%d", trace)) trace = -1;
    if (!$value$plusargs("isolated=%d", isolated)) isolated = 1;
    if (!$value$plusargs("gap=%d", gap_percent)) gap_percent = 30;
    if (!$value$plusargs("ready=%d", ready_percent)) ready_percent = 100;
    $readmemh(vector_file, vectors);
    $readmemh(template_file, template);
    windows      = vectors[0];
    min_gradient = vectors[1][15:0];
    change_limit = vectors[1][20:16];

    // Time-out from the model's own cycle counts, with room for the load,
    // the correlation and the result handshake of every window
    budget = 20000;
    for (index = 0; index < windows; index = index + 1) begin
      budget = budget + vectors[2 + WORDS * index + 37] + 2000;
    end

    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    repeat (3) @(posedge clk);

    // Load and read back the memory image
    for (word = 0; word < 256; word = word + 1) begin
      template_access(1'b1, word[7:0], template[word], value);
    end
    for (word = 0; word < 256; word = word + 37) begin
      template_access(1'b0, word[7:0], 32'd0, value);
      if (value !== template[word]) begin
        errors = errors + 1;
        $display("template word %0d reads %h, wrote %h", word, value, template[word]);
      end
    end
    loaded = 1'b1;

    cycle = 0;
    while (received < windows && cycle < budget) begin
      @(posedge clk);
      cycle = cycle + 1;
      // Reads in mid-fit use free port cycles
      if (cycle % 997 == 500) begin
        template_access(1'b0, 8'h85, 32'd0, value);
        if (value !== template[8'h85]) begin
          errors = errors + 1;
          $display("template read in mid-fit: %h", value);
        end
      end
    end

    $display("windows %0d, results %0d, amplitude errors %0d, cycle errors %0d, longest fit %0d, cycles %0d, correlation %0d, six-cycle rows %0d",
             windows, received, errors, cycle_errors, longest, cycle, correlation, loop_rows);
    if (received == windows && errors == 0 && cycle_errors == 0) begin
      $display("ENGINE PASS");
    end else begin
      $display("ENGINE FAIL");
    end
    $finish;
  end

endmodule
