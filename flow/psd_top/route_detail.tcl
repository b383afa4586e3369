# ============================================================================
# route_detail.tcl
# Top detailed routing around the routed trunks
# ============================================================================

set flow_dir  [file join [file dirname [info script]] ..]
set build_dir $::env(BUILD_DIR)
set_thread_count $::env(NUM_CORES)

read_db $build_dir/trunks.odb
set srams {RM_IHPSG13_2P_256x32_c2_bm_bist}
source $flow_dir/libraries.tcl
source $flow_dir/psd_top/partition_views.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $flow_dir/wire_rc.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
source $::env(RULES_DIR)/trunk.tcl
set block [ord::get_db_block]
set file [open $build_dir/trunk_violations.txt]
set trunk_violations [string trim [read $file]]
close $file

# ----------------------------------------------------------------------------
# Trunks held
# ----------------------------------------------------------------------------

source $flow_dir/psd_top/route_settings.tcl
set held [hold_trunks $trunk_nets]

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

set route_args [list -output_drc $build_dir/route_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args

# In this checkpoint the trunks are still special nets, drawn as special
# wiring, and their wires are detached
write_db $build_dir/route_first.odb

# Antenna repair after routing costs another pass of the router, so it
# is repeated only while the checker still finds a net.
for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
  global_connect
  detailed_route {*}$route_args
}
set antennas [check_antennas -report_file $build_dir/route_antennas.rpt]
set violations [expr {[detailed_route_num_drvs] + $trunk_violations}]

# ----------------------------------------------------------------------------
# Trunks back
# ----------------------------------------------------------------------------

release_trunks $held

puts "detailed route: $violations violations, $trunk_violations of them on the trunks, $antennas antenna nets"
report_design_area
write_db $build_dir/route.odb
if {$violations > 0} {
  error "detailed route ended with $violations violations, see $build_dir/route_drc.rpt and route_trunk_drc.rpt"
}
