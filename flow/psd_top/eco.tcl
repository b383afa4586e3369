# ============================================================================
# eco.tcl
# Top ECO on the routed database
# ============================================================================

set flow_dir  [file normalize [file join [file dirname [info script]] ..]]
set build_dir $::env(BUILD_DIR)
set_thread_count $::env(NUM_CORES)

read_db $build_dir/route.odb
set block [ord::get_db_block]
set srams {RM_IHPSG13_2P_256x32_c2_bm_bist}
source $flow_dir/libraries.tcl
source $flow_dir/psd_top/partition_views.tcl
source $flow_dir/repair.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set clock_slew 0.150
set_max_transition $clock_slew -clock_path [all_clocks]
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp}
source $::env(RULES_DIR)/padding.tcl
source $::env(RULES_DIR)/trunk.tcl
source $flow_dir/psd_top/route_settings.tcl
source $flow_dir/detailed_route.tcl

# ----------------------------------------------------------------------------
# Edits and placement
# ----------------------------------------------------------------------------

# The trunks and their drivers are marked do-not-touch since the tree stage,
# so the edits leave them as they are. Setup is repaired in the functional
# mode's state of the test ports, as at global route.
set hold_margin 0.05
set setup_case  [get_ports {scan_en scan_mode}]
source $flow_dir/eco.tcl

# ----------------------------------------------------------------------------
# Detailed route of the touched nets
# ----------------------------------------------------------------------------

set held [hold_trunks $trunk_nets]
set violations [route_in_detail eco]
release_trunks $held
puts "eco detailed route: $violations violations"
report_design_area
write_db $build_dir/eco.odb
read_extraction $build_dir/eco.odb eco_after
report_eco "after"
if {$violations > 0} {
  error "eco route ended with $violations violations, see $build_dir/eco_drc.rpt"
}
