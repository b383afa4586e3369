// ============================================================================
// psd_top.v
// PSD back end, four fit partitions and readout
// ============================================================================

module psd_top (
  input  wire         clk_core,
  input  wire         rst_core_n,
  input  wire [191:0] adc0_data,
  input  wire [191:0] adc1_data,
  input  wire [191:0] adc2_data,
  input  wire [191:0] adc3_data,
  input  wire         adc0_valid,
  input  wire         adc1_valid,
  input  wire         adc2_valid,
  input  wire         adc3_valid,
  input  wire         clk_link,
  input  wire         rst_link_n,
  output wire [31:0]  link_data,
  output wire         link_valid,
  output wire         link_last,
  input  wire         link_ready,
  input  wire         clk_apb,
  input  wire         rst_apb_n,
  input  wire         apb_psel,
  input  wire         apb_penable,
  input  wire         apb_pwrite,
  input  wire [15:0]  apb_paddr,
  input  wire [31:0]  apb_pwdata,
  output wire [31:0]  apb_prdata,
  output wire         apb_pready,
  output wire         apb_pslverr,
  input  wire         scan_en,
  input  wire         scan_mode,
  input  wire [18:0]  scan_in,
  output wire [18:0]  scan_out
);

  // ==========================================================================
  // Nets
  // ==========================================================================

  wire [3:0]   clk_fit;
  wire         clk_top;
  wire         clk_merge;
  wire         clk_readout;
  wire [3:0]   fit_clk_en;
  wire [3:0]   fit_enable;
  wire         core_rst_n;
  wire         link_rst_n;
  wire         apb_rst_n;
  wire         flush_core_n;
  wire         flush_pointer_n;
  wire         flush_link_n;
  wire         bridge_need;
  wire         merge_need;
  wire         read_need;
  wire         link_need;

  wire [31:0]  ts_frame;
  wire [31:0]  offset;
  wire [31:0]  reported;

  wire [3:0]   rec_valid;
  wire [255:0] rec_data;
  wire [127:0] rec_stamp;
  wire [127:0] rec_horizon;
  wire [3:0]   rec_credit;

  wire [3:0]   cfg_req;
  wire         cfg_we;
  wire [11:0]  cfg_addr;
  wire [31:0]  cfg_wdata;
  wire [3:0]   cfg_ack;
  wire [127:0] cfg_rdata;

  wire         fifo_write;
  wire [63:0]  fifo_data;
  wire         fifo_ready;
  wire [8:0]   fifo_level;
  wire [8:0]   status_level;
  wire         record_valid;
  wire [63:0]  record_data;
  wire         record_take;

  wire         bridge_request;
  wire         bridge_write;
  wire [13:0]  bridge_address;
  wire [31:0]  bridge_data;
  wire         bridge_ack;
  wire [31:0]  bridge_rdata;
  wire         core_idle;
  wire         preset_write;
  wire         load_write;
  wire [31:0]  write_data;
  wire [3:0]   merged_clear;
  wire [127:0] merged;

  // The flow stitches the top's own chains
  assign scan_out[18:16] = 3'd0;

  // ==========================================================================
  // Fit partitions
  // ==========================================================================

  psd_fit u_fit0 (
    .clk_core    (clk_core),
    .clk_fit     (clk_fit[0]),
    .rst_core_n  (rst_core_n),
    .fit_clk_en  (fit_clk_en[0]),
    .adc_data    (adc0_data),
    .adc_valid   (adc0_valid),
    .ts_frame    (ts_frame),
    .fit_index   (2'd0),
    .cfg_req     (cfg_req[0]),
    .cfg_we      (cfg_we),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_ack     (cfg_ack[0]),
    .cfg_rdata   (cfg_rdata[31:0]),
    .rec_valid   (rec_valid[0]),
    .rec_data    (rec_data[63:0]),
    .rec_stamp   (rec_stamp[31:0]),
    .rec_horizon (rec_horizon[31:0]),
    .rec_credit  (rec_credit[0]),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in[3:0]),
    .scan_out    (scan_out[3:0])
  );

  psd_fit u_fit1 (
    .clk_core    (clk_core),
    .clk_fit     (clk_fit[1]),
    .rst_core_n  (rst_core_n),
    .fit_clk_en  (fit_clk_en[1]),
    .adc_data    (adc1_data),
    .adc_valid   (adc1_valid),
    .ts_frame    (ts_frame),
    .fit_index   (2'd1),
    .cfg_req     (cfg_req[1]),
    .cfg_we      (cfg_we),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_ack     (cfg_ack[1]),
    .cfg_rdata   (cfg_rdata[63:32]),
    .rec_valid   (rec_valid[1]),
    .rec_data    (rec_data[127:64]),
    .rec_stamp   (rec_stamp[63:32]),
    .rec_horizon (rec_horizon[63:32]),
    .rec_credit  (rec_credit[1]),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in[7:4]),
    .scan_out    (scan_out[7:4])
  );

  psd_fit u_fit2 (
    .clk_core    (clk_core),
    .clk_fit     (clk_fit[2]),
    .rst_core_n  (rst_core_n),
    .fit_clk_en  (fit_clk_en[2]),
    .adc_data    (adc2_data),
    .adc_valid   (adc2_valid),
    .ts_frame    (ts_frame),
    .fit_index   (2'd2),
    .cfg_req     (cfg_req[2]),
    .cfg_we      (cfg_we),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_ack     (cfg_ack[2]),
    .cfg_rdata   (cfg_rdata[95:64]),
    .rec_valid   (rec_valid[2]),
    .rec_data    (rec_data[191:128]),
    .rec_stamp   (rec_stamp[95:64]),
    .rec_horizon (rec_horizon[95:64]),
    .rec_credit  (rec_credit[2]),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in[11:8]),
    .scan_out    (scan_out[11:8])
  );

  psd_fit u_fit3 (
    .clk_core    (clk_core),
    .clk_fit     (clk_fit[3]),
    .rst_core_n  (rst_core_n),
    .fit_clk_en  (fit_clk_en[3]),
    .adc_data    (adc3_data),
    .adc_valid   (adc3_valid),
    .ts_frame    (ts_frame),
    .fit_index   (2'd3),
    .cfg_req     (cfg_req[3]),
    .cfg_we      (cfg_we),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_ack     (cfg_ack[3]),
    .cfg_rdata   (cfg_rdata[127:96]),
    .rec_valid   (rec_valid[3]),
    .rec_data    (rec_data[255:192]),
    .rec_stamp   (rec_stamp[127:96]),
    .rec_horizon (rec_horizon[127:96]),
    .rec_credit  (rec_credit[3]),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in[15:12]),
    .scan_out    (scan_out[15:12])
  );

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  top_clocks u_clocks (
    .clk_core        (clk_core),
    .clk_link        (clk_link),
    .clk_apb         (clk_apb),
    .rst_core_n      (rst_core_n),
    .rst_link_n      (rst_link_n),
    .rst_apb_n       (rst_apb_n),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .fit_clk_en      (fit_clk_en),
    .frame_valid     (adc0_valid),
    .bridge_need     (bridge_need),
    .merge_need      (merge_need),
    .link_need       (link_need),
    .clk_fit         (clk_fit),
    .clk_top         (clk_top),
    .clk_merge       (clk_merge),
    .clk_readout     (clk_readout),
    .fit_enable      (fit_enable),
    .core_rst_n      (core_rst_n),
    .link_rst_n      (link_rst_n),
    .apb_rst_n       (apb_rst_n),
    .flush_core_n    (flush_core_n),
    .flush_pointer_n (flush_pointer_n),
    .flush_link_n    (flush_link_n)
  );

  // ==========================================================================
  // Time base
  // ==========================================================================

  // All four strobes come in the same cycle, so partition 0's stands for all
  top_timebase u_timebase (
    .clk_core     (clk_core),
    .clk          (clk_top),
    .rst_n        (core_rst_n),
    .frame_valid  (adc0_valid),
    .preset_write (preset_write),
    .load_write   (load_write),
    .write_data   (write_data),
    .frame_count  (ts_frame),
    .offset       (offset),
    .reported     (reported)
  );

  // ==========================================================================
  // Merge, FIFO and link
  // ==========================================================================

  top_merge u_merge (
    .clk_merge    (clk_merge),
    .clk_core     (clk_top),
    .rst_n        (core_rst_n),
    .rec_valid    (rec_valid),
    .rec_data     (rec_data),
    .rec_stamp    (rec_stamp),
    .rec_horizon  (rec_horizon),
    .rec_credit   (rec_credit),
    .fit_clk_en   (fit_clk_en),
    .offset       (offset[19:0]),
    .fifo_level   (fifo_level),
    .fifo_ready   (fifo_ready),
    .fifo_write   (fifo_write),
    .fifo_data    (fifo_data),
    .merge_need   (merge_need),
    .merged_clear (merged_clear),
    .merged       (merged)
  );

  top_fifo u_fifo (
    .clk_merge       (clk_merge),
    .clk_core        (clk_core),
    .clk_readout     (clk_readout),
    .clk_link        (clk_link),
    .flush_core_n    (flush_core_n),
    .flush_pointer_n (flush_pointer_n),
    .flush_link_n    (flush_link_n),
    .write           (fifo_write),
    .write_data      (fifo_data),
    .write_ready     (fifo_ready),
    .level           (fifo_level),
    .status_level    (status_level),
    .record_valid    (record_valid),
    .record_data     (record_data),
    .record_take     (record_take),
    .read_need       (read_need)
  );

  top_link u_link (
    .clk          (clk_readout),
    .rst_n        (link_rst_n),
    .record_valid (record_valid),
    .record_data  (record_data),
    .record_take  (record_take),
    .link_ready   (link_ready),
    .link_valid   (link_valid),
    .link_last    (link_last),
    .link_data    (link_data)
  );

  assign link_need = read_need | link_valid;

  // ==========================================================================
  // Register access
  // ==========================================================================

  top_apb u_apb (
    .clk            (clk_apb),
    .rst_n          (apb_rst_n),
    .rst_core_n     (rst_core_n),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .bridge_request (bridge_request),
    .bridge_write   (bridge_write),
    .bridge_address (bridge_address),
    .bridge_data    (bridge_data),
    .bridge_ack     (bridge_ack),
    .bridge_rdata   (bridge_rdata),
    .core_idle      (core_idle)
  );

  top_bridge u_bridge (
    .clk_core        (clk_core),
    .clk             (clk_top),
    .rst_n           (core_rst_n),
    .bridge_request  (bridge_request),
    .bridge_write    (bridge_write),
    .bridge_address  (bridge_address),
    .bridge_data     (bridge_data),
    .bridge_ack      (bridge_ack),
    .bridge_rdata    (bridge_rdata),
    .core_idle       (core_idle),
    .cfg_req         (cfg_req),
    .cfg_we          (cfg_we),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_ack         (cfg_ack),
    .cfg_rdata       (cfg_rdata),
    .fifo_level      (status_level),
    .fit_enable      (fit_enable),
    .reported        (reported),
    .frame_count     (ts_frame),
    .merged          (merged),
    .preset_write    (preset_write),
    .load_write      (load_write),
    .write_data      (write_data),
    .merged_clear    (merged_clear),
    .need            (bridge_need)
  );

endmodule
