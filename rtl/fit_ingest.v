// ============================================================================
// fit_ingest.v
// Frame registers, pedestal subtraction and self-trigger
// ============================================================================

module fit_ingest (
  input  wire         clk_core,
  input  wire         clk,
  input  wire         clk_settings,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire [191:0] adc_data,
  input  wire         adc_valid,
  input  wire         setting_write,
  input  wire [4:0]   setting_address,
  input  wire [11:0]  setting_data,
  output wire [11:0]  setting_read,
  input  wire         windows_open,
  output reg          port_valid,
  output reg          running,
  output reg          slot_valid,
  output reg  [3:0]   slot_channel,
  output reg          slot_trigger,
  output reg  [71:0]  slot_samples,
  output reg  [11:0]  slot_pedestal
);

  // ==========================================================================
  // Pedestals and thresholds
  // ==========================================================================

  // Written from the control port's ingest bus, on the control port's clock
  // branch, so that the frame's clock need not open for a write.
  reg  [191:0] pedestal;
  reg  [191:0] threshold;

  genvar channel;
  generate
    for (channel = 0; channel < 16; channel = channel + 1) begin : g_setting
      always @(posedge clk_settings or negedge rst_n) begin
        if (!rst_n) begin
          pedestal[12*channel +: 12] <= 12'd0;
        end else if (setting_write & (setting_address == channel)) begin
          pedestal[12*channel +: 12] <= setting_data;
        end
      end

      always @(posedge clk_settings or negedge rst_n) begin
        if (!rst_n) begin
          threshold[12*channel +: 12] <= 12'hfff;
        end else if (setting_write & (setting_address == channel + 16)) begin
          threshold[12*channel +: 12] <= setting_data;
        end
      end
    end
  endgenerate

  assign setting_read = setting_address[4] ? threshold[12*setting_address[3:0] +: 12] :
                                             pedestal[12*setting_address[3:0] +: 12];

  // ==========================================================================
  // Port registers and history
  // ==========================================================================

  reg  [191:0] port_data;
  reg  [191:0] sample;
  reg  [959:0] history;
  wire         clk_frame;

  // The strobe loads the frame straight from the pins through its own gate,
  // and every other use of it is one cycle later. The gate sits in the
  // ingest band, where its clock arrives as late as a local gate's, because
  // adc_valid comes from the port with the port's budget.
  clock_gate u_gate_frame (
    .clk         (clk_core),
    .enable      (adc_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_frame)
  );

  always @(posedge clk_frame or negedge rst_n) begin
    if (!rst_n) begin
      port_data <= 192'd0;
    end else if (adc_valid) begin
      port_data <= adc_data;
    end
  end

  // The frame strobe stays on the free clock and opens the ingest gate
  always @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= adc_valid;
    end
  end

  // The frame and its five predecessors stay put for the sixteen cycles
  // of the frame, while the channels are taken one a cycle.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample <= 192'd0;
    end else if (port_valid) begin
      sample <= port_data;
    end
  end

  // Age a of channel c sits at [12*(5*c+a-1) +: 12]
  generate
    for (channel = 0; channel < 16; channel = channel + 1) begin : g_history
      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          history[60*channel +: 60] <= 60'd0;
        end else if (port_valid) begin
          history[60*channel +: 60] <= {history[60*channel +: 48], sample[12*channel +: 12]};
        end
      end
    end
  endgenerate

  // A window needs five samples before its trigger, so no channel triggers
  // until four frames have passed since reset.
  reg  [2:0] frames_seen;
  wire       history_full;

  assign history_full = frames_seen[2];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frames_seen <= 3'd0;
    end else if (port_valid & ~history_full) begin
      frames_seen <= frames_seen + 3'd1;
    end
  end

  // ==========================================================================
  // Frame check
  // ==========================================================================

  // A sample is above when its difference to the pedestal is greater than
  // the threshold, that is when s - p - t - 1 >= 0. The sum s + ~p + ~t + 1
  // then carries into bit 13, so the rule takes one carry chain instead of
  // a subtractor and a compare.
  function above_threshold;
    input [11:0] sample_value;
    input [11:0] pedestal_value;
    input [11:0] threshold_value;
    reg   [13:0] excess;
    begin
      excess          = {2'b00, sample_value} + {2'b00, ~pedestal_value} + {2'b00, ~threshold_value} + 14'd1;
      above_threshold = excess[13];
    end
  endfunction

  // All sixteen channels against their thresholds, in the port cycle
  wire [15:0] channel_above;

  generate
    for (channel = 0; channel < 16; channel = channel + 1) begin : g_check
      assign channel_above[channel] = above_threshold(port_data[12*channel +: 12], pedestal[12*channel +: 12],
                                                      threshold[12*channel +: 12]);
    end
  endgenerate

  // ==========================================================================
  // Channel slots
  // ==========================================================================

  reg  [3:0]  slot;
  reg  [15:0] slot_select;
  reg         armed;
  reg         slots_triggered;
  reg         slot_above;
  wire        slot_hit;
  wire        run;

  // A trigger in slot 14 or 15 opens its window only after the next check,
  // which may not have seen the channel above threshold if a setting changed
  // in between. Every slot trigger, and the slot compare of the check cycle,
  // therefore makes the next frame run, so the window gets its first write.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slots_triggered <= 1'b0;
    end else if (port_valid) begin
      slots_triggered <= 1'b0;
    end else if (slot_hit) begin
      slots_triggered <= 1'b1;
    end
  end

  // Channel c is taken in cycle c after the frame is registered. The slot
  // is also kept one-hot, so that no compare of the count lies in a slot's
  // cycle.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot        <= 4'd0;
      slot_select <= 16'd1;
      running     <= 1'b0;
      armed       <= 1'b0;
    end else if (port_valid) begin
      slot        <= 4'd0;
      slot_select <= 16'd1;
      running     <= run;
      armed       <= history_full;
    end else if (running) begin
      slot        <= slot + 4'd1;
      slot_select <= {slot_select[14:0], slot_select[15]};
      running     <= ~slot_select[15];
    end
  end

  // ==========================================================================
  // Next slot's compare
  // ==========================================================================

  // The next cycle's slot is channel 0 after a frame strobe and the next
  // channel while the slots run. Its sample, pedestal and threshold are
  // selected here and compared, and the result is registered with the
  // sample and the pedestal. A setting written on the same edge is taken
  // from the ingest bus, so the compare still reads the registers as they
  // stand in the slot's own cycle. Outside the slots the registers are not
  // read, so their value there does not matter.
  wire [15:0] select_ahead;
  reg  [11:0] sample_ahead;
  reg  [11:0] pedestal_ahead;
  reg  [11:0] threshold_ahead;
  reg  [11:0] slot_raw;
  reg  [11:0] slot_offset;
  wire [15:0] write_select;
  wire        write_hit;
  wire        pedestal_written;
  wire        threshold_written;
  wire [11:0] raw_next;
  wire [11:0] offset_next;
  wire [11:0] level_next;

  assign select_ahead = {slot_select[14:0], slot_select[15]};

  integer index;
  always @(*) begin
    sample_ahead    = 12'd0;
    pedestal_ahead  = 12'd0;
    threshold_ahead = 12'd0;
    for (index = 0; index < 16; index = index + 1) begin
      sample_ahead    = sample_ahead    | ({12{select_ahead[index]}} & sample[12*index +: 12]);
      pedestal_ahead  = pedestal_ahead  | ({12{select_ahead[index]}} & pedestal[12*index +: 12]);
      threshold_ahead = threshold_ahead | ({12{select_ahead[index]}} & threshold[12*index +: 12]);
    end
  end

  assign write_select      = 16'd1 << setting_address[3:0];
  assign write_hit         = port_valid ? write_select[0] : |(write_select & select_ahead);
  assign pedestal_written  = setting_write & ~setting_address[4] & write_hit;
  assign threshold_written = setting_write &  setting_address[4] & write_hit;

  assign raw_next    = port_valid        ? port_data[11:0] : sample_ahead;
  assign offset_next = pedestal_written  ? setting_data    :
                       port_valid        ? pedestal[11:0]  : pedestal_ahead;
  assign level_next  = threshold_written ? setting_data    :
                       port_valid        ? threshold[11:0] : threshold_ahead;

  always @(posedge clk) begin
    slot_raw    <= raw_next;
    slot_offset <= offset_next;
    slot_above  <= above_threshold(raw_next, offset_next, level_next);
  end

  // ==========================================================================
  // Slot
  // ==========================================================================

  reg  [59:0] ages;

  always @(*) begin
    ages = 60'd0;
    for (index = 0; index < 16; index = index + 1) begin
      ages = ages | ({60{slot_select[index]}} & history[60*index +: 60]);
    end
  end

  assign slot_hit = running & armed & slot_above;
  assign run      = (history_full & (|channel_above)) | windows_open | slots_triggered | slot_hit;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid    <= 1'b0;
      slot_channel  <= 4'd0;
      slot_trigger  <= 1'b0;
      slot_samples  <= 72'd0;
      slot_pedestal <= 12'd0;
    end else begin
      slot_valid <= running;
      if (running) begin
        slot_channel  <= slot;
        slot_trigger  <= slot_above & armed;
        slot_samples  <= {ages, slot_raw};
        slot_pedestal <= slot_offset;
      end
    end
  end

endmodule
