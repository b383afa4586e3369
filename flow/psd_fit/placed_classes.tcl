# ============================================================================
# placed_classes.tcl
# Fit partition setup timing by path class and unit on a placed database
# ============================================================================

# Reads the database named by DB (the placement by default), estimates its
# wires from the placement, and tables the worst slow-corner path of every endpoint by
# class and unit, with the flow's uncertainty and derates in. Every class is
# held to its slack here. The report goes to REPORT.

set flow_dir  [file join [file dirname [info script]] ..]
set build_dir $::env(BUILD_DIR)
set db_file   [expr {[info exists ::env(DB)] ? $::env(DB) : "$build_dir/place.odb"}]
set report    [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : "$build_dir/place_classes.rpt"}]
set_thread_count $::env(NUM_CORES)

read_db $db_file
set srams {
  RM_IHPSG13_1P_256x48_c2_bm_bist
  RM_IHPSG13_1P_256x32_c2_bm_bist
  RM_IHPSG13_1P_64x64_c2_bm_bist
}
source $flow_dir/libraries.tcl
read_sdc $::env(SDC_FILE)
source $flow_dir/wire_rc.tcl
set_routing_layers -signal Metal2-Metal5

estimate_parasitics -placement

source $flow_dir/path_classes.tcl

set period 7.5
set path_ends [find_timing_paths -path_delay max -scenes slow -group_path_count 1000000 \
                 -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack]
if {[llength $path_ends] == 0} {
  error "no timing paths in $db_file"
}
lassign [class_table $path_ends $period $period] lines engine_over sram_short

set handle [open $report w]
puts $handle "Setup by path class of [file tail $db_file] at the slow corner, wires estimated from the placement"
puts $handle ""
foreach line $lines {
  puts $handle $line
}
puts $handle ""
puts $handle "engine paths with negative slack: $engine_over"
puts $handle "SRAM reads with negative slack or away from the wrapper register: $sram_short"
close $handle
foreach line $lines {
  puts $line
}
puts "engine paths with negative slack: $engine_over"
puts "SRAM reads with negative slack or away from the wrapper register: $sram_short"
