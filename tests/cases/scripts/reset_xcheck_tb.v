// ============================================================================
// reset_xcheck_tb.v
// Four-state reset harness of the top level
// ============================================================================

`timescale 1ns/1ps

module reset_xcheck_tb;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  localparam real CORE_PERIOD = 7.5;
  localparam real LINK_PERIOD = 25.0;
  localparam real APB_PERIOD  = 50.0;

  // Minimum reset lengths of the interface, section 9
  localparam real CORE_RESET  = 30 * CORE_PERIOD;
  localparam real LINK_RESET  = 4 * LINK_PERIOD;
  localparam real APB_RESET   = 4 * APB_PERIOD;

  localparam real CHECK_TIME  = 3000.0;
  localparam real SAMPLE_STEP = 0.5;

  reg clk_core = 1'b0;
  reg clk_link = 1'b0;
  reg clk_apb  = 1'b0;
  reg rst_core_n;
  reg rst_link_n;
  reg rst_apb_n;

  always #(CORE_PERIOD / 2) clk_core = ~clk_core;
  always #(LINK_PERIOD / 2) clk_link = ~clk_link;
  always #(APB_PERIOD / 2)  clk_apb  = ~clk_apb;

  // ==========================================================================
  // Quiet inputs
  // ==========================================================================

  wire [191:0] adc_data = 192'd0;
  wire         adc_valid = 1'b0;
  wire         link_ready = 1'b1;
  wire         apb_psel = 1'b0;
  wire         apb_penable = 1'b0;
  wire         apb_pwrite = 1'b0;
  wire [15:0]  apb_paddr = 16'd0;
  wire [31:0]  apb_pwdata = 32'd0;
  wire         scan_en = 1'b0;
  wire         scan_mode = 1'b0;
  wire [18:0]  scan_in = 19'd0;

  wire [31:0]  link_data;
  wire         link_valid;
  wire         link_last;
  wire [31:0]  apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire [18:0]  scan_out;

  psd_top dut (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .adc0_data   (adc_data),
    .adc1_data   (adc_data),
    .adc2_data   (adc_data),
    .adc3_data   (adc_data),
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
  // Reset sequence
  // ==========================================================================

  // +release=own releases each reset after its own minimum length, and
  // +release=together holds all three until the longest has passed.
  reg [8*16-1:0] release_order;
  real           core_release;
  real           link_release;
  real           apb_release;

  initial begin
    if (!$value$plusargs("release=%s", release_order)) begin
      release_order = "own";
    end
    core_release = CORE_RESET;
    link_release = LINK_RESET;
    apb_release  = APB_RESET;
    if (release_order == "together") begin
      link_release = CORE_RESET;
      apb_release  = CORE_RESET;
    end
    $display("reset_xcheck: release %0s, rst_core_n %0.1f ns, rst_link_n %0.1f ns, rst_apb_n %0.1f ns",
             release_order, core_release, link_release, apb_release);
  end

  initial begin
    rst_core_n = 1'b0;
    #(core_release) rst_core_n = 1'b1;
  end

  initial begin
    rst_link_n = 1'b0;
    #(link_release) rst_link_n = 1'b1;
  end

  initial begin
    rst_apb_n = 1'b0;
    #(apb_release) rst_apb_n = 1'b1;
  end

  // ==========================================================================
  // Watched signals
  // ==========================================================================

  localparam SIGNALS = 16;

  wire [SIGNALS-1:0] watched = {
    dut.u_fit3.rec_valid, dut.u_fit2.rec_valid, dut.u_fit1.rec_valid, dut.u_fit0.rec_valid,
    dut.u_fit3.cfg_ack,   dut.u_fit2.cfg_ack,   dut.u_fit1.cfg_ack,   dut.u_fit0.cfg_ack,
    dut.u_fit3.fit_clk_en, dut.u_fit2.fit_clk_en, dut.u_fit1.fit_clk_en, dut.u_fit0.fit_clk_en,
    apb_pslverr, apb_pready, link_last, link_valid
  };

  // Name and the release time of the reset whose domain drives each signal
  function [8*24-1:0] signal_name(input integer index);
    begin
      case (index)
        0:       signal_name = "link_valid";
        1:       signal_name = "link_last";
        2:       signal_name = "apb_pready";
        3:       signal_name = "apb_pslverr";
        4:       signal_name = "u_fit0.fit_clk_en";
        5:       signal_name = "u_fit1.fit_clk_en";
        6:       signal_name = "u_fit2.fit_clk_en";
        7:       signal_name = "u_fit3.fit_clk_en";
        8:       signal_name = "u_fit0.cfg_ack";
        9:       signal_name = "u_fit1.cfg_ack";
        10:      signal_name = "u_fit2.cfg_ack";
        11:      signal_name = "u_fit3.cfg_ack";
        12:      signal_name = "u_fit0.rec_valid";
        13:      signal_name = "u_fit1.rec_valid";
        14:      signal_name = "u_fit2.rec_valid";
        default: signal_name = "u_fit3.rec_valid";
      endcase
    end
  endfunction

  function real watch_from(input integer index);
    begin
      if (index < 2) begin
        watch_from = link_release;
      end else if (index < 4) begin
        watch_from = apb_release;
      end else begin
        watch_from = core_release;
      end
    end
  endfunction

  // ==========================================================================
  // Sampling
  // ==========================================================================

  // Samples fall 0.1 ns off the 0.25 ns grid of clock edges, so every
  // value has settled
  integer            index;
  integer            samples = 0;
  integer            unknown = 0;
  reg [SIGNALS-1:0]  reported = {SIGNALS{1'b0}};
  real               end_time;

  initial begin
    #0.1;
    end_time = CORE_RESET + CHECK_TIME;
    while ($realtime < end_time) begin
      for (index = 0; index < SIGNALS; index = index + 1) begin
        if ($realtime >= watch_from(index)) begin
          samples = samples + 1;
          if (watched[index] !== 1'b0 && watched[index] !== 1'b1) begin
            unknown = unknown + 1;
            if (!reported[index]) begin
              reported[index] = 1'b1;
              $display("reset_xcheck: %0s is %b at %0.1f ns, %0.1f ns after its reset ended",
                       signal_name(index), watched[index], $realtime, $realtime - watch_from(index));
            end
          end
        end
      end
      #(SAMPLE_STEP);
    end

    $display("reset_xcheck: %0d signals, %0d samples, %0d unknown", SIGNALS, samples, unknown);
    for (index = 0; index < SIGNALS; index = index + 1) begin
      $display("reset_xcheck: %-20s %b", signal_name(index), watched[index]);
    end
    if (unknown == 0 && samples > 0) begin
      $display("RESET_XCHECK PASS");
    end else begin
      $display("RESET_XCHECK FAIL");
    end
    $finish;
  end

endmodule
