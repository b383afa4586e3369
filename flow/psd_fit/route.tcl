# ============================================================================
# route.tcl
# Fit partition detailed routing
# ============================================================================

set flow_dir  [file join [file dirname [info script]] ..]
set build_dir $::env(BUILD_DIR)
set_thread_count $::env(NUM_CORES)

read_db $build_dir/global_route.odb
set block [ord::get_db_block]
set srams [lsort -unique [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  [$inst getMaster] getName
}]]
source $flow_dir/libraries.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $flow_dir/wire_rc.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp}
source $::env(RULES_DIR)/padding.tcl

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

source $flow_dir/psd_fit/route_settings.tcl
set violations [route_in_detail route]
puts "detailed route: $violations violations"
report_design_area
write_db $build_dir/route.odb
if {$violations > 0} {
  error "detailed route ended with $violations violations, see $build_dir/route_drc.rpt"
}
