# ============================================================================
# eco.tcl
# Fit partition ECO on the routed database
# ============================================================================

set flow_dir  [file normalize [file join [file dirname [info script]] ..]]
set build_dir $::env(BUILD_DIR)
set_thread_count $::env(NUM_CORES)

read_db $build_dir/route.odb
set block [ord::get_db_block]
set srams [lsort -unique [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  [$inst getMaster] getName
}]]
source $flow_dir/libraries.tcl
source $flow_dir/repair.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set clock_slew 0.150
set_max_transition $clock_slew -clock_path [all_clocks]
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp}
source $::env(RULES_DIR)/padding.tcl
source $flow_dir/psd_fit/route_settings.tcl

# ----------------------------------------------------------------------------
# Edits and placement
# ----------------------------------------------------------------------------

# Routing the touched nets took 0.09 ns of hold from a scan input at the
# fast corner (run R13f), which a wider margin covers in part.
set hold_margin 0.06
set setup_case  {}
source $flow_dir/eco.tcl

# ----------------------------------------------------------------------------
# Detailed route of the touched nets
# ----------------------------------------------------------------------------

set violations [route_in_detail eco]
puts "eco detailed route: $violations violations"
report_design_area
write_db $build_dir/eco.odb
read_extraction $build_dir/eco.odb eco_after
report_eco "after"
if {$violations > 0} {
  error "eco route ended with $violations violations, see $build_dir/eco_drc.rpt"
}
