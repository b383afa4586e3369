// ============================================================================
// idle_power_ports.v
// Port record of psd_top for netlist replay
// ============================================================================

`timescale 1ps/1ps

module idle_power_ports (
  input wire         clk_core,
  input wire         clk_link,
  input wire         clk_apb,
  input wire         rst_core_n,
  input wire         rst_link_n,
  input wire         rst_apb_n,
  input wire [191:0] adc0_data,
  input wire [191:0] adc1_data,
  input wire [191:0] adc2_data,
  input wire [191:0] adc3_data,
  input wire         adc0_valid,
  input wire         adc1_valid,
  input wire         adc2_valid,
  input wire         adc3_valid,
  input wire         link_ready,
  input wire         apb_psel,
  input wire         apb_penable,
  input wire         apb_pwrite,
  input wire [15:0]  apb_paddr,
  input wire [31:0]  apb_pwdata,
  input wire         scan_en,
  input wire         scan_mode,
  input wire [18:0]  scan_in,
  input wire [31:0]  link_data,
  input wire         link_valid,
  input wire         link_last,
  input wire [31:0]  apb_prdata,
  input wire         apb_pready,
  input wire         apb_pslverr
);

  // Input groups, in the order that the replay reads them
  wire [2:0]   clocks  = {clk_apb, clk_link, clk_core};
  wire [847:0] inputs  = {scan_in, scan_mode, scan_en, apb_pwdata, apb_paddr, apb_pwrite, apb_penable, apb_psel,
                          link_ready, adc3_valid, adc2_valid, adc1_valid, adc0_valid, adc3_data, adc2_data,
                          adc1_data, adc0_data, rst_apb_n, rst_link_n, rst_core_n};
  wire [67:0]  outputs = {apb_pslverr, apb_pready, apb_prdata, link_last, link_valid, link_data};

  reg [8*512-1:0] inputs_name;
  reg [8*512-1:0] outputs_name;
  integer         stimulus = 0;
  integer         response = 0;
  reg [63:0]      now_ps;
  reg [67:0]      last_outputs;
  reg             written = 1'b0;

  initial begin
    if ($value$plusargs("record_inputs=%s", inputs_name)) begin
      stimulus = $fopen(inputs_name, "w");
    end
    if ($value$plusargs("record_outputs=%s", outputs_name)) begin
      response = $fopen(outputs_name, "w");
    end
  end

  // Every input change, with its time in picoseconds
  always @(clocks) begin
    if (stimulus != 0) begin
      now_ps = $time;
      $fwrite(stimulus, "%0d 0 %h\n", now_ps, clocks);
    end
  end

  always @(inputs) begin
    if (stimulus != 0) begin
      now_ps = $time;
      $fwrite(stimulus, "%0d 1 %h\n", now_ps, inputs);
    end
  end

  // Outputs at each falling clock edge, written when changed. Every output
  // comes from registers alone, so it has settled there. Scan outputs are
  // left out, since the RTL has no chains.
  always @(negedge clk_core or negedge clk_link or negedge clk_apb) begin
    if (response != 0 && (!written || outputs !== last_outputs)) begin
      now_ps = $time;
      $fwrite(response, "%0d %h\n", now_ps, outputs);
      last_outputs = outputs;
      written = 1'b1;
    end
  end

endmodule
