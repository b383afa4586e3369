// ============================================================================
// idle_power_replay.v
// Recorded testbench stimulus replayed on the netlists
// ============================================================================

`timescale 1ps/1ps

module idle_power_replay;

  // Port values
  reg  [2:0]   clocks = 3'd0;
  reg  [847:0] inputs = 848'd0;
  wire [31:0]  link_data;
  wire         link_valid;
  wire         link_last;
  wire [31:0]  apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire [18:0]  scan_out;

  wire         clk_core    = clocks[0];
  wire         clk_link    = clocks[1];
  wire         clk_apb     = clocks[2];
  wire         rst_core_n  = inputs[0];
  wire         rst_link_n  = inputs[1];
  wire         rst_apb_n   = inputs[2];
  wire [191:0] adc0_data   = inputs[3 +: 192];
  wire [191:0] adc1_data   = inputs[195 +: 192];
  wire [191:0] adc2_data   = inputs[387 +: 192];
  wire [191:0] adc3_data   = inputs[579 +: 192];
  wire         adc0_valid  = inputs[771];
  wire         adc1_valid  = inputs[772];
  wire         adc2_valid  = inputs[773];
  wire         adc3_valid  = inputs[774];
  wire         link_ready  = inputs[775];
  wire         apb_psel    = inputs[776];
  wire         apb_penable = inputs[777];
  wire         apb_pwrite  = inputs[778];
  wire [15:0]  apb_paddr   = inputs[779 +: 16];
  wire [31:0]  apb_pwdata  = inputs[795 +: 32];
  wire         scan_en     = inputs[827];
  wire         scan_mode   = inputs[828];
  wire [18:0]  scan_in     = inputs[829 +: 19];

  psd_top dut (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .adc0_data   (adc0_data),
    .adc1_data   (adc1_data),
    .adc2_data   (adc2_data),
    .adc3_data   (adc3_data),
    .adc0_valid  (adc0_valid),
    .adc1_valid  (adc1_valid),
    .adc2_valid  (adc2_valid),
    .adc3_valid  (adc3_valid),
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

  idle_power_ports record (
    .clk_core    (clk_core),
    .clk_link    (clk_link),
    .clk_apb     (clk_apb),
    .rst_core_n  (rst_core_n),
    .rst_link_n  (rst_link_n),
    .rst_apb_n   (rst_apb_n),
    .adc0_data   (adc0_data),
    .adc1_data   (adc1_data),
    .adc2_data   (adc2_data),
    .adc3_data   (adc3_data),
    .adc0_valid  (adc0_valid),
    .adc1_valid  (adc1_valid),
    .adc2_valid  (adc2_valid),
    .adc3_valid  (adc3_valid),
    .link_ready  (link_ready),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .link_data   (link_data),
    .link_valid  (link_valid),
    .link_last   (link_last),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr)
  );

  // Stimulus
  reg [8*512-1:0] stimulus_name;
  integer         stimulus;
  integer         fields;
  reg [63:0]      time_ps;
  integer         group;
  reg [847:0]     value;

  initial begin
    if (!$value$plusargs("replay_inputs=%s", stimulus_name)) begin
      $display("idle_power: ERROR +replay_inputs is needed");
      $finish;
    end
    stimulus = $fopen(stimulus_name, "r");
    if (stimulus == 0) begin
      $display("idle_power: ERROR cannot read the stimulus");
      $finish;
    end
    fields = $fscanf(stimulus, "%d %d %h\n", time_ps, group, value);
    while (fields == 3) begin
      if (time_ps > $time) begin
        #(time_ps - $time);
      end
      if (group == 0) begin
        clocks = value[2:0];
      end else begin
        inputs = value;
      end
      fields = $fscanf(stimulus, "%d %d %h\n", time_ps, group, value);
    end
    $display("idle_power: ERROR the stimulus ended at %0d ps", $time);
    $finish;
  end

  // Activity from +dump_from_ns to +dump_to_ns; the run ends 1 ns later
  reg [8*512-1:0] dump_file;
  real            dump_from;
  real            dump_to;

  initial begin
    if (!$value$plusargs("dump_file=%s", dump_file) || !$value$plusargs("dump_from_ns=%f", dump_from)
        || !$value$plusargs("dump_to_ns=%f", dump_to)) begin
      $display("idle_power: ERROR +dump_file, +dump_from_ns and +dump_to_ns are needed");
      $finish;
    end
    #(dump_from * 1000.0);
    $dumpfile(dump_file);
    $dumpvars(0, dut);
    $display("idle_power: activity from %0d ps", $time);
    #((dump_to - dump_from + 1.0) * 1000.0);
    $display("idle_power: activity to %0d ps", $time);
    $finish;
  end

endmodule
