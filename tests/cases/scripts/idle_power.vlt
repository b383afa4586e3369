// ============================================================================
// idle_power.vlt
// Tracing only the design's own nets
// ============================================================================

`verilator_config

// Tracing the testbench itself stops Verilator 5.046 with an internal error
// (V3Localize), and only the nets of the netlists are wanted for power
tracing_off -file "tb/psd_tb.sv"
tracing_off -file "tests/cases/scripts/idle_power_tb.v"
tracing_off -file "tests/cases/scripts/idle_power_cells.v"
tracing_off -file "*/cells.v"
tracing_off -file "*/sg13g2_sram/verilog/*"
