# ============================================================================
# zero_wire.tcl
# Fit partition netlist timing at the slow corner without wires
# ============================================================================

set flow_dir  [file dirname [info script]]
set build_dir $::env(BUILD_DIR)
set netlist   [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "$build_dir/synth.v"}]
set report    [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : "$build_dir/zero_wire.rpt"}]

set srams {
  RM_IHPSG13_1P_256x48_c2_bm_bist
  RM_IHPSG13_1P_256x32_c2_bm_bist
  RM_IHPSG13_1P_64x64_c2_bm_bist
}
source $flow_dir/libraries.tcl
read_verilog $netlist
link_design psd_fit
read_sdc $::env(SDC_FILE)

# ----------------------------------------------------------------------------
# Zero wire
# ----------------------------------------------------------------------------

# No parasitics and no wire load model are loaded, so every net carries its
# pin loads alone. Uncertainty and derates belong to the share of the period
# that is left for wires, so both are taken out here.
set clocks {clk_core clk_fit}
foreach from $clocks {
  foreach to $clocks {
    set_clock_uncertainty -setup 0.0 -from $from -to $to
  }
}
set_clock_uncertainty -setup 0.0 [all_clocks]
unset_timing_derate

# The reset net is left to the flow's buffer tree, so its paths are out
set_false_path -through [get_pins u_reset/rst_n]

set period 7.5
set budget 4.5

source $flow_dir/path_classes.tcl

# ----------------------------------------------------------------------------
# Worst path of every endpoint
# ----------------------------------------------------------------------------

set path_ends [find_timing_paths -path_delay max -corner slow -group_path_count 1000000 \
                 -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack]
if {[llength $path_ends] == 0} {
  puts "ZERO WIRE FAIL: no timing paths"
  exit 1
}
lassign [class_table $path_ends $period $budget] lines engine_over sram_short

set handle [open $report w]
puts $handle "Zero-wire timing of [file tail $netlist] at the slow corner, budget $budget ns"
puts $handle ""
foreach line $lines {
  puts $handle $line
}
close $handle
foreach line $lines {
  puts $line
}

report_checks -path_delay max -corner slow -group_path_count 1 -format full_clock_expanded \
  -fields {fanout cap slew} -digits 3 \
  -through [get_pins -hierarchical u_engine/*] >> $report

puts ""
puts "engine register paths over $budget ns: $engine_over"
puts "SRAM reads short of the wrapper register or the period: $sram_short"
if {$engine_over == 0 && $sram_short == 0} {
  puts "ZERO WIRE PASS"
} else {
  puts "ZERO WIRE FAIL"
  exit 1
}
