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
source $::env(RULES_DIR)/trunk.tcl
source $flow_dir/psd_top/route_settings.tcl
source $flow_dir/detailed_route.tcl

# ----------------------------------------------------------------------------
# Edits and placement
# ----------------------------------------------------------------------------

# The trunks and their drivers are marked do-not-touch since the tree stage,
# so the edits leave them as they are. Setup is repaired in the functional
# mode's state of the test ports, as at global route. The touched nets'
# route took 0.08 ns of setup from a u_bridge read path that the repair
# had left at +0.015 ns (run R21).
set hold_margin  0.05
set setup_margin 0.15
set setup_case   [get_ports {scan_en scan_mode}]
source $flow_dir/eco.tcl

# ----------------------------------------------------------------------------
# Detailed route of the touched nets
# ----------------------------------------------------------------------------

set held [hold_trunks $trunk_nets]
set violations [route_in_detail eco]
release_trunks $held
write_eco $violations
