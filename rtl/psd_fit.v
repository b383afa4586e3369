// ============================================================================
// psd_fit.v
// Fit partition for sixteen channels
// ============================================================================

`include "psd_build.vh"

module psd_fit #(
  parameter MAC_LANES = `PSD_MAC_LANES
) (
  input  wire         clk_core,
  input  wire         clk_fit,
  input  wire         rst_core_n,
  output wire         fit_clk_en,
  input  wire [191:0] adc_data,
  input  wire         adc_valid,
  input  wire [31:0]  ts_frame,
  input  wire [1:0]   fit_index,
  input  wire         cfg_req,
  input  wire         cfg_we,
  input  wire [11:0]  cfg_addr,
  input  wire [31:0]  cfg_wdata,
  output wire         cfg_ack,
  output wire [31:0]  cfg_rdata,
  output wire         rec_valid,
  output wire [63:0]  rec_data,
  output wire [31:0]  rec_stamp,
  output wire [31:0]  rec_horizon,
  input  wire         rec_credit,
  input  wire         scan_en,
  input  wire         scan_mode,
  input  wire [3:0]   scan_in,
  output wire [3:0]   scan_out
);

  // ==========================================================================
  // Reset
  // ==========================================================================

  wire rst_n;

  reset_sync #(
    .ASYNC_ASSERT (0)
  ) u_reset (
    .clk       (clk_core),
    .raw_rst_n (rst_core_n),
    .scan_mode (scan_mode),
    .rst_n     (rst_n)
  );

  // The flow stitches the chains and rewires these from their ties
  assign scan_out = 4'd0;

  // ==========================================================================
  // Connections
  // ==========================================================================

  wire         ingest_write;
  wire [4:0]   ingest_address;
  wire [11:0]  ingest_data;
  wire [11:0]  ingest_read_data;
  wire [15:0]  min_gradient;
  wire [15:0]  min_amplitude;
  wire [4:0]   change_limit;

  wire         slot_valid;
  wire [3:0]   slot_channel;
  wire         slot_trigger;
  wire [71:0]  slot_samples;
  wire [11:0]  slot_pedestal;

  wire         win_ready;
  wire         win_take;
  wire         win_beat_valid;
  wire [1:0]   win_beat_index;
  wire [95:0]  win_beat_data;
  wire         win_retire;
  wire [31:0]  horizon;
  wire         trigger_accepted;
  wire         trigger_dropped;
  wire [7:0]   queue_level;
  wire         need_clock;

  wire         res_valid;
  wire         res_ready;
  wire [3:0]   res_channel;
  wire [31:0]  res_stamp;
  wire [255:0] res_amplitude;
  wire         res_limit;
  wire         res_saturated;
  wire         fit_done;
  wire [15:0]  fit_cycles;
  wire         fit_limited;
  wire         engine_busy;

  wire         tpl_req;
  wire         tpl_we;
  wire [7:0]   tpl_addr;
  wire [31:0]  tpl_wdata;
  wire         tpl_ack;
  wire [31:0]  tpl_rdata;

  wire         send_fit;
  wire         output_busy;

  // ==========================================================================
  // Clock gates
  // ==========================================================================

  // Between frames only the frame strobe, the time base register, these
  // gates and their few free registers see clk_core. The gates stand at the
  // clk_core pin, where the clock arrives a whole subtree ahead of the
  // registers. The queue's gate therefore takes its enable from a free
  // register beside it, loaded with the enable of the next cycle, so that
  // the branch sees the same edges as with the enable formed in its own
  // cycle.
  wire        clk_ingest;
  wire        clk_queue;
  wire        frame_strobe;
  wire        slots_running;
  wire        ingest_enable;
  wire        queue_enable;
  wire        queue_busy_next;
  wire        windows_open;
  wire        ctrl_acknowledge;
  wire        ctrl_clock_request;
  wire        time_stale;
  wire        need_next;
  wire        need_now;
  reg  [31:0] ts_frame_port;
  (* keep *) reg [31:0] ts_frame_seen;
  reg         credit_seen;
  reg  [1:0]  queue_hold;
  reg         queue_need;
  reg         queue_open;

  // The ingest's enable stays the OR of its frame strobe and slot
  // registers. Formed a cycle ahead it would carry the frame check of the
  // port cycle across the partition to this corner, a longer path than the
  // one it replaces.
  assign ingest_enable = ~rst_n | frame_strobe | slots_running | slot_valid;

  // Time base port register, free running so that it is always current
  always @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      ts_frame_port <= 32'd0;
    end else begin
      ts_frame_port <= ts_frame;
    end
  end

  // The time base as the queue last loaded it. The queue's own copy stands
  // 1.4 mm south, so this twin of it, loaded on the same edges, serves the
  // compare below beside the port register.
  always @(posedge clk_queue or negedge rst_n) begin
    if (!rst_n) begin
      ts_frame_seen <= 32'd0;
    end else begin
      ts_frame_seen <= ts_frame_port;
    end
  end

  // The queue needs its clock for a stale time base, a control access, a
  // credit, a slot, its own work, the acknowledge, the clock request and a
  // record. Each term enters need_next as it will stand in the next cycle,
  // from the port or from the data input of its register. The record strobe
  // is the exception: it comes from clk_fit, whose registers reach clk_core
  // logic only through a plain register, so rec_valid itself joins the
  // enable at the gate. It is the port register beside its pin, next to the
  // gate.
  assign time_stale = (ts_frame_port != ts_frame_seen) & ~need_now;
  assign need_now   = queue_need | rec_valid;
  assign need_next  = time_stale | cfg_req | rec_credit | slots_running |
                      (queue_enable & (queue_busy_next | ctrl_acknowledge | ctrl_clock_request));

  // A stale time base asks for an edge whenever no need already holds the
  // gate open for two more edges. The copy follows on that edge, the
  // horizon on the next and rec_horizon on the last, which the hold
  // provides. The hold also covers the pulses left by the last need, and two
  // clk_fit edges after fit_clk_en falls.
  always @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      credit_seen  <= 1'b0;
      queue_hold   <= 2'd2;
      queue_need   <= 1'b0;
      queue_open   <= 1'b1;
    end else begin
      credit_seen  <= rec_credit;
      queue_need   <= need_next;
      queue_open   <= need_next | need_now | queue_hold[1];
      if (need_now) begin
        queue_hold <= 2'd2;
      end else if (queue_hold != 2'd0) begin
        queue_hold <= queue_hold - 2'd1;
      end
    end
  end

  assign queue_enable = queue_open | rec_valid;

  clock_gate u_gate_ingest (
    .clk         (clk_core),
    .enable      (ingest_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_ingest)
  );

  clock_gate u_gate_queue (
    .clk         (clk_core),
    .enable      (queue_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_queue)
  );

  // ==========================================================================
  // Crossings
  // ==========================================================================

  // Every signal between the two clocks goes from a register straight into
  // a plain register of the other clock, loaded in every cycle, and only
  // that copy feeds logic. The hold delay that the skew between the two
  // clock pins calls for then stays off every setup path.
  reg          win_ready_fit;
  reg          win_beat_valid_fit;
  reg  [1:0]   win_beat_index_fit;
  reg  [95:0]  win_beat_data_fit;
  reg  [15:0]  min_gradient_fit;
  reg  [4:0]   change_limit_fit;
  reg          tpl_req_fit;
  reg          tpl_we_fit;
  reg  [7:0]   tpl_addr_fit;
  reg  [31:0]  tpl_wdata_fit;

  always @(posedge clk_fit or negedge rst_n) begin
    if (!rst_n) begin
      win_ready_fit      <= 1'b0;
      win_beat_valid_fit <= 1'b0;
      win_beat_index_fit <= 2'd0;
      tpl_req_fit        <= 1'b0;
      tpl_we_fit         <= 1'b0;
      min_gradient_fit   <= 16'd0;
      change_limit_fit   <= 5'd0;
    end else begin
      win_ready_fit      <= win_ready;
      win_beat_valid_fit <= win_beat_valid;
      win_beat_index_fit <= win_beat_index;
      tpl_req_fit        <= tpl_req;
      tpl_we_fit         <= tpl_we;
      min_gradient_fit   <= min_gradient;
      change_limit_fit   <= change_limit;
    end
  end

  always @(posedge clk_fit) begin
    win_beat_data_fit <= win_beat_data;
    tpl_addr_fit      <= tpl_addr;
    tpl_wdata_fit     <= tpl_wdata;
  end

  reg          win_take_core;
  (* keep *) reg rec_sent_core;
  reg          fit_done_core;
  reg  [15:0]  fit_cycles_core;
  reg          fit_limited_core;
  reg          engine_busy_core;
  reg          tpl_ack_core;
  reg  [31:0]  tpl_rdata_core;

  // rec_valid stands beside its pin, so the record counter takes its own
  // copy of the send strobe, loaded in the same cycle
  always @(posedge clk_queue or negedge rst_n) begin
    if (!rst_n) begin
      win_take_core    <= 1'b0;
      rec_sent_core    <= 1'b0;
      fit_done_core    <= 1'b0;
      fit_limited_core <= 1'b0;
      engine_busy_core <= 1'b0;
      tpl_ack_core     <= 1'b0;
    end else begin
      win_take_core    <= win_take;
      rec_sent_core    <= send_fit;
      fit_done_core    <= fit_done;
      fit_limited_core <= fit_limited;
      engine_busy_core <= engine_busy;
      tpl_ack_core     <= tpl_ack;
    end
  end

  always @(posedge clk_queue) begin
    fit_cycles_core <= fit_cycles;
    tpl_rdata_core  <= tpl_rdata;
  end

  // ==========================================================================
  // Ingest bus
  // ==========================================================================

  // The pedestal and threshold registers sit in the ingest band, far south
  // of the control port. One plain stage each way splits the bus, so that it
  // can be placed between the bands. An access to them is acknowledged two
  // cycles after it starts.
  reg          ingest_bus_write;
  reg  [4:0]   ingest_bus_address;
  reg  [11:0]  ingest_bus_data;
  reg  [11:0]  ingest_bus_rdata;

  always @(posedge clk_queue or negedge rst_n) begin
    if (!rst_n) begin
      ingest_bus_write   <= 1'b0;
      ingest_bus_address <= 5'd0;
      ingest_bus_data    <= 12'd0;
      ingest_bus_rdata   <= 12'd0;
    end else begin
      ingest_bus_write   <= ingest_write;
      ingest_bus_address <= ingest_address;
      ingest_bus_data    <= ingest_data;
      ingest_bus_rdata   <= ingest_read_data;
    end
  end

  // ==========================================================================
  // Units on the gated clk_core branches
  // ==========================================================================

  fit_ingest u_ingest (
    .clk_core        (clk_core),
    .clk             (clk_ingest),
    .clk_settings    (clk_queue),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .adc_data        (adc_data),
    .adc_valid       (adc_valid),
    .setting_write   (ingest_bus_write),
    .setting_address (ingest_bus_address),
    .setting_data    (ingest_bus_data),
    .setting_read    (ingest_read_data),
    .windows_open    (windows_open),
    .port_valid      (frame_strobe),
    .running         (slots_running),
    .slot_valid      (slot_valid),
    .slot_channel    (slot_channel),
    .slot_trigger    (slot_trigger),
    .slot_samples    (slot_samples),
    .slot_pedestal   (slot_pedestal)
  );

  fit_queue u_queue (
    .clk              (clk_queue),
    .rst_n            (rst_n),
    .ts_frame         (ts_frame_port),
    .slot_valid       (slot_valid),
    .slot_channel     (slot_channel),
    .slot_trigger     (slot_trigger),
    .slot_samples     (slot_samples),
    .slot_pedestal    (slot_pedestal),
    .win_ready        (win_ready),
    .win_take         (win_take_core),
    .win_beat_valid   (win_beat_valid),
    .win_beat_index   (win_beat_index),
    .win_beat_data    (win_beat_data),
    .win_retire       (win_retire),
    .horizon          (horizon),
    .trigger_accepted (trigger_accepted),
    .trigger_dropped  (trigger_dropped),
    .queue_level      (queue_level),
    .need_clock       (need_clock),
    .windows_open     (windows_open),
    .busy_next        (queue_busy_next)
  );

  fit_ctrl u_ctrl (
    .clk              (clk_queue),
    .rst_n            (rst_n),
    .cfg_req          (cfg_req),
    .cfg_we           (cfg_we),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_ack          (cfg_ack),
    .cfg_rdata        (cfg_rdata),
    .ingest_write     (ingest_write),
    .ingest_address   (ingest_address),
    .ingest_data      (ingest_data),
    .ingest_read_data (ingest_bus_rdata),
    .min_gradient     (min_gradient),
    .min_amplitude    (min_amplitude),
    .change_limit     (change_limit),
    .trigger_accepted (trigger_accepted),
    .trigger_dropped  (trigger_dropped),
    .queue_level      (queue_level),
    .rec_sent         (rec_sent_core),
    .fit_done         (fit_done_core),
    .fit_cycles       (fit_cycles_core),
    .fit_limited      (fit_limited_core),
    .need_clock       (need_clock),
    .engine_busy      (engine_busy_core),
    .output_busy      (output_busy),
    .tpl_req          (tpl_req),
    .tpl_we           (tpl_we),
    .tpl_addr         (tpl_addr),
    .tpl_wdata        (tpl_wdata),
    .tpl_ack          (tpl_ack_core),
    .tpl_rdata        (tpl_rdata_core),
    .fit_clk_en       (fit_clk_en),
    .acknowledge      (ctrl_acknowledge),
    .clock_request    (ctrl_clock_request)
  );

  // ==========================================================================
  // Units on clk_fit
  // ==========================================================================

  fit_engine #(
    .MAC_LANES (MAC_LANES)
  ) u_engine (
    .clk_fit        (clk_fit),
    .rst_n          (rst_n),
    .min_gradient   (min_gradient_fit),
    .change_limit   (change_limit_fit),
    .win_ready      (win_ready_fit),
    .win_take       (win_take),
    .win_beat_valid (win_beat_valid_fit),
    .win_beat_index (win_beat_index_fit),
    .win_beat_data  (win_beat_data_fit),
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
    .busy           (engine_busy),
    .tpl_req        (tpl_req_fit),
    .tpl_we         (tpl_we_fit),
    .tpl_addr       (tpl_addr_fit),
    .tpl_wdata      (tpl_wdata_fit),
    .tpl_ack        (tpl_ack),
    .tpl_rdata      (tpl_rdata)
  );

  // Format stage on clk_fit, record port on the queue's branch. The port
  // stage takes each credit from the free register, on the edge that the
  // register itself opens.
  fit_output u_output (
    .clk_fit       (clk_fit),
    .clk_core      (clk_queue),
    .rst_n         (rst_n),
    .fit_index     (fit_index),
    .min_amplitude (min_amplitude),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .res_channel   (res_channel),
    .res_stamp     (res_stamp),
    .res_amplitude (res_amplitude),
    .res_limit     (res_limit),
    .res_saturated (res_saturated),
    .horizon       (horizon),
    .rec_credit    (credit_seen),
    .rec_valid     (rec_valid),
    .rec_data      (rec_data),
    .rec_stamp     (rec_stamp),
    .rec_horizon   (rec_horizon),
    .win_retire    (win_retire),
    .send_fit      (send_fit),
    .output_busy   (output_busy)
  );

endmodule
