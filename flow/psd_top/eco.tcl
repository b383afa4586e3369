# ============================================================================
# eco.tcl
# Top ECO on the routed database
# ============================================================================

set flow_dir  [file normalize [file join [file dirname [info script]] ..]]
set build_dir $::env(BUILD_DIR)
set_thread_count $::env(NUM_CORES)

# Two passes, each on the extracted wires of the database before it. The
# first pass's own route of the nets that it touched left a fanout buffer
# at 339.6 fF against 300 fF (run R25); a second pass on that result
# repaired it and left the electrical limits met in its own view.
set eco_pass   $::env(ECO_PASS)
set eco_input  [dict get {1 route.odb 2 eco_1.odb} $eco_pass]
set eco_output [dict get {1 eco_1.odb 2 eco.odb} $eco_pass]
set eco_name   [dict get {1 eco_1 2 eco} $eco_pass]
read_db $build_dir/$eco_input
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
# had left at +0.015 ns (run R21). Sign-off times the slow corner with
# the extraction's capacitance times 1.12, and a fanout buffer that a tenth
# in hand had passed drove 339.6 fF there against 300 fF (run R25), so the
# electrical limits keep a fifth in hand.
set hold_margin       0.05
set setup_margin      0.15
set electrical_margin 20
set free_setup_paths  1
set setup_case   [get_ports {scan_en scan_mode}]
source $flow_dir/eco.tcl

# ----------------------------------------------------------------------------
# Detailed route of the touched nets
# ----------------------------------------------------------------------------

set held [hold_trunks $trunk_nets]
set violations [route_in_detail $eco_name]
release_trunks $held
write_eco $violations
