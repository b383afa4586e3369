// ============================================================================
// fit_engine.v
// Fit engine: correlator, lanes, active set and memories
// ============================================================================

`include "psd_build.vh"

module fit_engine #(
  parameter MAC_LANES = `PSD_MAC_LANES
) (
  input  wire         clk_fit,
  input  wire         rst_n,
  input  wire  [15:0] min_gradient,
  input  wire   [4:0] change_limit,

  // Window transfer
  input  wire         win_ready,
  output wire         win_take,
  input  wire         win_beat_valid,
  input  wire   [1:0] win_beat_index,
  input  wire  [95:0] win_beat_data,

  // Result
  output reg          res_valid,
  input  wire         res_ready,
  output reg    [3:0] res_channel,
  output reg   [31:0] res_stamp,
  output wire [255:0] res_amplitude,
  output wire         res_limit,
  output wire         res_saturated,

  // Status
  output wire         fit_done,
  output wire  [15:0] fit_cycles,
  output wire         fit_limited,
  output reg          busy,

  // Template memory access
  input  wire         tpl_req,
  input  wire         tpl_we,
  input  wire   [7:0] tpl_addr,
  input  wire  [31:0] tpl_wdata,
  output reg          tpl_ack,
  output reg   [31:0] tpl_rdata
);

  // The schedule is written for two lanes; other counts need a second Gram
  // read path first, so they stop the build here.
  generate
    if (MAC_LANES != 2) begin : g_lanes
      fit_engine_needs_two_lanes u_stop ();
    end
  endgenerate

  // ==========================================================================
  // Correlator
  // ==========================================================================

  wire         corr_request;
  wire   [7:0] corr_addr;
  wire         corr_grant;
  wire         window_ready;
  wire         b_set;
  wire         b_write;
  wire   [5:0] b_write_addr;
  wire  [63:0] b_write_data;
  wire  [63:0] b_write_mask;
  wire         b_write_grant;
  wire  [17:0] window_best;
  wire   [3:0] window_best_column;
  wire   [3:0] window_scale;
  wire         window_saturated;
  wire   [3:0] window_channel;
  wire  [31:0] window_stamp;
  wire         corr_idle;
  wire         corr_occupied;
  wire  [31:0] template_rdata;

  wire         fit_running;
  wire         fit_finishing;
  wire         fit_start;

  fit_correlator u_correlator (
    .clk                (clk_fit),
    .rst_n              (rst_n),
    .win_ready          (win_ready),
    .win_take           (win_take),
    .win_beat_valid     (win_beat_valid),
    .win_beat_index     (win_beat_index),
    .win_beat_data      (win_beat_data),
    .template_request   (corr_request),
    .template_addr      (corr_addr),
    .template_grant     (corr_grant),
    .template_rdata     (template_rdata),
    .window_ready       (window_ready),
    .window_release     (fit_finishing),
    .b_set              (b_set),
    .b_write            (b_write),
    .b_write_addr       (b_write_addr),
    .b_write_data       (b_write_data),
    .b_write_mask       (b_write_mask),
    .b_write_grant      (b_write_grant),
    .window_best        (window_best),
    .window_best_column (window_best_column),
    .window_scale       (window_scale),
    .window_saturated   (window_saturated),
    .window_channel     (window_channel),
    .window_stamp       (window_stamp),
    .idle               (corr_idle),
    .occupied           (corr_occupied)
  );

  // ==========================================================================
  // Active set
  // ==========================================================================

  wire         fit_template_read;
  wire   [7:0] fit_template_addr;
  wire         factor_enable;
  wire         factor_write;
  wire   [5:0] factor_addr;
  wire  [63:0] factor_wdata;
  wire  [63:0] factor_wmask;
  wire  [63:0] factor_rdata;

  wire         lane_load_a  [0:1];
  wire  [15:0] lane_a       [0:1];
  wire         lane_load_b  [0:1];
  wire  [15:0] lane_b       [0:1];
  wire   [2:0] lane_mode    [0:1];
  wire  [39:0] lane_init    [0:1];
  wire signed [31:0] lane_product     [0:1];
  wire signed [39:0] lane_accumulator [0:1];
  wire  [39:0] lane_init_held [0:1];
  wire         bank_low_write;
  wire         bank_low_lane1;
  wire         bank_high_write;
  wire         bank_high_lane1;
  wire   [2:0] bank_pair;
  wire         bank_first;
  wire  [34:0] bank_low_total;
  wire  [34:0] bank_high_total;

  wire         subtract_enable;
  wire         subtract_product;
  wire         subtract_from_init;
  wire         result_enable;
  wire   [4:0] result_shift;
  wire signed [15:0] difference;
  wire signed [15:0] result;
  wire signed [15:0] result_next;
  wire        [15:0] loop_operand;
  wire               lane0_take_loop;
  wire         rsqrt_start;
  wire  [15:0] rsqrt_mantissa;
  wire   [4:0] rsqrt_shift;

  assign fit_start = window_ready && !fit_running && !res_valid;

  fit_active_set u_active_set (
    .clk                (clk_fit),
    .rst_n              (rst_n),
    .start              (fit_start),
    .scale              (window_scale),
    .window_saturated   (window_saturated),
    .window_best        (window_best),
    .window_best_column (window_best_column),
    .min_gradient       (min_gradient),
    .change_limit       (change_limit),
    .b_set              (b_set),
    .template_read      (fit_template_read),
    .template_addr      (fit_template_addr),
    .template_rdata     (template_rdata),
    .factor_enable      (factor_enable),
    .factor_write       (factor_write),
    .factor_addr        (factor_addr),
    .factor_wdata       (factor_wdata),
    .factor_wmask       (factor_wmask),
    .factor_rdata       (factor_rdata),
    .lane0_load_a       (lane_load_a[0]),
    .lane0_take_loop    (lane0_take_loop),
    .lane0_a            (lane_a[0]),
    .lane0_load_b       (lane_load_b[0]),
    .lane0_b            (lane_b[0]),
    .lane0_mode         (lane_mode[0]),
    .lane0_init         (lane_init[0]),
    .lane0_accumulator  (lane_accumulator[0]),
    .lane1_load_a       (lane_load_a[1]),
    .lane1_a            (lane_a[1]),
    .lane1_load_b       (lane_load_b[1]),
    .lane1_b            (lane_b[1]),
    .lane1_mode         (lane_mode[1]),
    .lane1_init         (lane_init[1]),
    .lane1_accumulator  (lane_accumulator[1]),
    .subtract_enable    (subtract_enable),
    .subtract_product   (subtract_product),
    .subtract_from_init (subtract_from_init),
    .result_enable      (result_enable),
    .result_shift       (result_shift),
    .difference         (difference),
    .result             (result),
    .result_next        (result_next),
    .bank_low_write     (bank_low_write),
    .bank_low_lane1     (bank_low_lane1),
    .bank_high_write    (bank_high_write),
    .bank_high_lane1    (bank_high_lane1),
    .bank_pair          (bank_pair),
    .bank_first         (bank_first),
    .bank_low_total     (bank_low_total),
    .bank_high_total    (bank_high_total),
    .rsqrt_start        (rsqrt_start),
    .rsqrt_mantissa     (rsqrt_mantissa),
    .rsqrt_shift        (rsqrt_shift),
    .done               (fit_done),
    .amplitude          (res_amplitude),
    .limit              (res_limit),
    .saturated          (res_saturated),
    .fit_cycles         (fit_cycles),
    .running            (fit_running),
    .finishing          (fit_finishing)
  );

  assign fit_limited = res_limit;

  // ==========================================================================
  // Lanes and loop stages
  // ==========================================================================

  genvar lane;
  generate
    for (lane = 0; lane < 2; lane = lane + 1) begin : g_lane
      fit_mac u_mac (
        .clk          (clk_fit),
        .load_a       (lane_load_a[lane]),
        .select_a     (lane_a[lane]),
        .take_loop    ((lane == 0) ? lane0_take_loop : 1'b0),
        .loop_operand (loop_operand),
        .load_b       (lane_load_b[lane]),
        .select_b     (lane_b[lane]),
        .mode         (lane_mode[lane]),
        .init         (lane_init[lane]),
        .product      (lane_product[lane]),
        .accumulator  (lane_accumulator[lane]),
        .init_held    (lane_init_held[lane])
      );
    end
  endgenerate

  fit_engine_bank u_bank (
    .clk             (clk_fit),
    .low_write       (bank_low_write),
    .low_from_lane1  (bank_low_lane1),
    .high_write      (bank_high_write),
    .high_from_lane1 (bank_high_lane1),
    .pair            (bank_pair),
    .first           (bank_first),
    .product0        (lane_product[0]),
    .product1        (lane_product[1]),
    .low_total       (bank_low_total),
    .high_total      (bank_high_total)
  );

  fit_solve u_solve (
    .clk               (clk_fit),
    .subtract_enable   (subtract_enable),
    .subtract_product  (subtract_product),
    .partial_from_init (subtract_from_init),
    .partial           (lane_accumulator[1]),
    .partial_init      (lane_init_held[1]),
    .newest            (lane_product[0]),
    .result_enable     (result_enable),
    .scaled            (lane_product[0]),
    .shift             (result_shift),
    .difference        (difference),
    .result            (result),
    .result_next       (result_next),
    .loop_operand      (loop_operand)
  );

  fit_cholesky u_cholesky (
    .clk      (clk_fit),
    .start    (rsqrt_start),
    .pivot    (lane_accumulator[0]),
    .mantissa (rsqrt_mantissa),
    .shift    (rsqrt_shift)
  );

  // ==========================================================================
  // Template memory: fit first, then control access, then correlator
  // ==========================================================================

  reg         tpl_pending;
  reg   [1:0] tpl_read_delay;
  wire        tpl_start;
  wire        template_enable;
  wire        template_write;
  wire  [7:0] template_addr;

  assign tpl_start  = tpl_req && !tpl_ack && !tpl_pending && !fit_template_read;
  assign corr_grant = corr_request && !fit_template_read && !tpl_start;

  assign template_enable = fit_template_read | tpl_start | corr_grant;
  assign template_write  = tpl_start & tpl_we;
  assign template_addr   = fit_template_read ? fit_template_addr :
                           tpl_start         ? tpl_addr :
                                               corr_addr;

  sram_1p #(
    .ADDR_BITS (8),
    .DATA_BITS (32)
  ) u_template (
    .clk    (clk_fit),
    .enable (template_enable),
    .write  (template_write),
    .addr   (template_addr),
    .wdata  (tpl_wdata),
    .wmask  (32'hFFFF_FFFF),
    .rdata  (template_rdata)
  );

  always @(posedge clk_fit or negedge rst_n) begin
    if (!rst_n) begin
      tpl_pending    <= 1'b0;
      tpl_read_delay <= 2'b00;
      tpl_ack        <= 1'b0;
    end else begin
      tpl_read_delay <= {tpl_read_delay[0], tpl_start & ~tpl_we};
      if (tpl_start) begin
        tpl_pending <= 1'b1;
      end
      if ((tpl_start && tpl_we) || tpl_read_delay[1]) begin
        tpl_ack     <= 1'b1;
        tpl_pending <= 1'b0;
      end else if (!tpl_req) begin
        tpl_ack <= 1'b0;
      end
    end
  end

  always @(posedge clk_fit) begin
    if (tpl_read_delay[1]) begin
      tpl_rdata <= template_rdata;
    end
  end

  // ==========================================================================
  // Factor memory
  // ==========================================================================

  // The fit's own accesses come from registers and go first
  wire        memory_enable;
  wire        memory_write;
  wire  [5:0] memory_addr;
  wire [63:0] memory_wdata;
  wire [63:0] memory_wmask;

  assign b_write_grant = b_write && !factor_enable;
  assign memory_enable = factor_enable | b_write;
  assign memory_write  = factor_enable ? factor_write : 1'b1;
  assign memory_addr   = factor_enable ? factor_addr : b_write_addr;
  assign memory_wdata  = factor_enable ? factor_wdata : b_write_data;
  assign memory_wmask  = factor_enable ? factor_wmask : b_write_mask;

  sram_1p #(
    .ADDR_BITS (6),
    .DATA_BITS (64)
  ) u_factor (
    .clk    (clk_fit),
    .enable (memory_enable),
    .write  (memory_write),
    .addr   (memory_addr),
    .wdata  (memory_wdata),
    .wmask  (memory_wmask),
    .rdata  (factor_rdata)
  );

  // ==========================================================================
  // Result handshake
  // ==========================================================================

  always @(posedge clk_fit or negedge rst_n) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
    end else if (fit_finishing) begin
      res_valid <= 1'b1;
    end else if (res_ready) begin
      res_valid <= 1'b0;
    end
  end

  always @(posedge clk_fit) begin
    if (fit_finishing) begin
      res_channel <= window_channel;
      res_stamp   <= window_stamp;
    end
  end

  // Registered, because it crosses to clk_core
  always @(posedge clk_fit or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= !corr_idle || corr_occupied || fit_running || res_valid;
    end
  end

endmodule
