// ============================================================================
// idle_power_tb.v
// Port record around the top-level testbench
// ============================================================================

`timescale 1ns/1ps

module idle_power_tb;

  psd_tb bench ();

  idle_power_ports record (
    .clk_core    (bench.dut.clk_core),
    .clk_link    (bench.dut.clk_link),
    .clk_apb     (bench.dut.clk_apb),
    .rst_core_n  (bench.dut.rst_core_n),
    .rst_link_n  (bench.dut.rst_link_n),
    .rst_apb_n   (bench.dut.rst_apb_n),
    .adc0_data   (bench.dut.adc0_data),
    .adc1_data   (bench.dut.adc1_data),
    .adc2_data   (bench.dut.adc2_data),
    .adc3_data   (bench.dut.adc3_data),
    .adc0_valid  (bench.dut.adc0_valid),
    .adc1_valid  (bench.dut.adc1_valid),
    .adc2_valid  (bench.dut.adc2_valid),
    .adc3_valid  (bench.dut.adc3_valid),
    .link_ready  (bench.dut.link_ready),
    .apb_psel    (bench.dut.apb_psel),
    .apb_penable (bench.dut.apb_penable),
    .apb_pwrite  (bench.dut.apb_pwrite),
    .apb_paddr   (bench.dut.apb_paddr),
    .apb_pwdata  (bench.dut.apb_pwdata),
    .scan_en     (bench.dut.scan_en),
    .scan_mode   (bench.dut.scan_mode),
    .scan_in     (bench.dut.scan_in),
    .link_data   (bench.dut.link_data),
    .link_valid  (bench.dut.link_valid),
    .link_last   (bench.dut.link_last),
    .apb_prdata  (bench.dut.apb_prdata),
    .apb_pready  (bench.dut.apb_pready),
    .apb_pslverr (bench.dut.apb_pslverr)
  );

endmodule
