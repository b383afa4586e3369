# ============================================================================
# global_route.tcl
# Fit partition global routing, repair and antenna diodes
# ============================================================================

set flow_dir  [file join [file dirname [info script]] ..]
set build_dir $::env(BUILD_DIR)
set_thread_count $::env(NUM_CORES)

read_db $build_dir/cts.odb
set block [ord::get_db_block]
set srams [lsort -unique [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  [$inst getMaster] getName
}]]
source $flow_dir/libraries.tcl
source $flow_dir/repair.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $flow_dir/wire_rc.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp}
source $::env(RULES_DIR)/padding.tcl

# ----------------------------------------------------------------------------
# Diodes at the input pins
# ----------------------------------------------------------------------------

# The partition's abstract carries no antenna figures, so the top's router
# cannot see the gates behind an input pin. A diode in line with every
# input pin protects them, whatever wire the top draws to the pin, where the
# route joins it to the pin on the pin's layer or below (flow/diodes.tcl);
# the finish stage checks that and mends it (flow/diode_join.tcl).
source $flow_dir/diodes.tcl
# A diode takes a free site in line with its pin in the two rows next to
# the edge, or else the site in line with it in the row nearest the edge,
# from which the legalizer moves the cells aside, since the rows along the
# ADC edge are full.
set diode_rows 2
set band   [port_diode_band [expr {$diode_rows * [[[ord::get_db] findMaster sg13g2_antennanp] getHeight]}]]
set diodes 0
foreach port [$block getBTerms] {
  if {[$port getIoType] ne "INPUT" || [$port getSigType] ne "SIGNAL"} continue
  lassign [port_pin_edge $port] x edge
  set inst [port_diode_place [$port getNet] $x $edge $diode_rows antenna_port band 1]
  if {$inst eq "NULL"} {
    error "input pin diodes: no site in line with [$port getName] within $diode_rows rows"
  }
  incr diodes
}
puts "input pin diodes: $diodes, each in line with its pin"

global_connect
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

source $flow_dir/psd_fit/route_settings.tcl
global_route -congestion_iterations 100 -congestion_report_file $build_dir/congestion.rpt -verbose

# ----------------------------------------------------------------------------
# Repair on global-route parasitics
# ----------------------------------------------------------------------------

# The SRAM pins' limits (0.595 ns, 64 fF) are the only ones that bind, and
# routed wires read up to 10% above these estimates there, so repair keeps
# a quarter of every limit in hand.
estimate_parasitics -global_routing
repair_design -slew_margin 25 -cap_margin 25
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/congestion_repair_design.rpt

# Setup repair is bounded as after the tree. Hold repair keeps setup
# margin, as after the tree, and leaves the rest to delay cells at the
# capturing pins. Rebuffer chains stay: removing 40 of them here crashed
# the session in the global router's net merge (signal 11, after the tree
# of the clock-group balance), and the tree stage has removed its own.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -max_iterations 500 -verbose
estimate_parasitics -global_routing
repair_timing -hold -hold_margin 0.08 -setup_margin 0.05 -verbose
repair_hold_at_capture 0.08 0.05 -global_routing
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/congestion_repair_timing.rpt

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

global_route -start_incremental
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/congestion_antennas.rpt
check_placement -verbose

# ----------------------------------------------------------------------------
# Global route reports
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
set report $build_dir/route_timing.rpt
report_clock_latency -scenes slow -digits 3  > $report
report_clock_latency -scenes fast -digits 3 >> $report
foreach scene {slow fast} {
  report_checks -path_delay max -scenes $scene -group_path_count 10 -fields {slew cap fanout} -digits 3 >> $report
  report_checks -path_delay min -scenes $scene -group_path_count 10 -fields {slew cap fanout} -digits 3 >> $report
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_design_area

write_db $build_dir/global_route.odb
write_guides $build_dir/route.guide

